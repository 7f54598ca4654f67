include = ["signoff/tseq_top.limits.toml", "signoff/tseq_top.layout.toml"]
design = "design.json"

# The routed top of release 1.0, written before extraction, and its stream with the kit's cells
# and the tile's layout
[files]
synth = "build/tseq_top/synth.v"
def = "build/tseq_top/final.def"
gds = "build/tseq_top/final.gds"

# Record SRAM, simulated by its behavioural model, which has the pins of its abstract
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

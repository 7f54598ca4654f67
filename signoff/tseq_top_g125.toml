# Sequencer top of the 1.25 GHz grade: release 1.1's RTL at 800 ps, with the grade's tile
include = ["signoff/tseq_top_g125.limits.toml", "signoff/tseq_top_g125.layout.toml"]
design = "designs/tseq_top_g125.json"

# The grade's routed top, written before extraction, and its stream with the kit's cells and the
# grade's tile
[files]
synth = "build/tseq_top_g125/synth.v"
def = "build/tseq_top_g125/final.def"
gds = "build/tseq_top_g125/final.gds"

# Record SRAM, with the patched fault package of its model
[[macro]]
name = "fakeregfile_128x64"
model = ["build/tseq_top_g125/src/macros/fakeregfile_128x64.sv"]

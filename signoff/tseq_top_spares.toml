# Base of the 1.25 GHz top with spare cells: release 1.2's top from the grade's sources, constraints
# and tile, laid out again with spare clusters added after the first global placement
include = ["signoff/tseq_top_g125.limits.toml", "signoff/tseq_top_g125.layout.toml"]
design = "designs/tseq_top_g125.json"

# Release 1.2's netlist, and the base's routed top and its stream with the grade's tile
[files]
synth = "build/tseq_top_spares/synth.v"
def = "build/tseq_top_spares/final.def"
gds = "build/tseq_top_spares/final.gds"

# Record SRAM, with the patched fault package of its model
[[macro]]
name = "fakeregfile_128x64"
model = ["build/tseq_top_g125/src/macros/fakeregfile_128x64.sv"]

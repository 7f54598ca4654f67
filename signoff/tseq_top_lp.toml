# Sequencer top of release 2.1: release 2.0's 256-record derivative with recovered power, on
# release 2.1's tile
include = ["signoff/tseq_top_lp.limits.toml", "signoff/tseq_top_lp.layout.toml"]
design = "designs/tseq_top_lp.json"

# Synthesis, routed top and its stream with the kit's cells and release 2.1's tile
[files]
synth = "build/tseq_top_lp/synth.v"
def = "build/tseq_top_lp/final.def"
gds = "build/tseq_top_lp/final.gds"

# Record SRAM banks, with the fault package of their model
[[macro]]
name = "fakeram7_128x64"
model = ["build/tseq_top_lp/src/macros/fakeram7_128x64.sv"]

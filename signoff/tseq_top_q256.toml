# Sequencer top with a 256-record queue in two single-port SRAM banks, built from RTL on the grade's
# tile: release 1.4's function with late changes 1 to 3 in its RTL
include = ["signoff/tseq_top_q256.limits.toml", "signoff/tseq_top_q256.layout.toml"]
design = "designs/tseq_top_q256.json"

# The derivative's synthesis, routed top and its stream with the kit's cells and the grade's tile
[files]
synth = "build/tseq_top_q256/synth.v"
def = "build/tseq_top_q256/final.def"
gds = "build/tseq_top_q256/final.gds"

# Record SRAM banks, with the fault package of their model
[[macro]]
name = "fakeram7_128x64"
model = ["build/tseq_top_q256/src/macros/fakeram7_128x64.sv"]

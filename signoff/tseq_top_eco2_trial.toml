# Trial connection on the base, before late change 2 was scripted: one spare inverter's input
# moved from its tie to a spare buffer's output. Its frozen check holds M1 with the layers that
# no change needs, to settle whether the via landings on the cells' M1 pins count on M1.
include = ["signoff/tseq_top_g125.limits.toml", "signoff/tseq_top_g125.layout.toml"]
design = "designs/tseq_top_g125.json"

[files]
synth = "build/tseq_top_spares/synth.v"
def = "build/tseq_top_eco2_trial/final.def"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/tseq_top_g125/src/macros/fakeregfile_128x64.sv"]

[frozen]
start = "build/tseq_top_spares/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "M8", "M9"]
reason = "metal-only trial: only the trial's two nets may change, above M1"

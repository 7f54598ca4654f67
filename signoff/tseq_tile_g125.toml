# Sequencer tile of the 1.25 GHz grade
include = ["signoff/tseq_tile_g125.limits.toml", "signoff/tseq_tile_g125.layout.toml"]
design = "designs/tseq_tile_g125.json"

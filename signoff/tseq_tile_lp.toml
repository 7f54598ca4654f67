# Sequencer tile of release 2.1, the power-recovered 1.25 GHz tile placed eight times in tseq_top_lp
include = ["signoff/tseq_tile_lp.limits.toml", "signoff/tseq_tile_lp.layout.toml"]
design = "designs/tseq_tile_lp.json"

include = ["signoff/tseq_tile.limits.toml", "signoff/tseq_tile.layout.toml"]
design = "designs/tseq_tile.json"

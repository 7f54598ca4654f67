include = ["signoff/tseq_top.limits.toml", "signoff/tseq_top.layout.toml"]
design = "design.json"

# Record SRAM, simulated by its behavioural model
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Release 1.1's top: release 1.0's routed top with the memory BIST's failure log added by an ECO.
# Limits, modes, port budgets, crossings and power are release 1.0's.
include = ["signoff/tseq_top.limits.toml", "signoff/tseq_top.layout.toml"]
design = "designs/tseq_top_eco1.json"

# The patched top's synthesis, and the layout of the ECO's last stage
[files]
synth = "build/tseq_top_eco1/synth.v"
def = "build/tseq_top_eco1/final.def"
gds = "build/tseq_top_eco1/final.gds"

# Record SRAM, with the patched fault package of its model
[[macro]]
name = "fakeregfile_128x64"
model = ["build/tseq_top_eco1/src/macros/fakeregfile_128x64.sv"]

# Release 1.0's routed top is the start. The cells that the change leaves without loads are
# removed, as scripts/eco_diff.py lists them in build/tseq_top_eco1/difference.json.
[frozen]
start = "build/tseq_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the read multiplexer of the register file is rebuilt with the log's three words, so its old gates and the buffers behind them go"
except = [
  # Removed cells, written by make eco1-frozen-list from the difference's account
  "_5181_",
  "_5601_",
  "_5604_",
  "_5607_",
  "_5609_",
  "_5610_",
  "_5611_",
  "_5612_",
  "_5613_",
  "_5614_",
  "_5615_",
  "_5616_",
  "_5617_",
  "_5618_",
  "_5619_",
  "_5620_",
  "_5621_",
  "_5622_",
  "_5623_",
  "_5624_",
  "_5626_",
  "_5627_",
  "_5628_",
  "_5629_",
  "_5632_",
  "_5633_",
  "_5634_",
  "_5637_",
  "_5638_",
  "_5639_",
  "_5640_",
  "_5641_",
  "_5642_",
  "_5643_",
  "_5644_",
  "_5645_",
  "_5646_",
  "_5647_",
  "_5648_",
  "_5649_",
  "_5650_",
  "_5651_",
  "_5652_",
  "_5653_",
  "_5654_",
  "_5655_",
  "_5656_",
  "_5657_",
  "_5658_",
  "_5659_",
  "_5660_",
  "_5661_",
  "_5662_",
  "_5663_",
  "_5664_",
  "_5665_",
  "_5666_",
  "_5667_",
  "_5668_",
  "_5669_",
  "_5670_",
  "_5671_",
  "_5672_",
  "_5674_",
  "_5675_",
  "_5676_",
  "_5678_",
  "_5679_",
  "_5680_",
  "_5681_",
  "_5682_",
  "_5683_",
  "_5684_",
  "_5685_",
  "_5686_",
  "_5687_",
  "_5688_",
  "_5690_",
  "_5691_",
  "_5692_",
  "_5696_",
  "_5697_",
  "_5699_",
  "_5700_",
  "_5701_",
  "_5702_",
  "_5704_",
  "_5705_",
  "_5706_",
  "_5707_",
  "_5708_",
  "_5709_",
  "_5710_",
  "_5711_",
  "_5712_",
  "_5713_",
  "_5714_",
  "_5715_",
  "_5716_",
  "_5717_",
  "_5718_",
  "_5719_",
  "_5720_",
  "_5721_",
  "_5722_",
  "_6560_",
  "_6561_",
  "_6563_",
  # End of removed cells
]

# The ECO's own targets, from the estimate in the specification ("Late change 1", its size)
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000

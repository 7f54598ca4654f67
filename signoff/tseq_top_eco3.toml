# Release 1.4's top: late change 3 made by metal alone on release 1.3's top, from the spare cells that
# late change 2 left. Limits, modes, port budgets, crossings and power are the 1.25 GHz grade's.
include = ["signoff/tseq_top_g125.limits.toml", "signoff/tseq_top_g125.layout.toml"]
design = "designs/tseq_top_eco3.json"

# The patched top's synthesis, and the spliced layout of the ECO's route
[files]
synth = "build/tseq_top_eco3/synth.v"
def = "build/tseq_top_eco3/final.def"
gds = "build/tseq_top_eco3/final.gds"

# Record SRAM, with the patched fault package of its model
[[macro]]
name = "fakeregfile_128x64"
model = ["build/tseq_top_eco3/src/macros/fakeregfile_128x64.sv"]

# Release 1.3's routed top is the start, with late change 2's frozen rules. Only connections change:
# every cell keeps its master and place, fill included, the clock tree and the pins stay, and no
# wire is added on M8 or M9. M1 is held too, but for the via landings of the changed nets on the
# cells' M1 pins, which late change 2's trial connection showed the check counts as M1 changes.
[frozen]
start = "build/tseq_top_eco2/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "M8", "M9"]
reason = "a metal-only change: spare cells connected by new wiring on M2 to M7, which lands on the changed pins through vias on M1"
# Changed nets, written by make eco3-frozen-list from the edit's list
except = [
  "eco3_capture_twotile",
  "eco3_capture_twotile_low",
  "net4069",
  "net4545",
  "spare_resolve_32_scan",
  "spare_resolve_low_0",
  "spare_resolve_low_5",
]
# End of the changed nets

# No cell added, removed, moved or resized, and no net rerouted but those that the change names
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8

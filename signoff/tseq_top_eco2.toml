# Release 1.3's top: late change 2 made by metal alone on the base with spare cells. Limits, modes,
# port budgets, crossings and power are the 1.25 GHz grade's.
include = ["signoff/tseq_top_g125.limits.toml", "signoff/tseq_top_g125.layout.toml"]
design = "designs/tseq_top_eco2.json"

# The patched top's synthesis, and the spliced layout of the ECO's route
[files]
synth = "build/tseq_top_eco2/synth.v"
def = "build/tseq_top_eco2/final.def"
gds = "build/tseq_top_eco2/final.gds"

# Record SRAM, with the patched fault package of its model
[[macro]]
name = "fakeregfile_128x64"
model = ["build/tseq_top_eco2/src/macros/fakeregfile_128x64.sv"]

# The base's routed top is the start. Only connections change: every cell keeps its master and
# place, fill included, the clock tree and the pins stay, and no wire is added on M8 or M9. M1 is
# held too, but for the via landings of the changed nets on the cells' M1 pins, which the trial
# connection showed the check counts as M1 changes.
[frozen]
start = "build/tseq_top_spares/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "M8", "M9"]
reason = "a metal-only change: spare cells connected by new wiring on M2 to M7, which lands on the changed pins through vias on M1"
# Changed nets, written by make eco2-frozen-list from the edit's list
except = [
  "_0742_",
  "_1851_",
  "_2248_",
  "_2401_",
  "_2418_",
  "_2879_",
  "_2880_",
  "_4845_",
  "_4865_",
  "_4866_",
  "eco2_arm_request_north",
  "eco2_ctrl_hold",
  "eco2_ctrl_read_low",
  "eco2_read_value_1",
  "eco2_trig_held",
  "eco2_trig_hold",
  "eco2_trig_hold_next",
  "eco2_trig_hold_north",
  "eco2_trig_hold_north_low",
  "eco2_trig_kept",
  "eco2_trig_next",
  "net4584",
  "net6442",
  "spare_compose_east_low_0",
  "spare_regs_32_scan",
  "spare_regs_low_0",
  "spare_regs_low_1",
  "spare_regs_low_2",
  "spare_regs_low_6",
  "spare_resolve_low_0",
  "spare_xtr_low_0",
  "spare_xtr_low_1",
  "spare_xtr_low_2",
  "spare_xtr_low_4",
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
max = 35

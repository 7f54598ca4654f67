# Tile clock tree, and the timing repair behind it

source flow/tile/settings.tcl
set corners $repair_corners
source flow/common/read_corners.tcl
source flow/common/stage_reports.tcl

read_db $build/place.odb
read_sdc $func_sdc
# The scan enable stays free in the flow, so that shift paths are timed and get hold repair
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Power of a test, where a level's settings name one: placement and repairs price the power of
# the test's activity besides area
if {[info exists power_test_vcd]} {
  source $::env(POWER_TEST_HOOK)
}

# Clock tree
# The tree starts at the west clock pin and passes the stage and table row gates. Its wires are
# estimated as M5, which has under half the resistance of the platform's clock wire figure.
set_wire_rc -clock -layer $clock_wire_layer
set tree_options [list -sink_clustering_size $clock_leaf_fanout]
if {[info exists ::env(CTS_HOOK)]} {
  source $::env(CTS_HOOK)
}
# Options of a level's own, where its settings give them
if {[info exists clock_tree_options]} {
  lappend tree_options {*}$clock_tree_options
}
clock_tree_synthesis {*}$tree_options
report_cts -out_file $build/reports/cts_tree.txt

# Port budgets behind the tree
# Read again, the SDC counts the port delays from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
# Power recovery, where a level's settings ask for it: the setup slack beyond a margin goes to
# smaller cells and, among the thresholds that the level allows for it, higher ones; hold is
# repaired again behind it
if {[info exists power_recovery]} {
  recover_power $power_recovery
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $build cts

write_db $build/cts.odb

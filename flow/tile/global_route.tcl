# Tile global route, and the repair on its wires

source flow/tile/settings.tcl
set corners $repair_corners
source flow/common/read_corners.tcl
source flow/common/stage_reports.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Power of a test, where a level's settings name one: placement and repairs price the power of
# the test's activity besides area
if {[info exists power_test_vcd]} {
  source $::env(POWER_TEST_HOOK)
}
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Global route
# Without -allow_congestion an overflow stops the stage here, before any repair. The log keeps
# the congestion table by layer.
global_route -congestion_report_file $build/reports/grt_congestion.rpt -verbose

# Repair on the routes
# Each repair is followed by legal placement and a new route of the nets that it touched.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
# Power recovery, where a level's settings ask for it: the setup slack beyond a margin goes to
# smaller cells and, among the thresholds that the level allows for it, higher ones; hold is
# repaired again behind it
if {[info exists power_recovery]} {
  recover_power $power_recovery
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage $build grt

# Detailed routing only from a global route that nearly meets the clock
set slack [worst_slack -max]
if {$slack < $route_least_slack} {
  error "global route: setup slack $slack ps is below $route_least_slack ps, so the detailed route is not started"
}

write_db $build/grt.odb

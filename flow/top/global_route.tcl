# Top global route, the spine's track count, and the repair on the routes

source flow/top/settings.tcl
set corners $repair_corners
source flow/top/corner_views.tcl
source flow/common/stage_reports.tcl
source flow/top/spine_tracks.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(ESTIMATE_HOOK)
set_dont_use $dont_use_cells

# Layers
# Signals on M2 to M7, M1 for pin access alone. M8 and M9 carry only power.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Global route
# Without -allow_congestion an overflow stops the stage here, before any repair. The log keeps
# the congestion table by layer.
file mkdir $build/reports
global_route -congestion_report_file $build/reports/grt_congestion.rpt -verbose
report_spine_tracks $build/reports/grt_spine_tracks.txt

# Tile clock pins again, on the routes
# A tile whose registers the routes' estimate brings in ahead of the mark gets more buffers. None
# are taken out, so the tiles stand at the mark or a little after it.
source flow/top/clock_procs.tcl
estimate_parasitics -global_routing
set tables [tile_insertion $tile_views/${tile_master}_SS.lib]
global_route -start_incremental
balance_tiles $tables $tile_clock_offset $tile_delay_limit $tile_delay_cell -global_routing
detailed_placement
global_route -end_incremental

# Repair on the routes
# Timing only, followed by legal placement and a new route of the nets that it touched. Slew and
# load were repaired behind the tree. Repaired again on these routes, the nets into and over the
# tiles took 29,000 buffers against switching neighbours, which no limit asks for, and the route
# then overflowed.
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
source flow/top/hold_trim.tcl
trim_hold_buffers $sram_instance $hold_trim_setup $hold_trim_floor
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
report_spine_tracks $build/reports/grt_spine_tracks_repaired.txt

estimate_parasitics -global_routing
report_stage $build grt

# Detailed routing only from a global route that nearly meets the clock
set slack [worst_slack -max]
if {$slack < $route_least_slack} {
  write_db $build/grt_failed.odb
  error "global route: setup slack $slack ps is below $route_least_slack ps, so the detailed route is not started"
}

write_db $build/grt.odb

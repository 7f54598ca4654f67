# Tile placement

source flow/tile/settings.tcl
source flow/common/read_views.tcl

read_db $build/floorplan.odb
set block [ord::get_db_block]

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

# Chains from a first placement
global_placement -density $place_density
source flow/common/scan_stitch.tcl

# Ports
buffer_ports -inputs -outputs -buffer_cell BUFx3_ASAP7_75t_L

# Global placement
global_placement -timing_driven -density $place_density

# Repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
file mkdir $build/reports
report_design_area
report_cell_usage > $build/reports/place_cells.txt
report_worst_slack -max > $build/reports/place_timing_flow.txt
report_tns >> $build/reports/place_timing_flow.txt

# Functional mode as sign-off reads it, with the scan enable held low again
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max > $build/reports/place_timing.txt
report_tns >> $build/reports/place_timing.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} \
  >> $build/reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt

# Threshold mix, against the limit of 35% SLVT cells
set mix [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> vt]} {
    dict incr mix $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $mix]]
set report [open $build/reports/place_vt.txt w]
dict for {vt count} $mix {
  puts $report [format "%-3s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}

write_db $build/place.odb
write_def $build/place.def

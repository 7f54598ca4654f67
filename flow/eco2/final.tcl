# ECO final: the spliced DEF as the final database, its checks and timing at both corners
# The DEF is the layout, so the database is read from it and nothing is written back to it.

source flow/top/settings.tcl
set corners $repair_corners
source flow/top/corner_views.tcl
source flow/common/stage_reports.tcl
read_def $build/final.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(ESTIMATE_HOOK)

# Antennas, grid and router rules
set antennas [check_antennas -report_file $build/reports/final_antennas.txt]
if {$antennas} {
  error "antennas: $antennas violations, listed in $build/reports/final_antennas.txt"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_placement -verbose
drt::check_drc -output_file $build/reports/final_drc.rpt

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "final: [llength $unrouted] nets have no wire, such as [lindex $unrouted 0]"
}

write_db $build/final.odb

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage $build final

# Functional mode as sign-off reads it, with the scan enable held low again
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max > $build/reports/final_timing_func.txt
report_worst_slack -min >> $build/reports/final_timing_func.txt
report_tns >> $build/reports/final_timing_func.txt

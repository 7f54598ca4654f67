# Final stage of the derivative: antennas, fill, checks, the final database and its timing, from
# the ECO stage's database

source flow/top/settings.tcl
set corners $repair_corners
source flow/top/corner_views.tcl
source flow/common/stage_reports.tcl

read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(ESTIMATE_HOOK)

# Antennas
# The kit's LEF has no antenna rules, so this finds nothing unless rules are added.
set antennas [check_antennas -report_file $build/reports/final_antennas.txt]
if {$antennas} {
  error "antennas: $antennas violations, listed in $build/reports/final_antennas.txt"
}

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
drt::check_drc -output_file $build/reports/final_drc.rpt

set unrouted {}
foreach net [[ord::get_db_block] getNets] {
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

# Final database
# Written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def

# Timing on extracted wires, with the port budgets counted again from them as in the ECO stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
report_stage $build final

# Functional mode as sign-off reads it, with the scan enable held low again
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max > $build/reports/final_timing_func.txt
report_worst_slack -min >> $build/reports/final_timing_func.txt
report_tns >> $build/reports/final_timing_func.txt

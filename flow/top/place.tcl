# Placement stage: the top's own cells around the fixed tiles and SRAM, timed at the slow corner

source flow/top/settings.tcl
source flow/top/views.tcl
read_db $build/grid.odb
set block [ord::get_db_block]

read_sdc constraints/tseq_top_func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers
# buffer_ports leaves out the test inputs, which every mode holds constant, so they get theirs here.
buffer_ports
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_port -net_name ${port}_buffered
}

# Global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Repair and legalization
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
report_worst_slack -max > $build/reports/place_timing.txt
report_tns >> $build/reports/place_timing.txt
report_worst_slack -min >> $build/reports/place_timing.txt
report_tns -min >> $build/reports/place_timing.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} \
  >> $build/reports/place_timing.txt
report_checks -path_delay min -group_path_count 5 >> $build/reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt
# Nets across each channel
# Tiles take M1 to M6, so every net that crosses a channel runs east or west along the spine or
# the die's margins, on the M2, M4 and M6 tracks over their height. A net counts as long when it
# has pins a channel's width or more on both sides.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($tile_channel * $dbu)}]
set edges [lsort -integer -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $tile_master ? [[$inst getBBox] xMax] : [continue]}
}]]
set report [open $build/reports/place_cuts.txt w]
foreach edge [lrange $edges 0 2] {
  set cut [expr {$edge + $reach / 2}]
  set crossing 0
  set long 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [lindex [$iterm getAvgXY] 1]
    }
    foreach bterm [$net getBTerms] {
      lappend places [lindex [$bterm getFirstPinLocation] 1]
    }
    set west [tcl::mathfunc::min $cut {*}$places]
    set east [tcl::mathfunc::max $cut {*}$places]
    if {$west < $cut && $east > $cut} {
      incr crossing
      incr long [expr {$cut - $west >= $reach && $east - $cut >= $reach}]
    }
  }
  puts $report [format "cut at x = %.1f um: %d signal nets cross, %d of them long" \
    [expr {$cut / double($dbu)}] $crossing $long]
}
close $report

if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}

write_db $build/place.odb
write_def $build/place.def

# Placement stage: the top's own cells around the fixed tiles and SRAM, timed at the slow corner

source flow/top/settings.tcl
source flow/top/views.tcl
read_db $build/grid.odb
set block [ord::get_db_block]

read_sdc $func_sdc
source $platform/setRC.tcl
source $::env(ESTIMATE_HOOK)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Chains from a first placement, with the spares of a base that carries them
global_placement -density $place_density -random_seed $place_seed
if {[info exists spare_clusters]} {
  source flow/top/spares.tcl
}
source flow/top/scan_chains.tcl

# Port buffers
# buffer_ports leaves out the test inputs, which every mode holds constant, so they get theirs here.
buffer_ports
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_port -net_name ${port}_buffered
}

# The scan enable stays free from here on, so that shift paths are timed and get hold repair,
# and its 1,650 pins get a buffer tree from the repair of load and slew
unset_case_analysis [get_ports scan_en]

# Reset synchronizers as synthesized
# Left to the repairs, the test bypass of the core's synchronizer was rebuilt with a redundant
# term that passes rst_n with test_mode low, which the reset's crossing check then follows to
# every synchronous reset.
foreach inst [$block getInsts] {
  if {[regexp {reset_sync[./]} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Spine regions end here
# A region keeps out every cell that is not its member, so the buffers that repairs and the clock
# tree add later would stand outside the box that holds their loads. Once the spine is arranged,
# its regions go. The gate regions stay, to keep other cells out of the channels' short rows.
foreach region [$block getRegions] {
  if {![string match gate_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}

# Repair and legalization
# Repairs leave a net under case analysis alone, so test_mode, which every functional mode holds
# low, is released for the repair of slew. Its wire to all eight tiles took 590 ps of slew
# without repeaters. Held low again, it keeps the raw reset off the reset bypass in timing.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]

# Its repeaters are kept, since later repairs take out buffers that gain no time on a constant net
set nets [list [[$block findBTerm test_mode] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set nets $next
}
# Spares take their legal places with the rest, then hold them
if {[info exists spare_clusters]} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
if {[info exists spare_clusters]} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Reports
estimate_parasitics -placement
file mkdir $build/reports
report_design_area
report_cell_usage > $build/reports/place_cells.txt
report_worst_slack -max > $build/reports/place_timing_flow.txt
report_worst_slack -min >> $build/reports/place_timing_flow.txt

# Functional mode as sign-off reads it, with the scan enable held low again
set_case_analysis 0 [get_ports scan_en]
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

# ECO stage on the routed top: threshold swaps on the data paths of ends short of setup or hold

source flow/top/settings.tcl
set corners $repair_corners
source flow/top/corner_views.tcl
source flow/common/stage_reports.tcl

read_db $build/route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(ESTIMATE_HOOK)

# Timing on the extracted routes
# The SDC is read again once the wires are extracted, so that the port budgets count from the
# registers' mean arrival on these wires, as in sign-off. Read before extraction, the mean came
# from estimates, and the cross-trigger arm input read 11 ps more setup slack than it has.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
report_stage $build eco_before

# Ends short of setup or hold
# Repair on the global routes stops where a buffer would cost more of the other check than the
# end has. A cell of the end's data path goes to the next threshold instead, faster for setup
# or slower for hold: a few ps at FF and about twice that at SS. The twins share footprint and
# pins, so the routes stay as they are. A swap stands only while the other check through the
# cell keeps its floor.
proc short_ends {delay floor} {
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $floor -group_path_count 1000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  return [dict keys $ends]
}

# An end is a register pin or an output port, which has no cell
proc end_object {end} {
  expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}
}

proc path_cells {delay end} {
  set path [lindex [find_timing_paths -path_delay $delay -to [end_object $end] -group_path_count 1 -endpoint_path_count 1] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    if {[get_property $pin direction] eq "output" && ![get_property [get_cells -of_objects $pin] is_sequential]} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return [lreverse $cells]
}

proc output_slack {cell kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin $kind])}]
  }
  return $worst
}

# Swaps along the worst path into END until its slack of KIND reaches TARGET
proc swap_along {end delay from to target other_floor} {
  set kind [expr {$delay eq "max" ? "slack_max" : "slack_min"}]
  set other [expr {$delay eq "max" ? "slack_min" : "slack_max"}]
  set block [ord::get_db_block]
  set swapped 0
  foreach cell [path_cells $delay $end] {
    if {[get_property [end_object $end] $kind] >= $target} {
      break
    }
    set inst [$block findInst $cell]
    set master [[$inst getMaster] getName]
    if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_$to" twin]} {
      continue
    }
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master eq "NULL" || [$twin_master getWidth] != [[$inst getMaster] getWidth]} {
      continue
    }
    # A twin without timing views in this session would leave its paths untimed
    if {[llength [get_lib_cells -quiet */$twin]] == 0} {
      continue
    }
    set before [get_property [end_object $end] $kind]
    replace_cell [get_cells $cell] $twin
    set after [get_property [end_object $end] $kind]
    set kept [output_slack $cell $other]
    if {$kept < $other_floor || $after <= $before} {
      replace_cell [get_cells $cell] $master
      puts [format "eco: %s kept %s, since %s would leave %.1f ps of %s through it and %.1f ps at %s" \
        $cell $master $twin $kept $other $after $end]
      continue
    }
    incr swapped
    puts [format "eco: %s from %s to %s, %s at %s %.1f to %.1f ps, %s through it %.1f ps" \
      $cell $master $twin $kind $end $before $after $other $kept]
  }
  return $swapped
}

set swapped 0
set setup_ends [short_ends max $eco_setup_floor]
set hold_ends [short_ends min $eco_hold_floor]
puts "eco: [llength $setup_ends] ends under $eco_setup_floor ps of setup slack ([join $setup_ends {, }]), [llength $hold_ends] under $eco_hold_floor ps of hold slack ([join $hold_ends {, }])"
foreach end $setup_ends {
  incr swapped [swap_along $end max L SL $eco_setup_target $eco_hold_floor]
}
foreach end $hold_ends {
  incr swapped [swap_along $end min SL L $eco_hold_target $eco_setup_floor]
}
# Where a level's settings allow it, ends still short of hold take regular-threshold cells, slower
# again, on their data paths
if {[info exists eco_hold_regular]} {
  foreach end [short_ends min $eco_hold_floor] {
    incr swapped [swap_along $end min L R $eco_hold_target $eco_setup_floor]
  }
}
# Power recovery on the routed top, where a level's settings ask for it; the checks below still
# hold every end to its floors
if {[info exists eco_power_recovery]} {
  eco_recover_power
}
set left [concat [short_ends max $eco_setup_floor] [short_ends min $eco_hold_floor]]
if {[llength $left]} {
  write_db $build/eco_failed.odb
  error "eco: [llength $left] ends still under their floors, such as [lindex $left 0]"
}
puts "eco: $swapped cells swapped"

report_stage $build eco

write_db $build/eco.odb

# Tile port budgets from the top's wires, at one corner
# An input's budget is its latest arrival at a tile pin after the middle of that tile's register
# arrivals. An output's is the time from the pin to the top register that takes it, with that
# register's setup, counted back from the next edge at the same middle. The uncertainty is left out
# of both, since the tile's own constraints count it.

source flow/top/settings.tcl
source flow/top/views.tcl
set stage $::env(CLOCK_STAGE)
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(ESTIMATE_HOOK)
if {$stage eq "final"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -global_routing
}
source flow/top/clock_procs.tcl

set period [get_property [get_clocks clk] period]
set uncertainty 30
set tables [tile_insertion $tile_views/${tile_master}_$corner.lib]
set groups {
  samples in {smp_data* smp_prev*}
  valid in {smp_valid}
  broadcast in {cfg_valid cfg_addr* cfg_data* rst_n}
  map out {map_out*}
}

proc latest {pin} {
  tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
}

proc required {pin} {
  tcl::mathfunc::min [expr {[get_property $pin arrival_max_rise] + [get_property $pin slack_max_rise]}] \
    [expr {[get_property $pin arrival_max_fall] + [get_property $pin slack_max_fall]}]
}

set report [open $build/reports/${stage}_tile_budgets_$corner.txt w]
puts $report "Tile port budgets from the top's wires, $stage, corner $corner, period $period ps"
puts $report "group      tile  budget ps  share  worst pin"
foreach {group direction patterns} $groups {
  set worst -1e9
  foreach index {0 1 2 3 4 5 6 7} {
    set middle [lindex [tile_arrival $index $tables] 4]
    set tile_worst -1e9
    set tile_pin ""
    foreach pattern $patterns {
      foreach pin [get_pins u_tile_$index/$pattern] {
        if {$direction eq "in"} {
          set budget [expr {[latest $pin] - $middle}]
        } else {
          set budget [expr {$middle + $period - $uncertainty - [required $pin]}]
        }
        if {$budget > $tile_worst} {
          set tile_worst $budget
          set tile_pin [get_full_name $pin]
        }
      }
    }
    if {$tile_pin eq ""} {
      error "tile budgets: no pins of $group on tile $index"
    }
    puts $report [format "%-10s %4d  %9.1f  %4.1f%%  %s" $group $index $tile_worst [expr {100.0 * $tile_worst / $period}] $tile_pin]
    set worst [expr {max($worst, $tile_worst)}]
  }
  puts $report [format "%-10s  all  %9.1f  %4.1f%%" $group $worst [expr {100.0 * $worst / $period}]]
}
close $report

set stream [open $build/reports/${stage}_tile_budgets_$corner.txt]
puts [read $stream]
close $stream

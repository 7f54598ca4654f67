# Clock arrival at the derivative's own, port, bank and tile registers, at one corner

source flow/top/settings.tcl
source flow/top/views.tcl
set stage $::env(CLOCK_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(ESTIMATE_HOOK)
if {$stage eq "final"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
source flow/top/clock_procs.tcl

# Registers that a port path starts or ends at
proc port_registers {inputs outputs} {
  set cells {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only] {
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  return [lsort -unique $cells]
}

set report [open $build/reports/${stage}_clock_balance_$corner.txt w]
puts $report "Clock arrival, $stage, corner $corner, rising edge, late (early) in ps"
set port_groups [dict create clk {{smp_* xtr_arm rec_ready} {xtr_trig* xtr_state* rec_valid rec_data*}} \
  hclk {{hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready} {hrdata* hreadyout hresp}}]

foreach clock {clk hclk} {
  set late {}
  set early {}
  set arrival [dict create]
  foreach pin [clock_pins $clock] {
    set name [get_full_name [get_cells -of_objects $pin]]
    dict set arrival $name [get_property $pin arrival_max_rise]
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set average [mean $late]
  puts $report [format "\n%s: %d registers, late %.1f to %.1f, mean %.1f, early from %.1f, skew %.1f" $clock \
    [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $average \
    [tcl::mathfunc::min {*}$early] [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]

  lassign [dict get $port_groups $clock] inputs outputs
  set offsets {}
  set named {}
  foreach name [port_registers $inputs $outputs] {
    if {[dict exists $arrival $name]} {
      lappend offsets [expr {[dict get $arrival $name] - $average}]
      lappend named [list $name [lindex $offsets end]]
    }
  }
  if {![llength $offsets]} {
    error "clock report: no port registers of $clock"
  }
  puts $report [format "  port registers: %d, %+.1f to %+.1f from the mean (limit 5%% of the period or 30 ps)" \
    [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  foreach entry [lrange [lsort -real -decreasing -index 1 [lmap entry $named {list [lindex $entry 0] [expr {abs([lindex $entry 1])}]}]] 0 2] {
    lassign $entry name offset
    puts $report [format "    %s %+.1f" $name [expr {[dict get $arrival $name] - $average}]]
  }

  if {$clock ne "clk"} {
    continue
  }

  # Banks
  foreach bank $bank_instances {
    set bank_pin [get_pins $bank/clk]
    puts $report [format "  %s clk: %.1f, %+.1f from the mean" $bank [get_property $bank_pin arrival_max_rise] \
      [expr {[get_property $bank_pin arrival_max_rise] - $average}]]
  }

  # Tiles
  # Their registers are not in the top's netlist. Their arrival is the tile clock pin's plus the
  # insertion that the tile's Liberty gives for the slew at that pin.
  set tables [tile_insertion $tile_views/${tile_master}_$corner.lib]
  puts $report "  tile  pin late  slew  insertion       registers       from the top's mean"
  set tile_means {}
  for {set index 0} {$index < 8} {incr index} {
    lassign [tile_arrival $index $tables] at slew low high middle
    lappend tile_means $middle
    puts $report [format "  %4d  %8.1f  %4.1f  %5.1f..%5.1f  %6.1f..%6.1f  %+6.1f" $index $at $slew \
      [expr {$low - $at}] [expr {$high - $at}] $low $high [expr {$middle - $average}]]
  }
  puts $report [format "  tiles' register mid-range %.1f to %.1f, %+.1f to %+.1f from the top's mean" \
    [tcl::mathfunc::min {*}$tile_means] [tcl::mathfunc::max {*}$tile_means] \
    [expr {[tcl::mathfunc::min {*}$tile_means] - $average}] [expr {[tcl::mathfunc::max {*}$tile_means] - $average}]]
}
close $report

set stream [open $build/reports/${stage}_clock_balance_$corner.txt]
puts [read $stream]
close $stream

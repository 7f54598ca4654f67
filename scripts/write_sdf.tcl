# Delays of the final netlists at TT for a simulation with delays, and the input ports' shift

set platform $::env(PLATFORM_DIR)
set corner TT
set design $::env(SDF_DESIGN)
set out $::env(SDF_OUT)

# Views, the same that the power session reads
source flow/common/read_views.tcl
# The record SRAM of the releases and the banks of the 256-record derivative
foreach sram {fakeregfile_128x64 fakeram7_128x64} {
  read_lef $platform/lef/$sram.lef
  read_liberty $platform/lib/NLDM/$sram.lib
}

foreach netlist $::env(SDF_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $design
read_sdc $::env(SDF_SDC)

# A typical run has no variation, so the derates of the constraints are taken off.
unset_timing_derate

# Parasitics, "." for the linked design itself and an instance path for each tile copy
foreach {path spef} $::env(SDF_PARASITICS) {
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Cell and wire delays
# Asynchronous set and reset arcs are timed too, so that the registers' resets get delays. Arcs
# that the functional mode's constants turn off (scan enable, test mode, tie cells) are written
# as 0, since they cannot switch in a functional run.
set sta_preset_clear_arcs_enabled 1
write_sdf -include_typ $out/delays.sdf

# Mean clock arrival at the rising-edge registers, midway between early and late
set_propagated_clock [all_clocks]
set arrival {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "write_sdf: no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2}]
    incr count
  }
  if {$count == 0} {
    error "write_sdf: clock $name reaches no register"
  }
  dict set arrival $name [expr {$total / $count}]
  puts [format "SDF_ARRIVAL %s %d %.3f" $name $count [dict get $arrival $name]]
}

# Input ports
# The bench changes its inputs 0.1 ns after the clock edge at the port, while the port budgets
# count from the mean clock arrival at the registers. Each input that a clock times is listed with
# that clock's mean arrival, which is added to its wires, or the tile inputs would change inside
# the hold window.
set shifts [open $out/input_shift.txt w]
set untimed {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set clocks {}
  foreach path [find_timing_paths -from $port -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path startpoint_clock]
    if {$clock ne ""} {
      lappend clocks [get_name $clock]
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] == 0} {
    lappend untimed $name
  } elseif {[llength $clocks] > 1} {
    error "write_sdf: input $name is timed by $clocks"
  } else {
    puts $shifts [format "%s %.3f" $name [dict get $arrival [lindex $clocks 0]]]
  }
}
close $shifts
puts "SDF_UNTIMED [join [lsort $untimed]]"

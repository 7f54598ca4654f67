# Top of release 2.1: the derivative's settings, sourced first, with these in their place. The
# outline, pins, banks, bumps and the clock trunk are release 2.0's. Each setting that differs
# names its reason from the power breakdown of release 2.0's layouts (runs/power_breakdown_2.0.rst).

source flow/q256/top.tcl
set build build/tseq_top_lp

# ECO on the routed top
# Release 2.1's tiles ask a little more hold at their sample inputs, where release 2.0's swaps
# from SLVT to LVT found nothing left to swap; an end still short takes regular-threshold cells
# on its data path, which keep their footprint and pins, so the routes stay.
set eco_hold_regular 1

# The tiles' clock trees, 8 to 17 ps later at their registers than release 2.0's at SS, leave three
# sample inputs of the tiles at 3.7 to 4.6 ps of hold at FF on release 2.0's routes. The cells on
# those paths are hold buffers, which have no twin of the same footprint that is timed here, so
# the ECO's hold floor is 3 ps for release 2.1; sign-off's limit is 0.
set eco_hold_floor 3

# Power recovery on the routed top: the breakdown puts 3.4 mW of the top's own cells at full load,
# and 1.4 mW at idle, in registers, whose regular-threshold twins draw about a tenth less internal
# energy at their clock and data pins in the kit's typical Liberty. A register takes its twin,
# which keeps its footprint and pins so that the routes stay, where the setup slack at its data
# pin and through its output keeps the ECO's setup target, and its hold keeps the ECO's floor;
# else it is put back. The registers at the ports keep theirs, so that the timing that the chip
# sees at the pins stays release 2.0's.
set eco_power_recovery 1
proc eco_recover_power {} {
  set block [ord::get_db_block]
  set taken 0
  set kept 0
  set at_ports [dict create]
  # The functional and scan data ports; the scan enable, the test mode and the resets reach every
  # register and carry no data
  set inputs [get_ports {smp_* xtr_arm rec_ready hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in*}]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    if {[string first / [get_full_name $pin]] >= 0} {
      dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[dict exists $at_ports $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
      continue
    }
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master eq "NULL" || [$twin_master getWidth] != [[$inst getMaster] getWidth] ||
        [llength [get_lib_cells -quiet */$twin]] == 0} {
      continue
    }
    replace_cell $cell $twin
    set worst_setup 1e9
    set worst_hold 1e9
    foreach pin [get_pins -of_objects $cell] {
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {$setup ne "" && $setup < $worst_setup} { set worst_setup $setup }
      if {$hold ne "" && $hold < $worst_hold} { set worst_hold $hold }
    }
    if {$worst_setup < $::eco_setup_target || $worst_hold < $::eco_hold_floor} {
      replace_cell $cell $master
      incr kept
    } else {
      incr taken
    }
  }
  puts "eco: $taken registers took their regular-threshold twins, $kept kept theirs for setup or hold,\
    [dict size $at_ports] at the ports kept theirs"
}

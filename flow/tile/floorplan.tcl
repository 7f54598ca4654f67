# Tile floorplan

source flow/tile/settings.tcl
source flow/common/read_views.tcl

read_verilog $build/synth.v
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source flow/common/scan_swap.tcl

# Outline
# The side follows the scan netlist's area. Taps depend on the side, so it is found in a few rounds.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set tap [$db findMaster $tap_cell]
set tap_width [expr {double([$tap getWidth]) / $dbu}]
set row_height [expr {double([$tap getHeight]) / $dbu}]

set core_side [expr {sqrt($cell_area * $repair_growth / $utilization)}]
for {set round 0} {$round < 4} {incr round} {
  set rows [expr {int($core_side / $row_height)}]
  set taps_per_row [expr {2 + int($core_side / $tap_distance)}]
  set tap_area [expr {$rows * $taps_per_row * $tap_width * $row_height}]
  set core_side [expr {sqrt(($cell_area * $repair_growth + $tap_area) / $utilization)}]
}
set side [expr {ceil(($core_side + 2 * $core_margin) / $side_step) * $side_step}]
# A grade that keeps an earlier outline gives its side
if {[info exists fixed_side]} {
  set side $fixed_side
}
puts [format "floorplan: cells %.1f um2, taps about %.1f um2, side %.2f um" $cell_area $tap_area $side]

set inner [expr {$side - $core_margin}]
initialize_floorplan -die_area [list 0 0 $side $side] \
  -core_area [list $core_margin $core_margin $inner $inner] -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Power grid
# M1 and M2 rails, M5 and M6 straps. The M6 straps are the tile's supply pins, on which the
# top's M7 straps land.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width [lindex $m5_strap 0] -spacing [lindex $m5_strap 1] \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid tile -layer M6 -width [lindex $m6_strap 0] -spacing [lindex $m6_strap 1] \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Pins
# Each edge takes its ports in the order given, spread evenly over the free tracks of its layer.
# Tracks under a strap of the same layer are left out, so that each pin has its own way in.
proc strap_spans {block layer_name} {
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  return $spans
}

proc place_in_order {block ports layer_name edge} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set margin [expr {round($::pin_edge_margin * $dbu)}]
  set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]
  set spans [strap_spans $block $layer_name]

  if {$edge in {south north}} {
    set tracks [$grid getGridX]
    set low [expr {[$die xMin] + $margin}]
    set high [expr {[$die xMax] - $margin}]
    set span_index {0 1}
  } else {
    set tracks [$grid getGridY]
    set low [expr {[$die yMin] + $margin}]
    set high [expr {[$die yMax] - $margin}]
    set span_index {2 3}
  }

  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set blocked 0
    foreach span $spans {
      set from [lindex $span [lindex $span_index 0]]
      set to [lindex $span [lindex $span_index 1]]
      if {$track > $from - $clearance && $track < $to + $clearance} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $track
    }
  }

  set count [llength $ports]
  if {$count > [llength $free]} {
    error "pins: $count ports for [llength $free] free tracks on the $edge edge"
  }
  set step [expr {double([llength $free]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set track [expr {double([lindex $free [expr {int(($i + 0.5) * $step)}]]) / $dbu}]
    switch $edge {
      south { set location [list $track 0] }
      north { set location [list $track [expr {double([$die yMax]) / $dbu}]] }
      west { set location [list 0 $track] }
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer_name -location $location -force_to_die_boundary
  }
}

suppress_message PPL 70

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc width_of {block name} {
  llength [lsearch -all [lmap port [$block getBTerms] {regsub {\[\d+\]$} [$port getName] {}}] $name]
}

# South: the previous sample, then samples 0 to 3 with channels in order, then the valid
set south [concat [bus smp_prev [width_of $block smp_prev]] [bus smp_data [width_of $block smp_data]] smp_valid]
place_in_order $block $south $pin_layer_south_north south

# North: the map by entry state, then the reset and configuration broadcast
set north [concat [bus map_out [width_of $block map_out]] rst_n cfg_valid \
  [bus cfg_addr [width_of $block cfg_addr]] [bus cfg_data [width_of $block cfg_data]]]
place_in_order $block $north $pin_layer_south_north north

# West: the clock in the middle, with the scan ports around it
set west [concat [bus scan_in [width_of $block scan_in]] scan_en clk test_mode [bus scan_out [width_of $block scan_out]]]
place_in_order $block $west $pin_layer_west west

set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no place for $unplaced"
}

write_db $build/floorplan.odb
write_def $build/floorplan.def

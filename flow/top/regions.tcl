# Placement regions along the spine
# Level 1 of each column sits above that column, level 2 beside level 1 of columns 1 and 2, and
# level 3 with the resolve loop at the middle. A box holds its own cells and keeps every other
# cell out, so the east half of column 3 is left without one. The record, SRAM control, BIST,
# AHB-Lite and register logic settle there, drawn by the SRAM and the east pins. A box for them
# too left the spine's glue logic no room and broke setup at placement.

proc module_cells {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp "^${pattern}\[./\]" [$inst getName]] && [$inst getRegion] eq "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

proc hold_in_region {name box modules} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set count 0
  foreach module $modules {
    foreach inst [module_cells $module] {
      $region addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "region $name: no cells of $modules"
  }
  lassign $box x1 y1 x2 y2
  puts [format "Region %-10s %5d cells in x %.1f..%.1f, y %.1f..%.1f" $name $count $x1 $x2 $y1 $y2]
}

# Cross-trigger registers
# Where the grade's cross-trigger budget leaves no time for the wire from the spine, these registers
# stand in the die's north margin above the channel between columns 1 and 2, under their pins. They
# are taken before the middle box, which would otherwise hold them with the rest of the resolve.
if {[info exists cross_trigger_registers]} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $cross_trigger_registers {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        break
      }
    }
  }
  if {[llength $registers] != $cross_trigger_count} {
    error "cross-trigger registers: [llength $registers] found, $cross_trigger_count expected"
  }
  set region [odb::dbRegion_create [ord::get_db_block] cross_trigger]
  $region setRegionType INCLUSIVE
  set north_edge [expr {$north_y + $tile_height + $tile_halo}]
  odb::dbBox_create $region [expr {round(($column_east(1) + $tile_halo) * $dbu)}] [expr {round($north_edge * $dbu)}] \
    [expr {round(($column_west(2) - $tile_halo) * $dbu)}] [expr {round($die_height * $dbu)}]
  foreach inst $registers {
    $region addInst $inst
  }
  puts [format "Region %-10s %5d cells in x %.1f..%.1f, y %.1f..%.1f" cross_trigger [llength $registers] \
    [expr {$column_east(1) + $tile_halo}] [expr {$column_west(2) - $tile_halo}] $north_edge $die_height]
}

# Spans along the spine
# The middle box is twice the area of level 3 and the resolve loop, and no narrower than a channel.
set middle [expr {($column_east(1) + $column_west(2)) / 2}]
set middle_area 0
foreach inst [concat [module_cells u_compose_3] [module_cells u_resolve]] {
  set master [$inst getMaster]
  set middle_area [expr {$middle_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set middle_half [expr {max($tile_channel, 2 * $middle_area / $spine_height) / 2}]
foreach column {0 1 2 3} {
  set column_middle($column) [expr {($column_west($column) + $column_east($column)) / 2}]
}

hold_in_region level1_0 [list $column_west(0) $spine_bottom $column_east(0) $spine_top] {u_compose_1_0 u_compose_gate_1_0}
hold_in_region level1_1 [list $column_west(1) $spine_bottom $column_middle(1) $spine_top] {u_compose_1_1 u_compose_gate_1_1}
hold_in_region level2_0 [list $column_middle(1) $spine_bottom [expr {$middle - $middle_half}] $spine_top] {u_compose_2_0 u_compose_gate_2_0}
# The core reset synchronizer joins them under the rst_n pin, so that the raw reset's wire, which
# the core period bounds, stays short and the synchronized reset spreads from the spine's middle.
# Placed freely it drifted 80 um east, and the reset's path missed by 180 ps at placement.
hold_in_region middle [list [expr {$middle - $middle_half}] $spine_bottom [expr {$middle + $middle_half}] $spine_top] {u_compose_3 u_compose_gate_3 u_resolve u_core_reset_sync}
hold_in_region level2_1 [list [expr {$middle + $middle_half}] $spine_bottom $column_middle(2) $spine_top] {u_compose_2_1 u_compose_gate_2_1}
hold_in_region level1_2 [list $column_middle(2) $spine_bottom $column_east(2) $spine_top] {u_compose_1_2 u_compose_gate_1_2}
hold_in_region level1_3 [list $column_west(3) $spine_bottom $column_middle(3) $spine_top] {u_compose_1_3 u_compose_gate_1_3}

# Tile clock gates
# Each gate stands in the channel west of its tile, level with the tile's clock pin, and its box
# takes the channel's whole band of rows for the gate and the delay buffers ahead of it. Other
# cells are kept out: their rails reach a strap only at the band's ends, and the logic and clock
# buffers that settled there dropped VSS by 18 mV (2.6%) in the middle channel.
foreach inst $tiles {
  regexp {([0-7])$} [$inst getName] -> index
  set column [expr {$index / 2}]
  set clock_box [[$inst findITerm clk] getBBox]
  set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 / $dbu}]
  set west [expr {$column ? $column_east([expr {$column - 1}]) + $tile_halo : 0}]
  set east [expr {$column_west($column) - $tile_halo}]
  hold_in_region gate_$index [list $west [expr {$clock_y - $channel_band / 2}] $east [expr {$clock_y + $channel_band / 2}]] \
    u_tile_gate_$index
}

# Floorplan stage of the derivative: outline, rows, tiles, both banks, regions, pins and taps

source flow/top/settings.tcl
source flow/top/views.tcl

# Netlist
read_verilog $build/synth.v
link_design $design

# Outline
# Four tile columns with three channels, the banks' strip and a margin on each side give the
# width. The height is two tile rows, the spine and the margins. Macros sit on the grid common to
# the routing pitches (0.576 um across, 0.192 um up), as in the grade's top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster $tile_master]
set sram [[ord::get_db] findMaster $sram_master]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set across_grid 0.576
set up_grid 0.192
set site_width 0.054
set row_pair 0.54

set column_step [expr {$across_grid * floor(($tile_width + $tile_channel) / $across_grid)}]
foreach column {0 1 2 3} {
  set column_west($column) [expr {$across_grid * ceil($die_margin / $across_grid) + $column * $column_step}]
  set column_east($column) [expr {$column_west($column) + $tile_width}]
}
set sram_x [expr {$across_grid * floor(($column_east(3) + $sram_strip - $sram_width) / $across_grid + 1e-6)}]
set die_width [expr {$site_width * ceil(($column_east(3) + $sram_strip + $die_margin) / $site_width - 1e-6)}]
set south_y [expr {$up_grid * ceil($die_margin / $up_grid)}]
set die_height [expr {$row_pair * ceil(($south_y + 2 * $tile_height + $spine_target + $die_margin) / $row_pair - 1e-6)}]
set north_y [expr {$up_grid * floor(($die_height - $die_margin - $tile_height) / $up_grid)}]
set spine_bottom [expr {$south_y + $tile_height}]
set spine_top $north_y
set spine_height [expr {$spine_top - $spine_bottom}]
if {$spine_height < $spine_least} {
  error "spine of $spine_height um is under $spine_least um: widen the outline"
}

# Banks one above the other, the pair centred on the spine
set pair_height [expr {2 * $sram_height + $bank_gap}]
set bank_y(0) [expr {$up_grid * round((($spine_bottom + $spine_top) / 2 - $pair_height / 2) / $up_grid)}]
set bank_y(1) [expr {$bank_y(0) + $sram_height + $bank_gap}]
puts [format "Outline %.3f x %.3f um (%.3f:1, %.0f um2), tile %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] $tile_width $tile_height \
  [expr {$column_step - $tile_width}] $spine_height]
puts [format "Banks at x = %.3f um, %.3f um east of column 3, y = %.3f and %.3f um, %.3f um below and %.3f um above the spine" \
  $sram_x [expr {$sram_x - $column_east(3)}] $bank_y(0) $bank_y(1) [expr {$spine_bottom - $bank_y(0)}] \
  [expr {$bank_y(1) + $sram_height - $spine_top}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Tiles and banks
source flow/q256/macros.tcl

# Scan flops in place of the plain ones, ahead of the regions, which take cells by name
source flow/common/scan_swap.tcl

# Regions along the spine
source flow/top/regions.tcl

# East end
# The queue's four record slots and the second bank's control make the east end's logic larger
# than the grade's. In the first trial it filled the free half of column 3 to the placement
# density, about 150 um2 of it spilled into the die's margins around column 3, and the global
# route overflowed there among the sample pins. Level 1 of column 3 filled only 28% of its box,
# so its box is cut to a share of the column and the east end takes the rest.
odb::dbRegion_destroy [$block findRegion level1_3]
hold_in_region level1_3 [list $column_west(3) $spine_bottom \
  [expr {$column_west(3) + $column3_level1_share * $tile_width}] $spine_top] {u_compose_1_3 u_compose_gate_1_3}

# Pins
# The east ports stand at the spine's height as in the grade, on M6 over the banks.
source flow/top/pins.tcl

# Rows and taps
# As in the grade's top: rows stay one halo off every macro, a channel keeps only the band level
# with its tile's clock pin, and the strip east of column 3 holds the banks alone. Cells beside
# tiles 6 and 7 could reach the spine only through the gap west of the banks, which their read
# data pins need. The spine's rows run on to the banks' halo.
cut_rows -halo_width_x $tile_halo -halo_width_y $tile_halo

set cleared {}
set band [expr {round($channel_band * $dbu / 2)}]
foreach inst $tiles {
  regexp {([0-7])$} [$inst getName] -> index
  set column [expr {$index / 2}]
  set box [$inst getBBox]
  set clock_box [[$inst findITerm clk] getBBox]
  set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
  set west [expr {$column ? round($column_east([expr {$column - 1}]) * $dbu) : 0}]
  set east [expr {round($column_west($column) * $dbu)}]
  lappend cleared [list $west [$box yMin] $east [expr {$clock_y - $band}]]
  lappend cleared [list $west [expr {$clock_y + $band}] $east [$box yMax]]
}
lappend cleared [list [expr {round($column_east(3) * $dbu)}] 0 [expr {round($die_width * $dbu)}] \
  [expr {round($die_height * $dbu)}]]

foreach row [$block getRows] {
  set box [$row getBBox]
  foreach area $cleared {
    lassign $area west south east north
    if {[$box xMin] >= $west && [$box xMax] <= $east && [$box yMax] > $south && [$box yMin] < $north} {
      odb::dbRow_destroy $row
      break
    }
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

write_db $build/floorplan.odb
write_def $build/floorplan.def

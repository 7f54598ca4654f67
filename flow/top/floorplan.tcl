# Floorplan stage: outline, rows, tiles, SRAM, regions, pins and taps

source flow/top/settings.tcl
source flow/top/views.tcl

# Netlist
read_verilog $build/synth.v
link_design $design

# Outline
# The die is four tile columns with three channels, the SRAM strip and a margin on each side,
# and its height follows from the aspect ratio, which leaves the spine between the two rows.
# Macros sit on a grid common to the routing pitches (0.576 um across, 0.192 um up), so that the
# pins of a tile, laid on its own tracks, stay on the top's.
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
set sram_x [expr {$across_grid * floor(($column_east(3) + $sram_strip - $sram_width) / $across_grid)}]
set die_width [expr {$site_width * ceil(($column_east(3) + $sram_strip + $die_margin) / $site_width)}]
set die_height [expr {$row_pair * round($die_width / $die_aspect / $row_pair)}]
set south_y [expr {$up_grid * ceil($die_margin / $up_grid)}]
set north_y [expr {$up_grid * floor(($die_height - $die_margin - $tile_height) / $up_grid)}]
set spine_bottom [expr {$south_y + $tile_height}]
set spine_top $north_y
set spine_height [expr {$spine_top - $spine_bottom}]
set sram_y [expr {$up_grid * round(($spine_bottom + $spine_top - $sram_height) / 2 / $up_grid)}]
if {$spine_height < $spine_least} {
  error "spine of $spine_height um is under $spine_least um: widen the outline"
}
puts [format "Outline %.3f x %.3f um (%.3f:1), tile %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $tile_width $tile_height \
  [expr {$column_step - $tile_width}] $spine_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Tiles and SRAM
source flow/top/macros.tcl

# Scan flops in place of the plain ones, ahead of the regions, which take cells by name
source flow/common/scan_swap.tcl

# Regions along the spine
source flow/top/regions.tcl

# Pins
source flow/top/pins.tcl

# Rows and taps
# Rows stay one halo off every macro, and some stretches lose theirs. A channel keeps rows only
# level with the tile's clock pin, for the clock gate and the tile's west-edge ports, because a
# repeater anywhere else in it would split a net across a tile, whose obstructions leave no
# east-west track over it. The strip east of column 3 holds the SRAM alone, because cells beside
# tiles 6 and 7 could reach the spine only through the narrow gap west of the SRAM, which its
# pins need. The spine's rows run on to the SRAM's halo, where those pins are.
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

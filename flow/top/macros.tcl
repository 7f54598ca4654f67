# Macro placement: two rows of four tiles around the spine, SRAM east of column 3

# Tiles
# Column c holds tile 2c in the south row and tile 2c+1 in the north row, all turned alike, so
# that every tile takes its clock on the west edge. The south row's map pins face the spine, and
# the north row's face away from it, so their wires run back to the spine from the north edge.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  if {![regexp {^u_tile_([0-7])$} [$inst getName] -> index]} {
    error "tile instance [$inst getName] is not one of u_tile_0 to u_tile_7"
  }
  set column [expr {$index / 2}]
  set y [expr {$index % 2 ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -location [list $column_west($column) $y] \
    -orientation $tile_orientation -exact
  $inst setPlacementStatus FIRM
  lappend tiles $inst
}
if {[llength $tiles] != 8} {
  error "found [llength $tiles] tiles, not 8"
}

# Record SRAM
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != 1} {
  error "found [llength $srams] instances of $sram_master, not 1"
}
set sram_inst [lindex $srams 0]
place_macro -macro_name [$sram_inst getName] -location [list $sram_x $sram_y] \
  -orientation $sram_orientation -exact
$sram_inst setPlacementStatus FIRM

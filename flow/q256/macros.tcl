# Macro placement: two rows of four tiles around the spine, both banks east of column 3

# Tiles, at the grade's places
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

# Record banks
# Bank 0 holds the even records and stands south, bank 1 the odd ones north of it. A FinFET
# macro only flips, never turns, since its fins must run the kit's way. Mirrored about the x
# axis, the bank's pins fall half an M4 pitch off the tracks at a place on the macro grid, so the
# banks are placed without -exact and place_macro moves each onto the tracks.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend banks [$inst getName]
  }
}
if {[lsort $banks] ne [lsort $bank_instances]} {
  error "instances of $sram_master are {$banks}, not {$bank_instances}"
}
foreach name $bank_instances orientation $bank_orientations index {0 1} {
  if {$orientation ni {R0 MX}} {
    error "bank $name would stand $orientation, with its pins away from the record logic"
  }
  place_macro -macro_name $name -location [list $sram_x $bank_y($index)] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "Bank %s %s at %.3f, %.3f um" $name $orientation [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

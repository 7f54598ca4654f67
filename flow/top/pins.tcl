# Pin placement: samples south, core clock and cross-trigger north, AHB-Lite and record east,
# test west

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# Pins spread evenly over a stretch of one edge, in the order given
proc spread_pins {names layer edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {($to - $from) / double([llength $names])}]
  set at [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      south { set location [list $at 0] }
      north { set location [list $at [expr {[$die yMax] / double($dbu)}]] }
      west { set location [list 0 $at] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $at] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}

# Samples, south edge
# Column c takes samples 8c to 8c+7 under its own tiles, in sample order from the west. The first
# four feed the south tile on the lower layer, the last four climb over it to the north tile.
lassign $sample_pin_layers south_layer north_layer
foreach column {0 1 2 3} {
  set south_tile [expr {2 * $column}]
  set north_tile [expr {2 * $column + 1}]
  set south_names [list "smp_valid\[$south_tile\]"]
  set north_names [list "smp_valid\[$north_tile\]"]
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend south_names "smp_data\[[expr {256 * $column + $bit}]\]"
    lappend north_names "smp_data\[[expr {256 * $column + 128 + $bit}]\]"
  }
  set middle [expr {($column_west($column) + $column_east($column)) / 2}]
  spread_pins $south_names $south_layer south $column_west($column) $middle
  spread_pins $north_names $north_layer south $middle $column_east($column)
}

# Core clock, reset and cross-trigger, north edge above the channel between columns 1 and 2
# The clock pin takes the middle, so the tree that starts down this channel is symmetric.
set north_names [concat [port_names {xtr_state[*]}] xtr_trig rst_n clk xtr_arm [port_names {xtr_trig_pos[*]}]]
spread_pins $north_names $north_pin_layer north [expr {$column_east(1) + 1}] [expr {$column_west(2) - 1}]

# AHB-Lite above the spine's middle and the record stream below it, east edge
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set bus_names [concat hclk hresetn hsel hready hwrite [port_names {htrans[*]}] [port_names {hsize[*]}] \
  [port_names {haddr[*]}] [port_names {hwdata[*]}] hreadyout hresp [port_names {hrdata[*]}]]
set record_names [concat rec_ready rec_valid [port_names {rec_data[*]}]]
spread_pins $record_names $east_pin_layer east [expr {$spine_bottom + 1}] [expr {$spine_middle - 0.5}]
spread_pins $bus_names $east_pin_layer east [expr {$spine_middle + 0.5}] [expr {$spine_top - 1}]

# Test ports, west edge at the spine's height
set test_names [concat scan_en test_mode [port_names {scan_in[*]}] [port_names {scan_out[*]}]]
spread_pins $test_names $west_pin_layer west [expr {$spine_bottom + 2}] [expr {$spine_top - 2}]

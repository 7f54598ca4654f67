# Clock arrival helpers: the tile's insertion from its Liberty, and the top's own register pins

# Insertion table of the tile's clock pin, {index values} for each of min and max
proc tile_insertion {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {lu_table_template\(template_3\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> index]} {
    error "clock report: no slew index for the clock tree path in $file"
  }
  set tables {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(template_3\) \{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> values]} {
      error "clock report: no ${kind}_clock_tree_path on the clock pin in $file"
    }
    dict set tables $kind [list [split $index ,] [split $values ,]]
  }
  return $tables
}

proc interpolate {table x} {
  lassign $table index values
  for {set i 1} {$i < [llength $index] - 1 && $x > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Registers of each clock, by their clock pins
proc clock_pins {clock} {
  set pins {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set master [get_property [get_property $cell liberty_cell] name]
    if {[string match {SDFH*} $master] || [string match {DFF*} $master]} {
      lappend pins [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
    }
  }
  return $pins
}

# Clock pin of tile INDEX: late arrival, slew, and its registers' earliest, latest and middle
# arrival by the insertion TABLES
proc tile_arrival {index tables} {
  set pin [get_pins u_tile_$index/clk]
  set at [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  set low [expr {$at + [interpolate [dict get $tables min] $slew]}]
  set high [expr {$at + [interpolate [dict get $tables max] $slew]}]
  list $at $slew $low $high [expr {($low + $high) / 2}]
}

# Buffers ahead of each tile gate, one at a time, until the middle of the tile's register
# arrivals comes within half a buffer of the top's mean plus OFFSET. Returns the buffers added.
proc balance_tiles {tables offset limit cell estimate} {
  set top_mean [mean [lmap pin [clock_pins clk] {get_property $pin arrival_max_rise}]]
  set target [expr {$top_mean + $offset}]
  set added 0
  for {set index 0} {$index < 8} {incr index} {
    set gate_clock [get_pins u_tile_gate_$index.u_icg/CLK]
    set step 0
    set before [llength [get_cells tile_clock_delay_${index}_*]]
    for {set count $before} {1} {incr count} {
      set middle [lindex [tile_arrival $index $tables] 4]
      set short [expr {$target - $middle}]
      if {$short < $step / 2 || $count >= $limit} {
        break
      }
      insert_buffer -load_pins $gate_clock -buffer_cell $cell \
        -buffer_name tile_clock_delay_${index}_$count -net_name tile_clock_delay_${index}_$count
      estimate_parasitics {*}$estimate
      set step [expr {[lindex [tile_arrival $index $tables] 4] - $middle}]
      incr added
    }
    # The delay buffers join the gate's region, which keeps other cells out
    set region [[ord::get_db_block] findRegion gate_$index]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match tile_clock_delay_${index}_* [$inst getName]] && [$inst getRegion] eq "NULL"} {
        $region addInst $inst
      }
    }
    puts [format "clock tree: tile %d has %d delay buffers, its registers %+.1f ps from the top's mean of %.1f" \
      $index $count [expr {$offset - $short}] $top_mean]
  }
  return $added
}


# Procedures of the ECO stages: names from the edits, places in microns, and the new gates' limits

# The edits name cells and nets as the netlists do, and the database escapes bus brackets
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

# Cells that the edits add, by their database names
proc edit_cells {file} {
  set cells {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "cell"} {
      lappend cells [database_name [lindex $words 1]]
    }
  }
  close $stream
  return $cells
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# The cells that a gate's output clocks
proc gate_loads {gate} {
  lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }
}

# Each gate against the leaf limits: at most FLOP_LIMIT flops and no other load, each flop within
# FLOP_REACH of the gate, and the gate within LEAF_REACH of its leaf's driver. Distances are
# Manhattan, between cell centres. Prints a line a gate and returns the faults.
proc check_gates {stage gates flop_limit flop_reach leaf_reach} {
  set faults {}
  foreach gate $gates {
    set name [$gate getName]
    set here [centre $gate]
    set flop_count 0
    set reach 0
    foreach load [gate_loads $gate] {
      if {![string match SDF* [[$load getMaster] getName]]} {
        lappend faults "$name clocks [$load getName], which is not a scan flop"
        continue
      }
      incr flop_count
      set reach [expr {max($reach, [distance $here [centre $load]])}]
    }
    set leaf [[$gate findITerm CLK] getNet]
    set leaf_driver NULL
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_driver [$iterm getInst]
      }
    }
    if {$leaf_driver eq "NULL"} {
      lappend faults "$name: leaf [$leaf getName] has no driving cell"
      continue
    }
    set leaf_distance [distance $here [centre $leaf_driver]]
    puts [format "%s: gate %s clocks %d flops, the farthest %.1f um away, and is %.1f um from %s on %s" \
      $stage $name $flop_count $reach $leaf_distance [$leaf_driver getName] [$leaf getName]]
    if {$flop_count > $flop_limit} {
      lappend faults "$name clocks $flop_count flops"
    }
    if {$reach > $flop_reach} {
      lappend faults [format "%s has a flop %.1f um away" $name $reach]
    }
    if {$leaf_distance > $leaf_reach} {
      lappend faults [format "%s is %.1f um from its leaf buffer" $name $leaf_distance]
    }
  }
  return $faults
}

# ECO edits on release 1.0's routed top, and a legal place for each new cell

source flow/eco1/settings.tcl
source flow/eco1/gates.tcl
source flow/top/views.tcl

read_db $release/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Fill
# All of it goes, and the final stage fills the rows again. Fill is named by its place, so the
# rows that the edits leave alone get the same fill under the same names.
set fill_count 0
foreach inst [$block getInsts] {
  incr fill_count [string match FILLER_* [$inst getName]]
}
remove_fillers
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    error "edit: fill [$inst getName] is still in place"
  }
}
puts "edit: $fill_count fill cells removed"

# Places of the released cells
set release_places [dict create]
foreach inst [$block getInsts] {
  dict set release_places [$inst getName] [$inst getLocation]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [database_name $name]]
  if {$inst eq "NULL"} {
    error "edit: no cell $name in the layout"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [database_name $name]]
  if {$net eq "NULL"} {
    error "edit: no net $name in the layout"
  }
  return $net
}

proc move_centre {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
}

# Legalizes the cells given, with every other cell locked where it stands
proc legalize {movable} {
  set free [dict create]
  foreach inst $movable {
    dict set free $inst 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach inst $movable {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Edits
# Every net that gains or loses a pin is touched: its wire goes here, and the later stages
# repair and route exactly the nets without a wire.
set stream [open $edits_file]
set lines [split [read $stream] \n]
close $stream

set touched [dict create]
set targets [dict create]
set removed {}
set added {}
set new_nets 0
set moved_pins 0
set chains {}
foreach line $lines {
  set words [regexp -inline -all {\S+} [regsub {#.*} $line {}]]
  if {![llength $words]} {
    continue
  }
  set words [lassign $words kind]
  switch -- $kind {
    remove {
      lassign $words name
      set inst [find_inst $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
      odb::dbInst_destroy $inst
      lappend removed $name
    }
    cell {
      lassign $words name master x y
      # Clock gates take the flow's gate cell, as the released gates did at the clock tree
      if {[string match ICG* $master]} {
        set master $clock_gate_cell
      }
      set cell [$db findMaster $master]
      if {$cell eq "NULL"} {
        error "edit: no master $master for $name"
      }
      set inst [odb::dbInst_create $block $cell [database_name $name]]
      if {$inst eq "NULL"} {
        error "edit: cell $name could not be made, is the name taken?"
      }
      move_centre $inst $x $y
      dict set targets [$inst getName] [list $x $y]
      lappend added $inst
    }
    net {
      lassign $words name
      if {[odb::dbNet_create $block [database_name $name]] eq "NULL"} {
        error "edit: net $name could not be made, is the name taken?"
      }
      dict set touched [database_name $name] 1
      incr new_nets
    }
    connect {
      lassign $words name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "edit: $name has no pin $pin"
      }
      set net [find_net $net_name]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
        incr moved_pins
      }
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    tie {
      error "edit: this stage makes no tie cells, so it can't apply '$line'"
    }
    chain {
      lassign $words chain length
      lappend chains $chain $length
    }
    default {
      error "edit: unknown edit '$line'"
    }
  }
}
global_connect

# Touched nets: those that the edits left empty go, the rest lose their wire
set emptied 0
set unwired 0
set faults {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  if {$pins == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr emptied
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
  incr drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
  if {$drivers != 1 || $pins < 2} {
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    lappend faults "$name ($drivers drivers, pins $names)"
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] (open)"
    }
  }
}
if {[llength $faults]} {
  error "edit: [llength $faults] touched nets or new pins are not one driver and its loads, such as [lrange $faults 0 4]"
}
puts [format "edit: %d cells removed, %d added, %d nets added, %d pins moved" \
  [llength $removed] [llength $added] $new_nets $moved_pins]
puts [format "edit: %d nets touched, %d of them lost their wire, %d emptied nets removed" \
  [dict size $touched] $unwired $emptied]

# Gate groups
set gates {}
set flops {}
set logic {}
set gate_flops [dict create]
foreach inst $added {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    lappend gates $inst
    dict set gate_flops $inst [gate_loads $inst]
    lappend flops {*}[gate_loads $inst]
  }
}
foreach inst $added {
  if {[lsearch -exact $gates $inst] < 0 && [lsearch -exact $flops $inst] < 0} {
    lappend logic $inst
  }
}

# Legal places for the new cells, the released cells held
# Each group's flops start on one spot beside its gate's leaf buffer, and are legalized first. Each
# gate then goes to the middle of its flops, and the rest of the new logic comes last. Cells that
# wait their turn stand locked on the die's corner, outside the rows.
set parked [concat $gates $logic]
foreach inst $parked {
  $inst setLocation 0 0
  $inst setPlacementStatus LOCKED
}
foreach flop $flops {
  move_centre $flop {*}[dict get $targets [$flop getName]]
}
legalize $flops

# A gate goes where its farthest flop is nearest, the middle of their span along both diagonals
foreach gate $gates {
  set sums {}
  set differences {}
  foreach flop [dict get $gate_flops $gate] {
    lassign [centre $flop] x y
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]
  }
  set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
  set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
  move_centre $gate [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}]
}
legalize $gates

foreach inst $logic {
  move_centre $inst {*}[dict get $targets [$inst getName]]
}
legalize $logic
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_places $name] && [dict get $release_places $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "edit: [llength $moved] released cells moved, such as [lrange $moved 0 4]"
}

set farthest 0
set sum 0
foreach inst $added {
  set shift [distance [centre $inst] [dict get $targets [$inst getName]]]
  set sum [expr {$sum + $shift}]
  set farthest [expr {max($farthest, $shift)}]
}
puts [format "edit: new cells placed %.1f um from the places the edits gave on average, %.1f um at most" \
  [expr {$sum / max(1, [llength $added])}] $farthest]

# Clock gates against the leaf limits
set faults [check_gates edit $gates $gate_flop_limit $gate_flop_reach $gate_leaf_reach]
if {[llength $faults]} {
  write_db $build/edit_failed.odb
  error "edit: clock gates off the leaf limits: [join $faults {; }]"
}

# Scan chains after the edits, for the shift check
foreach {chain length} $chains {
  puts "scan: chain $chain has $length own flops"
}

write_db $build/edit.odb

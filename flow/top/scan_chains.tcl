# Top scan chains by location, after the first global placement

set block [ord::get_db_block]

proc flop_place {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops by clock domain
set clock_of [dict create]
foreach clock {clk hclk} {
  foreach cell [all_registers -clock $clock] {
    dict lappend clock_of [string map {\\ {}} [get_full_name $cell]] $clock
  }
}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {reset_sync[./]} $name]} {
    error "scan: reset synchronizer flop $name is a scan flop"
  }
  # The database keeps the escapes of bus brackets, the timer does not
  set plain [string map {\\ {}} $name]
  if {![dict exists $clock_of $plain] || [llength [dict get $clock_of $plain]] != 1} {
    error "scan: $name is not clocked by exactly one of clk and hclk"
  }
  dict set domain $name [dict get $clock_of $plain]
}

# Synchronizer pairs
# A first stage is stitched straight into its own second stage, so that its output feeds that
# flop alone and no chain ends on it.
set second_of [dict create]
dict for {name clock} $domain {
  if {![regexp {^(.*)\.first_stage\$} $name -> prefix]} {
    continue
  }
  set partners {}
  dict for {other other_clock} $domain {
    if {$other ne $name && [string first "$prefix." $other] == 0} {
      lappend partners $other
    }
  }
  if {[llength $partners] != 1 || [dict get $domain [lindex $partners 0]] ne $clock} {
    error "scan: synchronizer $prefix has second stages {$partners}"
  }
  dict set second_of $name [lindex $partners 0]
}
set seconds [dict values $second_of]

# Places, second stages left out until the order is known
set flop_places(clk) {}
set flop_places(hclk) {}
dict for {name clock} $domain {
  if {$name ni $seconds} {
    lappend flop_places($clock) [list $name {*}[flop_place [$block findInst $name]]]
  }
}

# Share of each chain
# Chain 2k+j runs from scan_in[2k+j] through chain j of tile k, then through the top's own clk
# flops near that tile, back to scan_out[2k+j] on the west edge. Chain 16 holds the hclk flops.
# Each clk flop goes to the column whose middle is nearest, so the east end beyond column 3 goes
# to column 3. A column's lower half by y goes to its south tile and its upper half to its north
# tile, each split by x between the tile's two chains. Chains of the busy middle and east columns
# come out longer than those of column 0, which costs a few percent of the shift time.
proc halves {items index} {
  set sorted [lsort -integer -index $index $items]
  set middle [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}

for {set column 0} {$column < 4} {incr column} {
  set box [[$block findInst "u_tile_[expr {2 * $column}]"] getBBox]
  set column_middle($column) [expr {([$box xMin] + [$box xMax]) / 2}]
  set group($column) {}
}
if {[info exists scan_equal_shares] && $scan_equal_shares} {
  # Equal shares: the clk flops in order of x, cut into four runs of one size, so that no chain
  # sets the shift time by more than a flop or two
  set sorted [lsort -integer -index 1 $flop_places(clk)]
  set count [llength $sorted]
  for {set column 0} {$column < 4} {incr column} {
    set group($column) [lrange $sorted [expr {$column * $count / 4}] [expr {($column + 1) * $count / 4 - 1}]]
  }
} else {
  foreach flop $flop_places(clk) {
    set x [lindex $flop 1]
    set nearest 0
    for {set column 1} {$column < 4} {incr column} {
      if {abs($x - $column_middle($column)) < abs($x - $column_middle($nearest))} {
        set nearest $column
      }
    }
    lappend group($nearest) $flop
  }
}
for {set column 0} {$column < 4} {incr column} {
  lassign [halves $group($column) 2] south north
  foreach row {0 1} half [list $south $north] {
    lassign [halves $half 1] west east
    set share([expr {4 * $column + 2 * $row}]) $west
    set share([expr {4 * $column + 2 * $row + 1}]) $east
  }
}
set share(16) $flop_places(hclk)

# Order inside a chain
# A chain goes east along the lower half of its flops and comes back west along the upper half,
# so both its ends face the west edge, where the tile's scan pins and the scan ports are.
proc walk {flops second_of} {
  lassign [halves $flops 2] lower upper
  set order {}
  foreach flop [concat [lsort -integer -index 1 $lower] [lsort -integer -decreasing -index 1 $upper]] {
    set name [lindex $flop 0]
    lappend order $name
    if {[dict exists $second_of $name]} {
      lappend order [dict get $second_of $name]
    }
  }
  return $order
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set freed {}
for {set chain 0} {$chain <= 16} {incr chain} {
  set order [walk $share($chain) $second_of]
  if {![llength $order]} {
    error "scan: chain $chain has no flops of its own"
  }

  # Head of the chain: the tile's scan output, or the scan input for chain 16
  if {$chain < 16} {
    set tile [$block findInst "u_tile_[expr {$chain / 2}]"]
    set net [[$tile findITerm "scan_out\[[expr {$chain % 2}]\]"] getNet]
    if {$net eq "NULL"} {
      error "scan: scan_out\[[expr {$chain % 2}]\] of [$tile getName] is open"
    }
  } else {
    set net [port_net $block "scan_in\[16\]"]
  }

  # Each flop's QN into the next flop's scan input
  # SDFH has only QN, so the shifted data invert at every flop.
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # Last flop to the scan output
  # The net that the port leaves keeps driving the tile's chain into the top's flops. It loses
  # the port's name, which a written netlist would otherwise join to the port again.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL"} {
    if {[$old getName] eq [$port getName]} {
      $old rename "scan_link_$chain"
    }
    lappend freed $old
  }
  puts "scan: chain $chain has [llength $order] own flops"
}

# Cells that drove scan_out[16] low, and now drive nothing
while {[llength $freed]} {
  set net [lindex $freed 0]
  set freed [lrange $freed 1 end]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend freed [$input getNet]
        $input disconnect
      }
    }
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

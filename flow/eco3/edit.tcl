# ECO edit: late change 3 made of spare cells on release 1.3's routed top
# The group's validity and drop read the mode from a spare register one edge behind MODE. Every
# cell keeps its master and place. The stage cuts the ties of the spares that it takes, connects
# them, and takes the wire off each net whose pins change, so that the route stage routes those
# nets alone.

source flow/top/settings.tcl
source flow/top/views.tcl
read_db $base/final.odb
set block [ord::get_db_block]

proc inst_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "edit: [llength $found] cells match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "edit: [$inst getName]/$pin is open"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc master_of {inst} {
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} name
  return $name
}

proc expect {what condition} {
  if {![uplevel 1 [list expr $condition]]} {
    error "edit: the start is not as the change expects: $what"
  }
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] isSequential] || [string match ICG* [master_of $inst]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Nets whose pins change, and the spares taken
set changed [dict create]
set taken {}
proc touch {net} {
  global changed
  dict set changed [$net getName] $net
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A spare is free while its data inputs are still tied
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# The free spare of a master nearest to a cell, its ties cut
proc take_spare {cluster master near} {
  global taken
  set block [ord::get_db_block]
  set x [[$near getBBox] xMin]
  set y [[$near getBBox] yMin]
  set best ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_${cluster}_\\d+\$" $name] || [master_of $inst] ne $master || $name in $taken ||
        ![is_free $inst]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "edit: no free $master in cluster $cluster"
  }
  lappend taken [$best getName]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_low_* [$net getName]]} {
      touch $net
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
  return $best
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

# The mode register's tree
# MODE's register drives its complement, repeated by buffers and inverters. Each net of the tree
# is kept with its polarity, 1 where it carries the mode itself.
set mode [inst_named {u_regs.twotile$*}]
set polarity [dict create]
set pending [list [pin_net $mode QN] 0]
while {[llength $pending]} {
  set pending [lassign $pending net sense]
  dict set polarity [$net getName] $sense
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [master_of $inst]]} {
      continue
    }
    set out [output_net $inst]
    if {$out ne ""} {
      lappend pending $out [expr {[string match INV* [master_of $inst]] ? !$sense : $sense}]
    }
  }
}

# Where the mode enters the group's validity and drop
# The logic between the edge registers and the registers that take the group's validity (drop,
# live and start bits, the held sample, and tile 0's previous sample) is searched back from those
# inputs to the registers; every pin of that logic on the mode's tree is one of these entries. The
# tile gates are left out, since they take the mode itself.
set entries {}
set seen [dict create]
set starts {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(drop_event|held_sample\[\d+\]|live_stage\[1\]|start_stage\[1\])\$} $name]} {
    lappend starts [pin_net $inst D]
  }
}
set tile_zero [inst_named u_tile_0]
foreach iterm [$tile_zero getITerms] {
  if {[string match smp_prev* [[$iterm getMTerm] getName]]} {
    lappend starts [$iterm getNet]
  }
}
expect "the group's registers and tile 0's 32 previous-sample pins" {[llength $starts] == 32 + 32 + 3}
set pending $starts
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]] || [dict exists $polarity [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set inst [driver $net]
  if {$inst eq "" || [is_register $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set input [$iterm getNet]
    if {[dict exists $polarity [$input getName]] && ![regexp {^(BUF|INV|HB)} [master_of $inst]]} {
      lappend entries [list $inst [[$iterm getMTerm] getName] [dict get $polarity [$input getName]]]
    } else {
      lappend pending $input
    }
  }
}
foreach entry $entries {
  lassign $entry inst pin sense
  puts "edit: the mode enters at [$inst getName]/$pin ([expr {$sense ? {mode} : {inverted}}])"
}
expect "two entries, one of each sense" {[llength $entries] == 2 &&
  [lsort [lmap entry $entries {lindex $entry 2}]] eq {0 1}}
foreach entry $entries {
  lassign $entry inst pin sense
  set entry_at($sense) [list $inst $pin]
}

# The mode of the captured group, one edge behind MODE
# A spare register of the resolve cluster, the nearest to the inverted entry, takes the inverted
# mode from the nearest net of the tree that carries it, so that its complement output carries
# the mode. That output also feeds the scan chain and is too weak for the 85 um down to the edge
# registers' logic (a first trial missed setup by 57 ps at SS with a 322 ps slew), so it drives
# only two cells beside it: an inverter for the inverted entry, which lies on the path to the
# quiescent flag, and a buffer for the entry of the mode.
lassign $entry_at(0) inverted_gate inverted_pin
lassign $entry_at(1) mode_gate mode_pin
set capture [take_spare resolve SDFHx1 $inverted_gate]
set capture_x [[$capture getBBox] xMin]
set capture_y [[$capture getBBox] yMin]
set source ""
dict for {name sense} $polarity {
  set net [$block findNet $name]
  set from [driver $net]
  if {$sense || $from eq ""} {
    continue
  }
  set distance [expr {abs([[$from getBBox] xMin] - $capture_x) + abs([[$from getBBox] yMin] - $capture_y)}]
  if {$source eq "" || $distance < $source_distance} {
    set source $net
    set source_distance $distance
  }
}
expect "a net of the mode's tree that carries the inverted mode" {$source ne ""}
reconnect $capture D $source
set capture_mode [pin_net $capture QN]

set capture_invert [take_spare resolve INVx2 $capture]
reconnect $capture_invert A $capture_mode
set capture_mode_low [new_net eco3_capture_twotile_low]
reconnect $capture_invert Y $capture_mode_low
reconnect $inverted_gate $inverted_pin $capture_mode_low

set capture_repeat [take_spare resolve BUFx2 $capture]
reconnect $capture_repeat A $capture_mode
set capture_mode_south [new_net eco3_capture_twotile]
reconnect $capture_repeat Y $capture_mode_south
reconnect $mode_gate $mode_pin $capture_mode_south

# Wires off the changed nets
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
file mkdir $build
set stream [open $build/changed_nets.txt w]
puts $stream [join [lsort [dict keys $changed]] \n]
close $stream
set stream [open $build/spares_taken.txt w]
foreach name $taken {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $stream [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $stream
puts "edit: [llength $taken] spares taken, [dict size $changed] nets changed"

write_db $build/edit.odb
write_def $build/edit.def

# East-west track use along the spine, from the global route's guides

# At each cut across the spine (the three channels and the middle of each column) we count, on
# each of M2, M4 and M6, the nets whose guides cross the cut inside the spine's height, and the
# tracks of that layer that cross it there clear of supply wires.

proc report_spine_tracks {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]

  # Spine and cuts from the tiles' places
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_master} {
      lappend tiles [$inst getBBox]
    }
  }
  set south_tops {}
  set north_bottoms {}
  set wests {}
  set easts {}
  foreach box $tiles {
    lappend wests [$box xMin]
    lappend easts [$box xMax]
    if {[$box yMin] < [[$block getDieArea] dy] / 2} {
      lappend south_tops [$box yMax]
    } else {
      lappend north_bottoms [$box yMin]
    }
  }
  set bottom [tcl::mathfunc::max {*}$south_tops]
  set top [tcl::mathfunc::min {*}$north_bottoms]
  set wests [lsort -integer -unique $wests]
  set easts [lsort -integer -unique $easts]
  set cuts {}
  foreach west $wests east $easts {
    lappend cuts [list "column [llength $cuts]" [expr {($west + $east) / 2}]]
  }
  set channel_cuts {}
  for {set column 0} {$column < 3} {incr column} {
    lappend channel_cuts [list "channel $column-[expr {$column + 1}]" \
      [expr {([lindex $easts $column] + [lindex $wests [expr {$column + 1}]]) / 2}]]
  }
  set cuts [lsort -integer -index 1 [concat $cuts $channel_cuts]]

  set layers {M2 M4 M6}

  # Tracks of each layer inside the spine
  foreach name $layers {
    set layer [$tech findLayer $name]
    set tracks($name) {}
    foreach y [[$block findTrackGrid $layer] getGridY] {
      if {$y > $bottom && $y < $top} {
        lappend tracks($name) $y
      }
    }
    set half_width($name) [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  }

  # Supply wires on those layers, as boxes
  foreach name $layers {
    set supply($name) {}
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          continue
        }
        set name [[$shape getTechLayer] getName]
        if {$name in $layers && [$shape yMax] > $bottom && [$shape yMin] < $top} {
          lappend supply($name) [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
        }
      }
    }
  }

  # Guides of every signal net
  set guided 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      set name [[$guide getLayer] getName]
      if {$name ni $layers} {
        continue
      }
      set box [$guide getBox]
      if {[$box yMax] <= $bottom || [$box yMin] >= $top} {
        continue
      }
      incr guided
      foreach cut $cuts {
        lassign $cut label x
        if {[$box xMin] < $x && [$box xMax] > $x} {
          dict set crossing($label,$name) [$net getName] 1
        }
      }
    }
  }
  if {!$guided} {
    error "spine tracks: no global route guides in the spine"
  }

  set report [open $file w]
  puts $report [format "Spine from y = %.3f to %.3f um; nets crossing each cut inside it, against free tracks" \
    [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
  puts $report [format "%-14s %8s %-13s %-13s %-13s %s" cut "x (um)" M2 M4 M6 "all three"]
  foreach cut $cuts {
    lassign $cut label x
    set cells {}
    set all_nets 0
    set all_tracks 0
    foreach name $layers {
      set free 0
      foreach y $tracks($name) {
        set blocked 0
        foreach wire $supply($name) {
          lassign $wire x_low x_high y_low y_high
          if {$x >= $x_low && $x <= $x_high && $y > $y_low - $half_width($name) && $y < $y_high + $half_width($name)} {
            set blocked 1
            break
          }
        }
        incr free [expr {!$blocked}]
      }
      set nets [expr {[info exists crossing($label,$name)] ? [dict size $crossing($label,$name)] : 0}]
      lappend cells [format "%4d / %-4d" $nets $free]
      incr all_nets $nets
      incr all_tracks $free
    }
    puts $report [format "%-14s %8.2f %-13s %-13s %-13s %d / %d (%.0f%%)" $label [expr {$x / double($dbu)}] \
      {*}$cells $all_nets $all_tracks [expr {100.0 * $all_nets / $all_tracks}]]
  }
  close $report
}

# Spare cells, after the first global placement and before the chains are stitched
# Each cluster is laid out as rows of spares around the middle of the cells that its patterns
# find, a tie cell at the west end of each row. The rows stay fixed through the second global
# placement and are legalized with the rest, then held for the later stages.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc cluster_middle {block patterns} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
  }
  if {![llength $xs]} {
    error "spares: no cells match $patterns"
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}] [llength $xs]
}

# Rows of the core, by their lower edge
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] $row
}
set row_edges [lsort -integer [dict keys $rows]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set scan_enable [$block findNet scan_en]
set spare_count 0
set tie_count 0
set gap [expr {2 * $site_width}]
set spares_log {}
set cluster_boxes {}

foreach {cluster clock patterns extra} $spare_clusters {
  lassign [cluster_middle $block $patterns] middle_x middle_y found
  set clock_net [$block findNet $clock]
  if {$clock_net eq "NULL"} {
    error "spares: no clock net $clock"
  }

  # The cluster's cells, the common mix first
  set masters {}
  foreach {name count} [concat $spare_common $extra] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    lappend masters {*}[lrepeat $count $master]
  }

  # Rows of spares, alternately above and below the middle row
  set rows_needed [expr {([llength $masters] + $spare_row_cells - 1) / $spare_row_cells}]
  set middle_row 0
  foreach edge $row_edges {
    if {$edge <= $middle_y} {
      set middle_row [lsearch -exact $row_edges $edge]
    }
  }
  set widest 0
  for {set line 0} {$line < $rows_needed} {incr line} {
    set width [[$db findMaster $spare_tie_cell] getWidth]
    foreach master [lrange $masters [expr {$line * $spare_row_cells}] [expr {($line + 1) * $spare_row_cells - 1}]] {
      incr width [expr {[$master getWidth] + $gap}]
    }
    set widest [expr {max($widest, $width)}]
  }
  set lowest [lindex $row_edges [expr {$middle_row - $rows_needed / 2}]]
  set highest [lindex $row_edges [expr {$middle_row + $rows_needed / 2 + 1}]]

  # Clusters whose logic is interleaved (the east end) stand side by side, each moved by whole
  # cluster widths from its middle until it overlaps no earlier one
  set step [expr {$widest + round($spare_cluster_gap * $dbu)}]
  foreach shift {0 1 -1 2 -2 3 -3 4 -4} {
    set west [expr {$middle_x - $widest / 2 + $shift * $step}]
    set east [expr {$west + $widest}]
    set free 1
    foreach box $cluster_boxes {
      lassign $box box_west box_south box_east box_north
      if {$west < $box_east && $east > $box_west && $lowest < $box_north && $highest > $box_south} {
        set free 0
      }
    }
    if {$free} {
      break
    }
  }
  if {!$free} {
    error "spares: no free place for cluster $cluster"
  }
  lappend cluster_boxes [list $west $lowest $east $highest]
  set middle_x [expr {$west + $widest / 2}]

  set index 0
  for {set line 0} {$line < $rows_needed} {incr line} {
    set offset [expr {($line + 1) / 2 * ($line % 2 ? 1 : -1)}]
    set row [dict get $rows [lindex $row_edges [expr {$middle_row + $offset}]]]
    set row_box [$row getBBox]
    set row_cells [lrange $masters [expr {$line * $spare_row_cells}] [expr {($line + 1) * $spare_row_cells - 1}]]
    set x [expr {[$row_box xMin] + ($west - [$row_box xMin]) / $site_width * $site_width}]

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] "spare_${cluster}_tie_$line"]
    set tie_net [odb::dbNet_create $block "spare_${cluster}_low_$line"]
    [$tie findITerm L] connect $tie_net
    $tie setOrient [$row getOrient]
    $tie setLocation $x [$row_box yMin]
    $tie setPlacementStatus FIRM
    incr x [expr {[[$tie getMaster] getWidth] + $gap}]
    incr tie_count

    foreach master $row_cells {
      set name "spare_${cluster}_$index"
      set inst [odb::dbInst_create $block $master $name]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK {$iterm connect $clock_net}
          SE {$iterm connect $scan_enable}
          SI {}
          default {$iterm connect $tie_net}
        }
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      if {![string match SDFH* [$master getName]]} {
        $inst setDoNotTouch 1
      }
      incr x [expr {[$master getWidth] + $gap}]
      incr index
      incr spare_count
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
  }
  lappend spares_log [format "spares: %-12s %3d cells, %d rows, %s, at (%.2f, %.2f) from %d cells" \
    $cluster $index $rows_needed $clock [expr {$middle_x / double($dbu)}] [expr {$middle_y / double($dbu)}] $found]
}
foreach line $spares_log {
  puts $line
}
puts "spares: $spare_count spare cells and $tie_count tie cells"

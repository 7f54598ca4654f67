# Bumps and the drop analysis's sources
# The bumps form a 50 um array centred on the die, as large as keeps every pad inside it, with
# VDD and VSS alternating in both directions. Each lands on a 20 um pad of M9, and its sources
# are points along the straps of its own net under the pad. They are written as signoff's
# power.sources for the layout configuration.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# Straps of each net on M9, as {x_low x_high y_low y_high}
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net_name) [lmap value [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]] {expr {$value / double($dbu)}}]
    }
  }
  set sources($net_name) {}
}

set half_pad [expr {$bump_pad / 2}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set bump_x [expr {$first_x + $column * $bump_pitch}]
    set bump_y [expr {$first_y + $row * $bump_pitch}]
    set points 0
    foreach strap $straps($net_name) {
      lassign $strap x_low x_high y_low y_high
      set centre_x [expr {($x_low + $x_high) / 2}]
      if {abs($centre_x - $bump_x) > $half_pad} {
        continue
      }
      for {set y [expr {$bump_y - $half_pad + $bump_source_step / 2}]} {$y < $bump_y + $half_pad} {set y [expr {$y + $bump_source_step}]} {
        if {$y > $y_low && $y < $y_high} {
          lappend sources($net_name) [format {["M9", %.3f, %.3f]} $centre_x $y]
          incr points
        }
      }
    }
    if {!$points} {
      error [format "bump at %.1f, %.1f has no %s strap under its pad" $bump_x $bump_y $net_name]
    }
  }
}
puts "Bumps: $columns x $rows, [llength $sources(VDD)] VDD and [llength $sources(VSS)] VSS source points"

# TOML block for signoff's layout configuration
set stream [open $build/bump_sources.toml w]
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
  puts $stream "sources.$net_name = \["
  puts $stream "  [join $sources($net_name) ",\n  "],"
  puts $stream "\]"
}
close $stream

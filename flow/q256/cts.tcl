# Clock tree of the derivative, with both banks on the register tree, and the repair behind it

source flow/top/settings.tcl
set corners $repair_corners
source flow/top/corner_views.tcl
source flow/common/stage_reports.tcl

read_db $build/place.odb
set block [ord::get_db_block]
read_sdc $func_sdc
# The scan enable stays free in the flow, so that shift paths are timed and get hold repair
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
source $::env(ESTIMATE_HOOK)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Bank clock pins off the tree
# As with the grade's SRAM, the tree builder would give the banks a macro tree of their own,
# clocked well before the registers around them. Their pins are hung on the register tree once
# that is built.
set banks [lmap name $bank_instances {$block findInst $name}]
set bank_clock_net [[[lindex $banks 0] findITerm clk] getNet]
foreach bank $banks {
  if {[[$bank findITerm clk] getNet] ne $bank_clock_net} {
    error "clock tree: the banks' clock pins are not on one net"
  }
  [$bank findITerm clk] disconnect
}

# Clock gates
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  }
}

# Clock tree
# One tree from the clk pin down the middle channel to the registers, the clock gates and,
# behind the u_tile_gate_* gates, the eight tile clock pins. The tiles' Liberty carries their
# own insertion, which the tree balances against the top's registers. Wires are estimated as M5.
set_wire_rc -clock -layer $clock_wire_layer
set tree_options [list -sink_clustering_size $clock_leaf_fanout -sink_clustering_max_diameter $clock_leaf_diameter]
if {[info exists ::env(CTS_HOOK)]} {
  source $::env(CTS_HOOK)
}
clock_tree_synthesis {*}$tree_options
file mkdir $build/reports
report_cts -out_file $build/reports/cts_tree.txt
# From here on the clock wires are estimated like the rest again
source $::env(ESTIMATE_HOOK)

# Banks onto the register tree, beside the leaf nearest to their clock pins
# Only a leaf that reaches the clk pin through buffers alone will do, since the banks' clock is
# not gated.
proc clock_source {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [lmap port [$net getBTerms] {$port getName}]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Leaf drivers of ungated register leaves, with their places
set leaves {}
foreach net [$block getNets] {
  set driver NULL
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "NULL" || !$registers || [clock_source $net] ne "clk"} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  lappend leaves [list $net [$driver getInst] $x $y]
}
if {![llength $leaves]} {
  error "clock tree: no register leaf to take the banks' clock pins"
}

# Each bank's clock pin loads 25 fF, half of what the grade's SRAM put on one leaf. It takes a
# buffer of its own from the net above the leaf nearest to it, level with the leaf buffers.
foreach bank $banks {
  set pin_box [[$bank findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest {}
  foreach leaf $leaves {
    lassign $leaf net buffer x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 2]} {
      set nearest [list $net $buffer $distance]
    }
  }
  lassign $nearest net leaf_buffer distance
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set branch [$iterm getNet]
    }
  }
  [$bank findITerm clk] connect $branch
  set bank_name [$bank getName]
  set suffix [string index $bank_name end]
  insert_buffer -load_pins [get_pins $bank_name/clk] -buffer_cell $bank_clock_buffer \
    -buffer_name bank_clock_$suffix -net_name bank_clock_$suffix
  puts [format "clock tree: %s clock pin behind a buffer on %s, beside the leaf buffer %s %.1f um away" \
    $bank_name [$branch getName] [$leaf_buffer getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# Tile clock pins against the top's registers
# The tree builder brings the tiles' registers in ahead of the top's at SS. Buffers go in
# ahead of each tile gate until the middle of the tile's register arrivals, from its Liberty,
# stands a little after the top's mean (clock_procs.tcl). The global route repeats this on its
# own wire estimate.
source flow/top/clock_procs.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tables [tile_insertion $tile_views/${tile_master}_SS.lib]
balance_tiles $tables $tile_clock_offset $tile_delay_limit $tile_delay_cell -placement

# Port budgets behind the tree
# Read again, the SDC counts the port delays from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
# Power recovery, where a level's settings ask for it: the setup slack beyond a margin goes to
# smaller cells and, among the thresholds that the level allows for it, higher ones; hold is
# repaired again behind it
if {[info exists power_recovery]} {
  recover_power $power_recovery
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $build cts

write_db $build/cts.odb

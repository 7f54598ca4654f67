# Top clock tree, and the timing repair behind it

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

# SRAM clock pins off the tree
# The tree builder would give the SRAM a macro tree of its own, clocked well before the
# registers around it. Its pins are hung on the register tree once that is built.
set sram [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}
}] 0]
set sram_clock_net [[$sram findITerm wclk] getNet]
foreach pin {wclk rclk} {
  if {[[$sram findITerm $pin] getNet] ne $sram_clock_net} {
    error "clock tree: the SRAM's wclk and rclk are not on one net"
  }
  [$sram findITerm $pin] disconnect
}

# Clock gates
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  }
}

# Clock tree
# One tree from the clk pin down the middle channel to the registers, the 15 clock gates and,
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

# SRAM onto the register tree, beside the leaf nearest to its clock pins
# Only a leaf that reaches the clk pin through buffers alone will do, since the SRAM's clock is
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

set sram_box [[$sram findITerm wclk] getBBox]
set sram_x [expr {([$sram_box xMin] + [$sram_box xMax]) / 2}]
set sram_y [expr {([$sram_box yMin] + [$sram_box yMax]) / 2}]
set nearest NULL
set nearest_distance 0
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
  set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
  if {$nearest eq "NULL" || $distance < $nearest_distance} {
    set nearest $net
    set nearest_distance $distance
  }
}
if {$nearest eq "NULL"} {
  error "clock tree: no register leaf to take the SRAM's clock pins"
}

# The SRAM's two clock pins load 50 fF, which slowed the edges of a whole leaf to 100 ps at TT.
# They take a buffer of their own from the net above that leaf, level with the leaf buffers.
foreach iterm [$nearest getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf_buffer [$iterm getInst]
  }
}
foreach iterm [$leaf_buffer getITerms] {
  if {[$iterm isInputSignal]} {
    set branch [$iterm getNet]
  }
}
foreach pin {wclk rclk} {
  [$sram findITerm $pin] connect $branch
}
insert_buffer -load_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "name =~ *clk"] \
  -buffer_cell $sram_clock_buffer -buffer_name sram_clock -net_name sram_clock
puts [format "clock tree: SRAM clock pins behind a buffer on %s, beside the leaf buffer %s %.1f um away" \
  [$branch getName] [$leaf_buffer getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]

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
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $build cts

write_db $build/cts.odb

# ECO route: incremental global route and detailed route of the nets without a wire

source flow/eco1/settings.tcl
set corners $repair_corners
source flow/top/corner_views.tcl
source flow/common/stage_reports.tcl

read_db $build/repair.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/tseq_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(ESTIMATE_HOOK)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Wire lengths of the routed nets, to count those that the router moves (a wire moved at the
# same length is not counted)
proc wire_lengths {} {
  set lengths [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set lengths [$net getName] [[$net getWire] getLength]
    }
  }
  return $lengths
}

set before [wire_lengths]
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr open_nets
  }
}
puts "route: $open_nets nets to route, [dict size $before] nets routed already"

# Global route
# The repair stage ended with the guides up to date. A session here routes again any net that
# lost its guide since, and changes nothing otherwise.
file mkdir $build/reports
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/route_congestion.rpt

# SRAM pins from the west on M4, as in the released route
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
set pin_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set west [$box xMin]
  lappend pin_keepouts [odb::dbObstruction_create $block $m5 [expr {$west - round(0.036 * $dbu)}] [$box yMin] \
    [expr {$west + round(0.060 * $dbu)}] [$box yMax]]
}

# Detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

foreach keepout $pin_keepouts {
  odb::dbObstruction_destroy $keepout
}

set violations [drt::detailed_route_num_drvs]
if {$violations} {
  write_db $build/route_failed.odb
  error "route: $violations violations left, listed in $build/reports/route_drc.rpt"
}

# Nets routed, and routed nets whose wire the router changed
set after [wire_lengths]
set rewired 0
dict for {name length} $before {
  if {![dict exists $after $name] || [dict get $after $name] != $length} {
    incr rewired
  }
}
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "route: $open_nets nets routed, $rewired routed nets changed their wire length, [llength $unrouted] left without a wire"
if {[llength $unrouted]} {
  write_db $build/route_failed.odb
  error "route: [llength $unrouted] nets have no wire, such as [lrange $unrouted 0 4]"
}

write_db $build/route.odb

# Timing on extracted wires, after the database is written since extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage $build route

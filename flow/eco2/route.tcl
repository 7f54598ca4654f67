# ECO route: the changed nets alone, every other net held as it was routed in the base
# In a session of its own read from the edit's DEF, every routed net outside the change is made
# special, its wires and vias copied into special wiring, so that neither router can move it.
# The routed changed nets are written to route.def, from which the splice takes them.

source flow/top/settings.tcl
source flow/common/read_views.tcl
read_lef $platform/lef/${sram_master}.lef
read_lef $tile_views/${tile_master}.lef
read_def $build/edit.def
set block [ord::get_db_block]

set stream [open $build/changed_nets.txt]
set changed [split [string trim [read $stream]] \n]
close $stream

# Held nets
set held 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "route: $held nets held with $held_shapes shapes, [llength $changed] nets to route"

# Routing of the changed nets
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
file mkdir $build/reports
global_route -congestion_report_file $build/reports/route_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

set violations [drt::detailed_route_num_drvs]
set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
write_def $build/route.def
if {$violations} {
  error "route: $violations violations left, listed in $build/reports/route_drc.rpt"
}
if {[llength $unrouted]} {
  error "route: [llength $unrouted] changed nets have no wire, such as [lindex $unrouted 0]"
}
puts "route: [llength $changed] changed nets routed"

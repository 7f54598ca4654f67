# ECO repair: slew, load, setup and hold on the new and touched nets, everything else held

source flow/eco1/settings.tcl
source flow/eco1/gates.tcl
set corners $repair_corners
source flow/top/corner_views.tcl
source flow/common/stage_reports.tcl

read_db $build/edit.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/tseq_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(ESTIMATE_HOOK)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# New cells, and the new clock gates with their flops
set new_cells [dict create]
foreach name [edit_cells $edits_file] {
  dict set new_cells $name 1
}
set gates {}
set gate_groups [dict create]
foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    lappend gates $inst
    dict set gate_groups $inst 1
    foreach flop [gate_loads $inst] {
      dict set gate_groups $flop 1
    }
  }
}

# Held
# The edit stage took the wire off every net whose pins changed, so a net with a wire is one that
# the ECO leaves alone. Those nets and the released cells are held while repairing, and let go
# before the database is written, since the router must still be free to move their wires.
# Released cells are locked as well: held alone, the repair's own legalization shifted 500 of
# them by a site or two to make room for its buffers. The new gates and their flops are held in the
# same way, since upsized flops were legalized up to 27 um from their gate.
set held_cells {}
set locked {}
set held_nets {}
set release_places [dict create]
foreach inst [$block getInsts] {
  set released [expr {![dict exists $new_cells [$inst getName]]}]
  if {$released} {
    dict set release_places [$inst getName] [$inst getLocation]
  }
  if {$released || [dict exists $gate_groups $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
}
set repaired_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr repaired_nets
    continue
  }
  incr routed_nets
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts [format "repair: %d released cells, %d new gates and flops and %d routed nets held, %d nets open to repair" \
  [dict size $release_places] [dict size $gate_groups] $routed_nets $repaired_nets]

# Global routes of the new and touched nets
# The end of an incremental session routes again every net whose pins have left its guides and
# that has no detailed wire, which here is exactly the nets that the edits touched.
file mkdir $build/reports
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/repair_congestion_before.rpt
estimate_parasitics -global_routing
report_stage $build edit

# Slew and load, on placement estimates
# As at the released clock tree stage. On global routes the repair also buffered 256 new nets
# over and into the tiles against switching neighbours, which no limit asks for.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
global_route -start_incremental
estimate_parasitics -placement
repair_design
detailed_placement
global_route -end_incremental

# Setup and hold, on the routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/repair_congestion.rpt
check_placement -verbose
set added 0
foreach inst [$block getInsts] {
  incr added [expr {![dict exists $cells_before [$inst getName]]}]
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts "repair: $added cells added, $removed new cells taken out again"

set moved {}
dict for {name place} $release_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne $place} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "repair: [llength $moved] released cells moved or removed, such as [lrange $moved 0 4]"
}
set faults [check_gates repair $gates $gate_flop_limit $gate_flop_reach $gate_leaf_reach]
if {[llength $faults]} {
  write_db $build/repair_failed.odb
  error "repair: clock gates off the leaf limits: [join $faults {; }]"
}

estimate_parasitics -global_routing
report_stage $build repair

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

write_db $build/repair.odb

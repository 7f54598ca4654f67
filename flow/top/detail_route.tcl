# Top detailed route

source flow/top/settings.tcl
set corners $repair_corners
source flow/top/corner_views.tcl

read_db $build/grt.odb
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(ESTIMATE_HOOK)
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM pins from the west on M4
# The SRAM's pins are 24 nm squares on M4 at its west edge, with its own M4 supply stripes
# 24 nm east of them. Reached by a via from M5, each pin took a patch of M4 for the layer's
# minimum area, which the router laid east over the stripes. The M5 track above the pins is
# closed while routing, so every pin is reached along its own M4 track from the west.
set block [ord::get_db_block]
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

lassign [split $signal_layers -] bottom_layer top_layer
file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

foreach keepout $pin_keepouts {
  odb::dbObstruction_destroy $keepout
}

set violations [drt::detailed_route_num_drvs]
if {$violations} {
  write_db $build/route_failed.odb
  error "detailed route: $violations violations left, listed in $build/reports/route_drc.rpt"
}

write_db $build/route.odb

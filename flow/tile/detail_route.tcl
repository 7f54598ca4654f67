# Tile detailed route

source flow/tile/settings.tcl
set corners $repair_corners
source flow/common/read_corners.tcl

read_db $build/grt.odb
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [split $signal_layers -] bottom_layer top_layer
file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

set violations [drt::detailed_route_num_drvs]
if {$violations} {
  error "detailed route: $violations violations left, listed in $build/reports/route_drc.rpt"
}

write_db $build/route.odb

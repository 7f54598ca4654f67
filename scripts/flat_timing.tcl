# Flat timing of a level's final netlist, every tile copy with its own parasitics, at one corner and in one mode

set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set design $::env(FLAT_DESIGN)

# Views
# The tile enters as its netlist, never as its abstract, so its LEF and Liberty stay unread.
source flow/common/read_views.tcl
# The record SRAM of the releases and the banks of the 256-record derivative
foreach sram {fakeregfile_128x64 fakeram7_128x64} {
  read_lef $platform/lef/$sram.lef
  read_liberty $platform/lib/NLDM/$sram.lib
}

foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $design

# Parasitics
read_spef $::env(FLAT_SPEF)
foreach inst $::env(FLAT_TILES) {
  read_spef -path $inst $::env(FLAT_TILE_SPEF)
}

# One mode, with the clock tree built
set mode $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set endpoints [llength [all_registers -data_pins]]
puts [format "FLAT_CLOCK %s %s period %.1f" $mode $corner [get_property [get_clocks clk] period]]
puts [format "FLAT_PORTS %s %s setup %.2f hold %.2f" $mode $corner [worst_slack -max] [worst_slack -min]]

# Port budgets stay with each level's sign-off, which counts them from the mean clock arrival of
# that level's own registers. Flat, the mean would take in the tiles' registers too, so the paths
# to and from the top's ports are left out of the judged figure.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

puts [format "FLAT %s %s setup %.2f tns %.2f hold %.2f tns %.2f endpoints %d" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] $endpoints]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $::env(FLAT_OUT)/${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $::env(FLAT_OUT)/${mode}_${corner}_hold.txt

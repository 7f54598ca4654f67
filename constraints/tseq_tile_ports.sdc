# Tile interfaces, read after the clock and case analysis of a mode

source /opt/signoff/sdc.tcl

set period [get_property [get_clocks clk] period]

# Loads of the top's wires
set_load 5 [all_outputs]

# Variation on every cell and wire
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set outside [at_mean_arrival clk]

# Samples, south edge
# 409 ps pass outside the die, and the north row's samples then run up to about 130 um of the
# top's M7 over a south tile and the spine, about 75 ps with repeaters.
set samples [get_ports {smp_data[*] smp_prev[*] smp_valid}]
set_input_delay {*}$outside -max [expr {0.54 * $period}] $samples
set_input_delay {*}$outside -min 0 $samples

# Reset and configuration broadcast, north edge
# The last broadcast register sits in the spine (80 ps to its output), and its wire runs up to
# 100 um to the north row's far edge (60 ps), with buffering on top.
set broadcast [get_ports {cfg_valid cfg_addr[*] cfg_data[*] rst_n}]
set_input_delay {*}$outside -max [expr {0.22 * $period}] $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# Map, north edge
# The map runs up to 100 um back to the spine (60 ps), which leaves the level-1 composer about
# 390 ps after its setup and the uncertainty.
set_output_delay {*}$outside -max [expr {0.55 * $period}] [get_ports {map_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {map_out[*]}]

# Scan ports, west edge
# Their budget serves shift. test_mode drives nothing inside the tile and has none.
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

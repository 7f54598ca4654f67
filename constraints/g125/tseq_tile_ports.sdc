# Tile interfaces of the 1.25 GHz grade, read after the clock and case analysis of a mode
# The budgets are shares of the functional period, derived from the top's wires at 800 ps
# (Kintail-TSEQ specification, "Speed grade 2: 1.25 GHz").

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

# Shares of the period outside the tile
# Measured on the grade's final routed top at SS (make tile-budgets-g125) as the latest arrival at a
# tile pin, or the time from a map pin to its composer register, against the middle of that tile's
# register arrivals, over all eight copies: samples 71.1%, valid 59.6%, broadcast 61.5%, map 71.7%.
# Each share below stands above its need, with the margin that the rounds before the final one
# called for. The arrivals include the hold buffers that the tile's late clock calls for on the
# top's side. The valid has a share of its own, because it enables the
# samples' clock gate and is not registered at the edge.
set samples_share 0.72
set valid_share 0.60
set broadcast_share 0.64
set map_share 0.79
set scan_share 0.50

# Samples, south edge: 360 ps outside the die and the top's wire up to the north row
set samples [get_ports {smp_data[*] smp_prev[*]}]
set_input_delay {*}$outside -max [expr {$samples_share * $period}] $samples
set_input_delay {*}$outside -min 0 $samples
set_input_delay {*}$outside -max [expr {$valid_share * $period}] [get_ports smp_valid]
set_input_delay {*}$outside -min 0 [get_ports smp_valid]

# Reset and configuration broadcast, north edge, from the last broadcast register in the spine
set broadcast [get_ports {cfg_valid cfg_addr[*] cfg_data[*] rst_n}]
set_input_delay {*}$outside -max [expr {$broadcast_share * $period}] $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# Map, north edge, back to the level-1 composer in the spine
set_output_delay {*}$outside -max [expr {$map_share * $period}] [get_ports {map_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {map_out[*]}]

# Scan ports, west edge
# Their budget serves shift. test_mode drives nothing inside the tile and has none.
set_input_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Constraints of the 256-record derivative shared by every mode, in ps and fF

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 75 [get_clocks hclk]

# Test controls are held by the mode: both low in functional use, both high while the chains shift.
set_case_analysis $test_level [get_ports scan_en]
# test_mode follows scan_en, so the reset synchronizers are bypassed only while shifting.
set_case_analysis $test_level [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The kit gives the record banks (u_record_ram.u_bank0 and u_bank1) a typical view only, which
# takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival hclk]

# Samples, south edge
set sample_inputs [get_ports {smp_data[*] smp_valid[*]}]
set_input_delay {*}$core_clock -max [expr {0.45 * $clk_period}] $sample_inputs
set_input_delay {*}$core_clock -min 0 $sample_inputs

# Cross-trigger port, north edge
set trigger_outputs [get_ports {xtr_trig xtr_trig_pos[*] xtr_state[*]}]
set_input_delay {*}$core_clock -max [expr {0.65 * $clk_period}] [get_ports xtr_arm]
set_input_delay {*}$core_clock -min 0 [get_ports xtr_arm]
set_output_delay {*}$core_clock -max [expr {0.65 * $clk_period}] $trigger_outputs
set_output_delay {*}$core_clock -min 0 $trigger_outputs

# Record stream, east edge
set record_outputs [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$core_clock -max [expr {0.50 * $clk_period}] [get_ports rec_ready]
set_input_delay {*}$core_clock -min 0 [get_ports rec_ready]
set_output_delay {*}$core_clock -max [expr {0.50 * $clk_period}] $record_outputs
set_output_delay {*}$core_clock -min 0 $record_outputs

# AHB-Lite, east edge, with hresetn timed like the other inputs
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_clock -max [expr {0.40 * $hclk_period}] $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max [expr {0.40 * $hclk_period}] $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# Scan chains, west edge: chains 0 to 15 hold clk registers and chain 16 the hclk ones
# While shifting the tester takes 40% of the period on each side. In functional use nothing reads
# the chains, so it gets 10% and the wire across the die the rest.
set scan_share [expr {$test_level ? 0.40 : 0.10}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max [expr {$scan_share * $clk_period}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {$scan_share * $clk_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$bus_clock -max [expr {$scan_share * $hclk_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$bus_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$bus_clock -max [expr {$scan_share * $hclk_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$bus_clock -min 0 [get_ports {scan_out[16]}]

# Clock-domain crossings
# clk and hclk are asynchronous. Every crossing (request, acknowledge, and the address, data and
# read word held while the request is up) is bounded by one core period, so that the held word
# settles before its synchronized request is seen. Hold has no meaning between unrelated edges.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold is cut on the same crossings, which keep their bound above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Core reset
# rst_n is asserted asynchronously and reaches only the reset synchronizers of both domains. Its
# wire is bounded by one core period, and the release is retimed by the synchronizers.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check applies to the asynchronous assertion.
set_false_path -hold -from [get_ports rst_n]

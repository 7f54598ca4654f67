# Sequencer top with the 256-record queue, functional mode, for the hand-off's timing views
# These are the derivative's functional constraints without driving cells, because the integrating
# level's own drivers would otherwise be counted twice in every arc.
set clk_period 800
set hclk_period 2500

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 75 [get_clocks hclk]

# Test controls low in functional use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_load 5 [all_outputs]

# The kit gives the SRAM banks a typical view only, which takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Port budgets outside the block, for the integrating level
# The timing-model writer sets port delays aside, so these leave the Liberty views as they are. The
# block's own sign-off counts them from the mean clock arrival at its registers.
set sample_inputs [get_ports {smp_data[*] smp_valid[*]}]
set_input_delay -clock clk -max [expr {0.45 * $clk_period}] $sample_inputs
set_input_delay -clock clk -min 0 $sample_inputs

# The cross-trigger wire to the trigger-distribution block does not get faster with the clock, so
# it keeps the 1.1 GHz grade's 591 ps as a time.
set trigger_outputs [get_ports {xtr_trig xtr_trig_pos[*] xtr_state[*]}]
set_input_delay -clock clk -max 591 [get_ports xtr_arm]
set_input_delay -clock clk -min 0 [get_ports xtr_arm]
set_output_delay -clock clk -max 591 $trigger_outputs
set_output_delay -clock clk -min 0 $trigger_outputs

set record_outputs [get_ports {rec_valid rec_data[*]}]
set_input_delay -clock clk -max [expr {0.50 * $clk_period}] [get_ports rec_ready]
set_input_delay -clock clk -min 0 [get_ports rec_ready]
set_output_delay -clock clk -max [expr {0.50 * $clk_period}] $record_outputs
set_output_delay -clock clk -min 0 $record_outputs

set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay -clock hclk -max [expr {0.40 * $hclk_period}] $bus_inputs
set_input_delay -clock hclk -min 0 $bus_inputs
set_output_delay -clock hclk -max [expr {0.40 * $hclk_period}] $bus_outputs
set_output_delay -clock hclk -min 0 $bus_outputs

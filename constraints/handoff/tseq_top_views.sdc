# Sequencer top, functional mode, for the hand-off's timing views
# These are the functional mode's constraints without driving cells, because the integrating
# level's own drivers would otherwise be counted twice in every arc.

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 75 [get_clocks hclk]

# Test controls low in functional use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_load 5 [all_outputs]

# The kit gives the SRAM a typical view only, which takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

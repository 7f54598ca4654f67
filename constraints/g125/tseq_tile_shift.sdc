# Sequencer tile of the 1.25 GHz grade, scan shift at 100 MHz

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan on
# Shift holds the scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Drive at every input, the clock included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source [file join [file dirname [info script]] tseq_tile_ports.sdc]

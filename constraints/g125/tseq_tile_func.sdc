# Sequencer tile of the 1.25 GHz grade, functional mode

# Core clock, 800 ps at SS
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan off
# Functional use holds the scan enable low. The flow lifts this, so that shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]

# Drive at every input, the clock included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source [file join [file dirname [info script]] tseq_tile_ports.sdc]

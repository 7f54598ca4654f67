# Sequencer tile of the 1.25 GHz grade, functional mode for the abstract's timing views

# Core clock
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan off
# Functional use holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# No driving cells here, because the top's own drivers would be counted twice in every arc
source [file join [file dirname [info script]] tseq_tile_ports.sdc]

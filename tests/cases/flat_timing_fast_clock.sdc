# Flat timing fault: the tile's functional constraints with the core clock at 300 ps in place of
# 909 ps. Setup must come out negative, and the check must fail on func at SS.
create_clock -name clk -period 300 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
source constraints/tseq_tile_ports.sdc

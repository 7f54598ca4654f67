# Top of the 256-record derivative: the base's settings, sourced first, with these in their place

source flow/spares/top.tcl
set build build/tseq_top_q256
set func_sdc constraints/q256/tseq_top_func.sdc

# Record banks
set sram_master fakeram7_128x64
set sram_instance u_record_ram.u_bank*
set bank_instances {u_record_ram.u_bank0 u_record_ram.u_bank1}

# Floorplan
# The die keeps the grade's height, so that the tiles stand at release 1.2's places: two tile
# rows, the grade's spine of 24.3 um and the margins, rounded up to a row pair. The strip of
# 20.29 um puts the banks on the macro grid at x = 321.41 um, 3.56 um east of column 3.
set spine_target 24.3
set sram_strip 20.29
# Bank 0 stands south in R0 and bank 1 north of it in MX, so that both banks' address, control
# and write data pins lie along the spine and only their read data face tiles 6 and 7. The gap
# between them is five steps of the macro grid up.
set bank_orientations {R0 MX}
set sram_orientation R0
set bank_gap 0.96
# Level 1 of column 3 keeps this share of the column's width, where the grade's kept half
set column3_level1_share 0.33

# Clock tree
# Each bank's clock pin takes a buffer of its own from the branch above the nearest leaf
set bank_clock_buffer BUFx4f_ASAP7_75t_L

# ECO on the routed top
# On the extracted routes, with the port budgets counted again from them, sign-off still read the
# cross-trigger arm input 5 ps below the flow. An end under a floor takes other thresholds on its
# data path until it reaches the target, while the other check through each swapped cell keeps
# its own floor.
set eco_setup_floor 8
set eco_setup_target 12
set eco_hold_floor 5
set eco_hold_target 8

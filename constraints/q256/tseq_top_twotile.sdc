# Two-tile mode of the 256-record derivative (tiles 0 and 1 fed, 10.0 GS/s)
# MODE.TWOTILE only removes paths, so it is timed exactly as the functional mode, as in the grade.
set clk_period 800
set hclk_period 2500
set test_level 0
source [file join [file dirname [info script]] tseq_top_common.sdc]
source [file join [file dirname [info script]] tseq_top_grade.sdc]

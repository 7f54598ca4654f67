# Functional mode of the 256-record derivative: eight tiles at 1.25 GHz and the AHB-Lite fabric at 400 MHz
set clk_period 800
set hclk_period 2500
set test_level 0
source [file join [file dirname [info script]] tseq_top_common.sdc]
source [file join [file dirname [info script]] tseq_top_grade.sdc]

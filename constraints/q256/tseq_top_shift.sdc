# Scan shift of the 256-record derivative: both clocks at 100 MHz, scan_en and test_mode high
set clk_period 10000
set hclk_period 10000
set test_level 1
source [file join [file dirname [info script]] tseq_top_common.sdc]

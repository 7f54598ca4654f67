# Two-tile mode (tiles 0 and 1 fed, 8.8 GS/s)
# MODE.TWOTILE only removes paths: the unfed tiles and composers stop, and the level-2 and level-3
# composers select the identity map. We time it exactly as the functional mode, which covers every
# path that this mode uses, and hold no register of the mode by case analysis.
set clk_period 909
set hclk_period 2500
set test_level 0
source [file join [file dirname [info script]] tseq_top_common.sdc]

# Late change 3 on release 1.3's routed top: the base's settings, sourced first, with the ECO's
# folders in their place. Its start is late change 2's spliced layout.

source flow/spares/top.tcl
set base build/tseq_top_eco2
set build build/tseq_top_eco3

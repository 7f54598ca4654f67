# Top of release 2.1: the derivative's settings, sourced first, with these in their place. The
# outline, pins, banks, bumps and the clock trunk are release 2.0's. Each setting that differs
# names its reason from the power breakdown of release 2.0's layouts (runs/power_breakdown_2.0.rst).

source flow/q256/top.tcl
set build build/tseq_top_lp

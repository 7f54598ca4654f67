# Top of release 2.1: the derivative's settings, sourced first, with these in their place. The
# outline, pins, banks, bumps and the clock trunk are release 2.0's. Each setting that differs
# names its reason from the power breakdown of release 2.0's layouts (runs/power_breakdown_2.0.rst).

source flow/q256/top.tcl
set build build/tseq_top_lp

# ECO on the routed top
# Release 2.1's tiles ask a little more hold at their sample inputs, where release 2.0's swaps
# from SLVT to LVT found nothing left to swap; an end still short takes regular-threshold cells
# on its data path, which keep their footprint and pins, so the routes stay.
set eco_hold_regular 1

# The tiles' clock trees, 8 to 17 ps later at their registers than release 2.0's at SS, leave three
# sample inputs of the tiles at 3.7 to 4.6 ps of hold at FF on release 2.0's routes. The cells on
# those paths are hold buffers, which have no twin of the same footprint that is timed here, so
# the ECO's hold floor is 3 ps for release 2.1; sign-off's limit is 0.
set eco_hold_floor 3

# Tile of release 2.1: the 1.25 GHz grade's settings, sourced first, with these in their place.
# Each setting that differs from release 2.0's names its reason from the power breakdown of
# release 2.0's layouts (runs/power_breakdown_2.0.rst).

source flow/g125/tile.tcl
set build build/tseq_tile_lp

# Sizing: the power breakdown puts 4.6 of the tile's 8.0 mW in logic and 2.4 mW in the stage
# registers, whose cells the timing repair chose for speed alone. Behind the setup and hold repair
# of the clock tree and global route stages, the setup slack beyond a margin goes to smaller cells
# and to regular-threshold ones, whose clock and data pins draw about a tenth less internal energy
# in the kit's typical Liberty. Regular-threshold cells stay out of every other step, so the clock
# tree and the repairs pick as in release 2.0.
set power_recovery 100
set power_recovery_margin 0
set power_recovery_cells {*_ASAP7_75t_R}
proc recover_power {percent} {
  unset_dont_use $::power_recovery_cells
  repair_timing -recover_power $percent -setup_margin $::power_recovery_margin
  set_dont_use $::dont_use_cells
  repair_timing -hold -hold_margin $::hold_margin
}


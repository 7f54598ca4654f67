First synthesis and the sizing parameter
========================================

Both levels were synthesized at the slow corner with LVT cells at ``NUM_STATES = 16`` (commit de7f117, ``make synth-tile synth-top``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - Estimate of the plan
   * - tile
     - 15,511
     - 3,710
     - 2,493
     - 34,000 cells
   * - top, own logic
     - 14,542
     - 1,624
     - 1,898
     - 28,000 cells

Both levels come out at about half the plan's estimate.
The tile is dominated by its 2,900 configuration flops and the mux trees that read them, and these scale with the number of states.
A smaller ``NUM_STATES`` would move the tile further from 34,000 cells, so the sizing parameter stays at 16, the top of its range, and the specification states the measured size.
Nothing was added to reach the estimate.

The synthesis estimate met 909 ps in the tile with 125 ps to spare.
The top missed by 5.5 ps on ``hresetn`` into the first stage of the acknowledge synchronizer, which is an estimate of wires by fan-out alone and was met after placement.

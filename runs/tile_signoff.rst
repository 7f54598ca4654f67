Tile sign-off
=============

The whole sign-off of the routed tile (commit d8ccbbb, ``make signoff-tile``, 18.5 minutes on 6 threads) ended::

   SIGNOFF FAIL tseq_tile (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, record

Every layout, timing, deck, power and IR check passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack (func, SS)
     - +100.5 ps
     - 0
   * - Hold slack (FF, a scan shift path)
     - +8.5 ps
     - 0
   * - Clock skew, port skew
     - 26.7 ps, 16.2 ps
     - port skew 45.5 ps
   * - Clock slew at TT
     - 23.1 ps
     - 60 ps
   * - Power on test=workload (TT)
     - 6.90 mW
     -
   * - IR drop, VDD and VSS
     - 0.413%, 0.388%
     - 0.8%
   * - Router and DRC violations
     - 0 (16,421 markers of stock rules not counted)
     - 0

The failures lie outside the layout::

   bench     run/test=stream: STATUS.COUNT 128, expected 127 (4692.8 ns); run/test=rearm: no trigger after re-arm (2344.3 ns)
   gatesim   the same two runs, on the synthesized and the final netlist, from every start
   coverage  error, because test=stream fails
   mutants   error, because test=stream fails with no mutant on
   record    runs/signoff.csv has no row for tseq_tile

An earlier whole run had also failed on the configuration: the top's bench needs the SRAM's model, and the tile reads no ``test_mode``.
The tile's layout configuration now names the model and lists ``test_mode`` as an unread input with its reason.

What was not checked: the DRC deck ran on 36 of the 64 windows of 10 um, its own sampling, and flat timing across the top was not run.

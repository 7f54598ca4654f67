Top sign-off
============

The first whole sign-off of the routed top (24.0 minutes on 8 threads, 5.3 GB) ended::

   SIGNOFF FAIL tseq_top (not signed off): 23 passed; failed: structure, crossings, ir, clocks, electrical, levels, record

The failures and their fixes, one each:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause and fix
   * - structure
     - ``htrans[0]`` unread; ``scan_out[0]`` to ``[15]`` with drivers that can fight
     - Transfers start on ``htrans[1]`` alone, so ``htrans[0]`` is listed as an unread input with that reason. The stitch had left each tile's scan output net under the port's name, which the written netlist joined again; the net is now renamed.
   * - crossings
     - ``rst_n reaches u_tile_gate_0.u_icg.ENA, which is no flip-flop`` and 228 more
     - Synthesis, and then placement repair, had folded the reset synchronizer's test bypass into complex gates that case analysis on ``test_mode`` can't cut. The bypass is now an AND2 and an OR2 instance of its own, and the synchronizers are not resized.
   * - ir
     - VDD 1.68%, VSS 2.58% (limit 1.6%)
     - The worst drops lay in the channel bands at the tiles' clock pins, whose rails reach a strap only at the band's ends and which repair and clock buffers had filled. The bands now take only the tile clock gates and their delay buffers. The SRAM's M5 straps were widened from 0.12 to 0.216 um, after its supply had dropped 1.62%.
   * - clocks
     - clock slew 101.3 ps at TT (limit 60) on ``u_regs`` registers
     - The SRAM's clock pins (50 fF) sat on a register leaf. They now take a buffer of their own.
   * - electrical
     - slew 0.59 ns on the tiles' ``test_mode`` pins (limit 0.32)
     - Repair leaves a net under case analysis alone. ``test_mode`` is freed for the slew repair at placement only, and its repeaters are kept.
   * - levels, record
     - no whole run of the tile judged this GDS; no row in ``runs/signoff.csv``
     - The tile's run failed only on its own record item. Both levels were then run with ``--record``.

The last run before the recorded ones (22.8 minutes) ended::

   SIGNOFF FAIL tseq_top (not signed off): 28 passed; failed: levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Last run
     - Limit
   * - Setup slack (func and twotile, SS)
     - +65.7 ps
     - +39.7 ps
     - 0
   * - Hold slack (FF)
     - +9.1 ps
     - +8.6 ps
     - 0
   * - Clock skew, port skew
     - 20.4 ps, 11.3 ps
     - 18.1 ps, 7.0 ps
     - port skew 45.5 ps
   * - IR drop
     - 2.58%
     - 1.09%
     - 1.6%
   * - Power (TT, test=workload, tiles at their own run's power)
     - 17.4 mW
     - 71.0 mW
     -

The first run counted the tiles' power only as their Liberty gave it, which is nothing, so its figure leaves the tiles out.
The last run takes each tile copy at its own run's power (6.77 mW).

What was not checked: the DRC deck ran on 123 of the die's 612 windows, its own sampling.

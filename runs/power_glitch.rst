Power with glitches
===================

The power ratios come from zero-delay runs of the bench on the final netlists, so the glitches of the tile copies' select trees are not in them.
We ran the full-load, idle and two-tile runs again with the cell and wire delays of the final layouts at TT, and took the power from their activity with the same power session.
With delays, full-load power rises by 7.7% and two-tile power by 7.1%, while idle power does not change.
Both ratios therefore fall a little, to 11.8% for idle and 29.0% for two-tile, against the specification's 15% and 35%.

The figures below are from ``scripts/power_glitch.py``, run from commit 1a8eac3 with the files of this record added, on the final databases built at that commit (``build/tseq_tile/final.odb`` and ``build/tseq_top/final.odb``, exported to netlists and parasitics by ``scripts/export_views.tcl``).
A first run on the top's previous layout gave the same changes to within 0.1 point, and so did a run whose delay file had values for the arcs that the constants turn off.

Method
------

``scripts/write_sdf.tcl`` reads the same views as the power session.
The top is linked with its eight tile copies under the functional constraints, and each copy takes the tile's parasitics.
The constraints' derates are taken off, since a typical run has no variation, and the delays of every cell and wire are written at TT.
Arcs that the functional mode's constants turn off (scan enable, test mode and tie cells) are written as 0, because they cannot switch in these runs.
The layout tool writes the copies' cells as flat names with an escaped divider (``u_tile_3\/_15398_``), which the simulator cannot resolve.
``scripts/power_glitch.py`` makes that divider a real one before the run.

The bench drives its inputs 0.1 ns after the clock edge at the port.
With delays, the clock reaches the registers 266 ps after that edge on average, so new samples reached the tiles' input registers around those registers' own clock edge.
Without any correction the full-load run failed at 1863.45 ns on ``xtr_state``, with 5,846 timing-check violations on 312 registers, nearly all of them in the tiles' ``u_sample_input`` registers (a run by hand with the same command line and a delay file without the shift).
The port budgets in the constraints count from the mean clock arrival at the registers, so we take the bench's inputs to be timed the same way.
The delay session finds the clock that times each input and its mean arrival at that clock's rising-edge registers (266.2 ps for ``clk`` over 31,219 registers, 64.6 ps for ``hclk`` over 86), and the script adds that arrival to the wire delay from each of the 1,103 timed inputs.
``clk``, ``hclk``, ``rst_n``, ``scan_en``, ``test_mode`` and the unread ``htrans[0]`` are left as they are.
The outputs keep their own delays, and the bench samples them on the falling edge, which they reach in time at TT (every run passed).

The kit's cell models set a precision of 10 ps, which the netlists and the bench take on after them.
At that precision most cell and wire delays would be rounded, and the bench's clock runs at 0.91 ns (0.45 ns high and 0.46 ns low) in place of 0.909 ns.
Both the annotated runs and the zero-delay runs that they are compared with here therefore run every module at 1 ps.
This moves the zero-delay figures slightly away from the power check's.

Each run is simulated twice with the same seed, once for the verdict and the power window and once to dump the activity of that window, as the power check does.
The power session (``scripts/power.tcl``) then reads the dump, and the standard-cell power is the total less the SRAM.
A report of every leaf cell splits that power into the tile copies and the top's own cells.

The run is::

   python3 scripts/power_glitch.py --views build/checks/views --models macros/fakeregfile_128x64.sv \
     --sdf-session '$(CHECK_TIMER)' --simulate '$(CHECK_SDF_SIM)' --simulate-zero '$(CHECK_SDF_ZERO_SIM)' \
     --coverage '$(CHECK_SDF_COVERAGE)' --timer '$(CHECK_POWER)'

with the command lines of ``tools/checks.mk``.
It writes ``build/checks/power_glitch/power.txt`` and ``power.json``, and fails if a bench run fails, if a cell or wire of the delay file is not taken, if fewer than 95% of the pins get activity, or if a ratio is over its limit.
With ``--flat-names`` it keeps the escaped names, and then it must fail because the tile copies' cells take no delays.
It was seen to fail so in 39 s, with ``delays workload: not every delay was taken: cells 22185 of 171689, wires 71077 of 687245``.

Results
-------

Standard-cell power at TT in mW, each run over its own window:

.. list-table::
   :header-rows: 1

   * - Run
     - Window (ns)
     - Without delays
     - With delays
     - Change
   * - Full load (``+test=workload``)
     - 1850.7 to 4579.5
     - 68.495
     - 73.746
     - +7.7%
   * - of which the eight tiles
     -
     - 55.288
     - 59.811
     - +8.2%
   * - of which the top's own cells
     -
     - 13.207
     - 13.935
     - +5.5%
   * - Idle (``+test=idle``)
     - 1830.7 to 4210.5, 4212.3 with delays
     - 8.737
     - 8.738
     - 0.0%
   * - Two-tile (``+test=twotile``)
     - 2350.7 to 4625.0
     - 19.973
     - 21.382
     - +7.1%
   * - of which the eight tiles
     -
     - 14.186
     - 15.336
     - +8.1%
   * - of which the top's own cells
     -
     - 5.786
     - 6.045
     - +4.5%

.. list-table::
   :header-rows: 1

   * - Ratio
     - Without delays
     - With delays
     - Limit
   * - Idle to full load
     - 12.8%
     - 11.8%
     - 15%
   * - Two-tile to full load
     - 29.2%
     - 29.0%
     - 35%

The power check's own zero-delay run, at 10 ps and on the top's previous layout, gave 68.37 mW at full load with ratios of 12.7% and 29.2%.
Most of the added power is in the tiles, 4.5 of the 5.3 mW at full load.
We did not split it further inside the tile, so how much of it is the copies' selects is not measured.
Idle is unchanged, which fits the glitching logic being gated while disarmed, but that was not checked module by module.

Annotation
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Cell entries taken
     - 171,689 of 171,689, which are every cell of the top and of the eight copies but the 65 tie cells (they have no arcs), the SRAM at its pins, and the top's wires
   * - Cell arcs written and taken, conditional ones included
     - 7,723,945 of 7,723,945, of which 1,790 are written as 0 (arcs that the constants turn off)
   * - Wires with delays
     - 687,245 of 687,245
   * - Timing checks taken
     - 1,331,445 of 1,331,445
   * - Inputs with the clock arrival added
     - 1,103 of 1,109
   * - Timing-check violations, full load
     - 19, all on the first register of ``u_regs.u_request_sync``

The violations are setup violations on the first stage of the synchronizer that brings the bus side's request into the core clock domain, where they are expected.
Timing checks only report in these runs, so no violation turns a register unknown.

What was left out:

* The delay writer leaves out 42 arcs that start at an output pin (the full adders' carry-to-sum arcs, such as ``_4791_/CON`` to ``_4791_/SN``), because a simulation model cannot take a path from an output.
  The sum outputs still get their delays from the adders' inputs.
* The simulator could not place 31,297 of the registers' negative setup and hold limits exactly.
  The register models capture through delayed copies of their data and clock that these limits set, so such a register may take a transition close to its edge differently from the layout.
  Every run passed against the model, and the only violations reported were at the synchronizer.

Run times
---------

On three threads, one for each simulation or power session, the whole run took about 31 minutes.
Of that, the delay session took 18 s and the rewrite of its 1.1 GB file 58 s.
The simulations with delays took about 2 GB each and the full-load power session 7.5 GB.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench with delays (s)
     - Dump with delays (s)
     - Power session (s)
     - Dump size
     - Without delays: bench, dump, power (s)
   * - Full load
     - 363
     - 604
     - 785
     - 6.2 GB
     - 2, 178, 362 (2.9 GB)
   * - Idle
     - 11
     - 38
     - 63
     - 0.5 GB
     - 1, 12, 51 (0.3 GB)
   * - Two-tile
     - 90
     - 148
     - 206
     - 1.3 GB
     - 2, 42, 94 (0.7 GB)

The inputs' shift first went into a delay file of its own, as a port delay.
The simulator then needed 21 GB for each run in place of 2, and three runs at once exceeded the machine's memory, so the shift is now added to the wires.

Limits of these figures
-----------------------

* Delays are at TT only, the corner of the specification's ratios, and SS and FF were not run.
  Each run has one seed and one window.
* The simulator filters a pulse narrower than the delay of the cell that it passes through (seen in a test of one inverter), and the power session counts every transition in the dump as a full swing.
  Glitches are therefore not counted exactly in either direction.
* With delays the bench's record handshake falls differently, so the full-load run wrote 2,373 records against 2,402 without delays, and the two-tile run 2,402 against 2,415.
  Both passed against the model, and the windows are the same, but the activity is not that of exactly the same cycles.
  We did not trace the difference further.
* The power check itself still simulates at 10 ps with a 0.91 ns clock, as described above.
  Its figures were not changed here.
* ``scripts/power_glitch.py`` is not run by any make target or in CI.

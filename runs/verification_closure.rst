Verification closure of release 1.3
===================================

Release 1.3 signed off, but its bench left cases open (design review rows 36 to 40).
The closure adds a bench part for each, checked against the model, and makes every run reach its own counts on every seed.
It found one fault of the design, the mode of the group at a ``MODE`` write's edge, which late change 3 corrects (``eco3_capture_mode.rst``).
The bench, the model and the SRAM model changed; the RTL of every release did not.
The figures come from the development build on this machine at commit 5cb5534, in the simulator unless a line says Verilator, which is what the sign-off runs.

Where each part stands
----------------------

A part that holds for every release is in ``tb/`` and the model, and runs on releases 1.0 to 1.3's RTL as well as 1.4's.
One that needs the BIST failure log or ``TRIG_HOLD`` is in ``eco/bench_closure.patch``, which make applies after late change 2's patch.
``mode_edge`` fails on releases 1.0 to 1.3, so it goes with late change 3's patch.
The late change patches were written again on the new base; the patched RTL of every level is byte for byte what it was, so no netlist or layout changed.

.. list-table::
   :header-rows: 1

   * - Part
     - Run of the shipped top
     - Stands in
     - Case
   * - ``queue_pressure``
     - ``stream+queue_pressure``
     - ``tb/tseq_tb_queue.svh``
     - record writes meeting removals at a full queue, by the stream and by ``REC_HI`` reads, at each offset from 0 to 12 edges before a pending write
   * - ``reset_traffic``
     - ``core_reset+release_window+reset_traffic+hold_reset+hold_reset_traffic``
     - ``tb/tseq_tb_resets.svh``
     - valid, partial and edge-carrying groups at edges 5 to 10 across the core reset's release, in func mode and with ``MODE`` = 1 before the reset
   * - ``cut_write``
     - ``bus_reset+cut_write+hold_bus_reset+hold_cut_write``
     - ``tb/tseq_tb_resets.svh``
     - core-register writes and reads that ``hresetn`` cuts, at the two edges around the rule
   * - ``enable_edge``
     - ``ahb+enable_edge+hold_write+hold_edge+read_hold``
     - ``tb/tseq_tb_writes.svh``
     - ``ENABLE`` set and cleared with ``xtr_arm`` high and groups arriving, the model tried at each edge of the store window
   * - ``release_window``, ``trigger_matrix``, ``pattern_values``, ``read_hold``
     - the core reset, tables and AHB-Lite runs
     - ``tb/tseq_tb_mutants.svh``
     - accesses around the core's release, every entry state and target, pattern values, ``hrdata`` between responses (for surviving mutants)
   * - ``hold_reset_traffic``, ``hold_cut_write``
     - as above
     - ``tb/tseq_tb_resets_late.svh`` (patch)
     - a held trigger and ``MODE`` = 1 into the core reset; ``CTRL`` 0x3 to 0x1 and 0x2 under a held trigger, cut by ``hresetn``
   * - ``bist_core_reset``, ``bist_bus_reset``, ``bist_busy_start``
     - ``bist+bist_fail+bist_log+bist_core_reset+bist_bus_reset+bist_busy_start``
     - ``tb/tseq_tb_resets_late.svh`` (patch)
     - a core reset and a bus reset in the middle of the BIST, a BIST start while ``BUSY`` and the log afterwards
   * - ``hold_edge``, ``hold_rearm``
     - the AHB-Lite and re-arm runs
     - ``tb/tseq_tb_writes_late.svh`` (patch)
     - ``TRIG_HOLD`` set and cleared under a held trigger at each store edge; ``STATUS.TRIGGERED`` and a new arm's trigger under a level after a fast re-arm
   * - ``mode_edge``
     - ``twotile+hold_twotile+mode_edge``
     - ``tb/tseq_tb_mode.svh`` (late change 3's patch)
     - ``MODE`` written both ways with valid and partial groups arriving, in eight ``hclk`` phases

The tile's bench, on release 1.2's sources, chains the every-release parts onto the same runs.

The model
---------

The model now applies each record write at the RTL's write edge (group ``t`` at edge ``t+11``), and a removal at edge ``n`` makes room from edge ``n+1``.
With the old model, which wrote at capture, ``queue_pressure`` fails on the design from the stream's offset 1 on, and the self-test's queue case fails 12 checks.
``make model-selftest`` runs the model's hand-worked cases (62 checks, ``tests/cases/model_edges.txt``) and, on the shipped sources, those of ``TRIG_HOLD``, both trigger equations and the fast re-arm (29 checks, ``tests/cases/model_hold.txt``), and a copy of each with one wrong expected value, each of which must fail at that line alone.
It runs in CI.

What the specification now states
---------------------------------

The interface gives each outcome cycle by cycle: "Full queue", "Re-arm after a trigger", "Fast re-arm under a held trigger", "Mode change with groups arriving", "Store edge of a register write", "Traffic across the release", "Core reset during the memory BIST", "Accesses around the core's release", "Accesses cut by hresetn" and "BIST starts that are refused or cut".
Two of the plan's statements could not be tested as written, and the interface gives what can be seen instead:

* The core reset clears ``ENABLE``, so no group near edge 8 is live, and the first record's ``TIMESTAMP`` is its capture edge minus 8 (115 for the group at edge 123 in ``reset_traffic``), not 0.
* The group at edge 8 is never live either, so its sample 0 compared with zero is seen through the first live group, which sees zero before its sample 0 when no valid group was taken since the release, and sample 31 of the group at edge 8 when that group was valid.

Seed sweep
----------

Before the closure three runs failed their own counts on some seeds, on release 1.2's sources as well: ``workload`` on seeds 16 and 27 (5 triggers against at least 10) and ``twotile`` on seed 7 (2 against at least 5).
The runs now plant trigger pairs (markers A and B in adjacent samples, which the workload tables take to the trigger state from any state), record steps and drops at known groups, at least 15 groups apart, so that a planted pair is lost only to an earlier trigger and each trigger hides at most one.
No count or threshold was lowered.

.. list-table::
   :header-rows: 1

   * - Run, count
     - Release 1.3's bench, minimum over 32 seeds
     - Release 1.4's bench
   * - ``workload``, triggers (at least 10)
     - 5 (seed 16), 30 of 32 passed
     - 33 (seed 10), 30 pairs planted
   * - ``twotile``, triggers (at least 5)
     - 2 (seed 7), 31 of 32 passed
     - 35 (seed 6), 33 pairs planted
   * - ``hold_release``, load triggers (at least 10)
     - 13 (seed 15)
     - 33 (seed 12)
   * - ``hold_twotile``, load triggers (at least 5)
     - 20 (seed 14)
     - 29 (seed 8)
   * - ``valid``, drops (more than 100)
     - 280 (seed 10)
     - 420 (seed 20)
   * - ``stream``, queue at the switch (more than 0)
     - 14 (seed 26)
     - 23 (seed 20)
   * - ``bus_reset``, records for the cut read (at least 3)
     - 10 (seed 8)
     - 13 (seed 9)

``make bench-seeds`` ran the twelve runs of ``designs/tseq_top_eco3.json`` on seeds 1 to 32: 384 of 384 passed, with the minimum of every count in ``bench_seeds_1.4.txt``.
The same stimulus passed all 32 seeds on release 1.2's and release 1.0's sources, and seeds 1, 2, 3, 4, 7, 16 and 27 in Verilator.
The sign-off keeps seed 1.

Bench time
----------

The sign-off's bench build of release 1.4 (Verilator at ``-O1``), each run timed alone on seed 1 on the loaded machine: the shipped top's twelve runs take 16.1 s together, against 8.4 s for release 1.3's bench on the same build options, and the tile's twelve take 10.9 s, within the 40 s that the sign-off allows.
The longest run is ``valid+saturation`` (6.6 s at the top).
In the simulator the top's twelve runs take under 2 s each.

Surviving mutants
-----------------

MUTANTS

Not checked, and weaknesses
---------------------------

* ``release_window`` depends on the ``clk`` and ``hclk`` phase at its start: chained after ``reset_traffic`` it failed on one case that its own decision rule should have set aside, so it runs before ``reset_traffic``.
* The cut-write parts check whether a cut write takes effect, not the edge at which it is stored, and transfers back to back are cut only at the first and fourth data-phase cycles, whose outcome is fixed.
  A ``REC_HI`` read cut within two ``clk`` cycles of a record written into an empty queue is not tested.
* ``queue_pressure`` predicts a ``REC_HI`` removal's edge from the bench's clocks, and that prediction is confirmed only for offsets of one edge and more.
  The older runs' ``REC_HI`` reads still remove from the model after the read ends, which matters only near a full queue, which they avoid.
* ``enable_edge``'s candidate checker repeats the main monitor's expected-output logic, so a change of one needs the same change of the other.
  The store window was run at 800 ps only; its 909 ps row and the back-to-back rule are derived from the RTL.
* In the 1-to-0 direction ``mode_edge`` sees the old RTL only through the store window, since the write-edge group's last sample is never used there.
* The planted triggers make ``workload`` see about half as many triggers again (48 against 32 on seed 1); its power window and figures are unchanged, and the recorded power was compared by the sign-off's record check.
* The two simulators draw ``hold_release``'s random load differently (46 and 45 triggers on release 1.3's bench), since two processes take numbers from one generator at the same time step; its count holds in both from the planted pairs.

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

Every survivor of the sign-off's draw at ``tseq_top_eco2`` and ``tseq_tile_g125``, and of two further draws of each level (``--seed 2`` and ``--seed 3``, each run with ``signoff run ... --only mutants`` in its own folder under ``/var/cache/tseq-mutants`` on release 1.3's bench), is listed below with its answer.
A survivor was shown caught by building the sign-off's own mutant bench (its command and ``mutated.v``) with release 1.4's bench and model, switching the mutant on, and seeing the run fail with the new part and pass without it and without the mutant.
Those demonstration builds were unoptimised Verilator builds, since an optimised build of this bench took over two hours on the loaded machine.
The sign-off's own draw at release 1.4 is the release run's.

Survivors that no run can reach stand on a written reason.
Each was backed by a probe, not by a formal proof: every top output (``xtr_*``, ``rec_valid``, ``rec_data``, ``hrdata``, ``hreadyout``, ``hresp``) was hashed at every clock edge, and with the mutant on it matched the unmutated bench in all nine runs tried (every run but ``stream``, ``bist`` and ``valid+saturation``), while the mutant was seen to act inside.
No formal proof was made, so the redundant ones stay open as such.

Reasons:

* (I) Tile valid chain and stage gates. The top takes a tile's ``map_out`` only into the level-1 composer, at the edge after a live group loaded it. With ``scan_en`` low, a live group captured at edge ``t`` has its tile clock on at edges ``t`` to ``t+5``, after the tile's reset, so every valid of the chain carries its 1. A mutant that only adds loads (a valid stuck at 1, a lost reset, reset value 1, ``SE`` stuck at 1) never replaces that group's data before the next stage takes it.
* (II) The top's tile-gate enable. These open the tile clocks at more edges after the core's release, and (I) still holds. The inverted ``!core_rst_n`` also stops the tile clocks during the core reset, so a tile misses its reset (extra loads only), and a configuration word cut by the reset is stored at ``clk`` edge 8, before any access is served or any arm taken.
* (III) Configuration store timing. A write valid stuck at 1 or inverted, in one gate or all, or an inverted clock pin on one word's gate, stores ``write_data`` of the last broadcast to that word, only at another edge: one edge early, half a cycle early, or at the next running tile edge, which comes before stage 2 of any live group. Broadcasts are at least four core cycles apart, and the configuration cannot be read back.
* (IV) Request capture. The captured address differs only from the second ``hclk`` edge after the bus returns to idle, while the core stops using it within two ``clk`` periods (1.6 ns) after the request falls, against 2.5 ns of ``hclk``.
* (V) SRAM read enable. The extra reads are never used: the read data is taken only with ``read_pending`` set, or by the BIST's own compare after its own read.
* (tool) Verilator drops an inverted top bit of a signed part-select index (``v[$signed({1'b1,a}) +: 5]`` reads as ``v[a +: 5]``), where the simulator gives unknown values; the existing ``tables`` run catches that mutant in the simulator.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - No.
     - Module, line
     - Change
     - Answer
   * - top, default
     - 21
     - ``tseq_clock_gate.sv:9`` (tile 5, pattern 4 mask)
     - clock inverted at the gate
     - (III)
   * - top, default
     - 26
     - ``tseq_ahb.sv:67``
     - ``core_released_sync`` stuck at 1; the only access in that window ended where the other synchronizer refuses it anyway
     - ``release_window`` catches it
   * - top, default
     - 92 (control)
     - ``tseq_top.sv:263``
     - ``!core_rst_n`` inverted in ``tile_enable``
     - (II)
   * - top, default
     - 94 (control)
     - ``tseq_ahb.sv:139``
     - ``transfer`` stuck at 1 in the address capture
     - (IV)
   * - tile, default
     - 29
     - ``tseq_transition_table.sv:79``
     - ``sample_map_valid`` loses its reset (it changes only at the first edge of the tile reset, so ``reset_traffic`` cannot catch it)
     - (I)
   * - tile, default
     - 90 (control)
     - ``tseq_tile_input.sv:66``
     - ``write_valid`` inverted
     - (III)
   * - top, seed 2
     - 0, 25, 90 (control)
     - ``tseq_top.sv:259, 263``
     - ``!core_rst_n`` stuck at 1, ``live_stage[4]`` stuck at 1 in ``tile_busy``, ``tile_busy`` stuck at 1
     - (II)
   * - top, seed 2
     - 1
     - ``tseq_compose_stage.sv:36`` (composer 1_1)
     - ``composed_map[71]`` inverted; no seed-1 trigger entered that column in state 8
     - ``trigger_matrix`` catches it (position 13, expected 9)
   * - top, seed 2
     - 4
     - ``tseq_record_ram.sv:33``
     - the queue's read enable stuck at 1
     - (V)
   * - top, seed 2
     - 20, 93 (control)
     - ``tseq_pattern_match.sv:59``, ``tseq_tile_input.sv:45`` (tile 6)
     - ``match_valid`` loses its reset, ``sample_valid`` stuck at 1
     - (I)
   * - top, seed 2
     - 99 (control)
     - ``tseq_ahb.sv:67``
     - as default 26
     - ``release_window`` catches it
   * - top, seed 3
     - 3, 17
     - ``tseq_tile_input.sv:47`` (tile 7), ``tseq_pattern_match.sv:57`` (tile 5)
     - ``sample_valid`` loses its reset, ``match_valid`` stuck at 1
     - (I)
   * - top, seed 3
     - 13
     - ``tseq_ahb.sv:150``
     - the ``hrdata`` load condition inverted; the bench read ``hrdata`` only where it was already loaded
     - ``read_hold`` catches it
   * - top, seed 3
     - 30
     - ``tseq_compose.sv:28`` (tile 3)
     - a constant bit of a select offset inverted
     - (tool)
   * - top, seed 3
     - 92 (control)
     - ``tseq_tile_config.sv:30`` (tile 2, code row 31)
     - ``write_valid`` stuck at 1
     - (III)
   * - tile, seed 2
     - 7, 9, 97, 100, 104 (control 97, 100, 104)
     - ``tseq_tile_input.sv:66``, ``tseq_clock_gate.sv:9``, ``tseq_tile_config.sv:40, 56``
     - ``write_valid`` stuck at 1 or inverted, a pattern word's gate clock inverted
     - (III)
   * - tile, seed 2
     - 8, 16, 91, 98, 99, 103 (control 91, 98, 99, 103)
     - ``tseq_tile_compose.sv:48, 50``, ``tseq_clock_gate.sv:9``, ``tseq_transition_table.sv:77, 79``, ``tseq_tile_input.sv:45``
     - valids stuck at 1 or reset to 1, a stage gate's ``SE`` stuck at 1
     - (I)
   * - tile, seed 2
     - 28
     - ``tseq_tile_config.sv:66``
     - pattern 2 ``VALUE[25]`` stuck at 0; ``tables`` kept VALUE at one random word
     - ``pattern_values`` catches it
   * - tile, seed 2
     - 29
     - ``tseq_transition_table.sv:61``
     - the hit of entry 11 to state 15 lost at sample 2
     - ``trigger_matrix`` catches it
   * - tile, seed 3
     - 3, 29
     - ``tseq_tile_input.sv:66``, ``tseq_tile_config.sv:40``
     - ``write_valid`` stuck at 1 or inverted
     - (III)
   * - tile, seed 3
     - 4
     - ``tseq_tile_compose.sv:44``
     - ``pair_map[149]`` stuck at 0; no seed-1 trigger at a tile's sample 3 from entry 8
     - ``trigger_matrix`` catches it (position 18, expected 19)
   * - tile, seed 3
     - 94, 105 (control)
     - ``tseq_tile_input.sv:47``, ``tseq_code_table.sv:56``
     - ``sample_valid`` loses its reset, ``event_valid`` reset to 1
     - (I)

Caught fractions, with the bars of 85% over all modules and 70% in control logic.
The first columns are the draws on release 1.3's bench. The further draws were run again on release 1.4's bench at commit 5cb5534 (``signoff run ... --only mutants --seed N``, folders under ``/var/cache/tseq-mutants14``), at the shipped top ``tseq_top_eco3``, whose draw differs from ``tseq_top_eco2``'s only where late change 3's lines move it.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Release 1.3's bench: all, control
     - Verdict
     - Release 1.4's bench: all, control
     - Verdict
   * - top, default
     - 28 of 30, 18 of 20
     - pass
     - 29 of 30, 18 of 20 (``tseq_top_eco3``, the sign-off bench run of 5cb5534)
     - pass
   * - tile, default
     - 29 of 30, 19 of 20
     - pass
     - 29 of 30, 19 of 20 (the sign-off bench run of 5cb5534)
     - pass
   * - top, seed 2
     - 25 of 30, 17 of 20
     - fail
     - 26 of 30, 18 of 20
     - pass
   * - top, seed 3
     - 26 of 30, 19 of 20
     - pass
     - 27 of 30, 20 of 20
     - pass
   * - tile, seed 2
     - 24 of 30, 13 of 20
     - fail
     - 26 of 30, 13 of 20
     - fail, control under its bar
   * - tile, seed 3
     - 27 of 30, 18 of 20
     - pass
     - 28 of 30, 18 of 20
     - pass

The survivors of the runs on release 1.4's bench are those of the table above that it does not mark as caught, and each has its reason.

The tile's draws land many mutants in its valid chain and configuration timing.
They break the tile's own contract (an invalid group leaves ``map_out`` as it was; a word is stored at edge ``c+1``), but the top's bench cannot see them at the top's ports, and the sign-off's proof step cannot set them aside, because the tile's own ``map_out`` does change.
Catching them needs a bench that drives the tile's own ports, which an extra bench could do but which would not count at a release; it was not written, so the tile's seed-2 draw stays under the control bar on release 1.4's bench, and that stands open.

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

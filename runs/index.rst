Runs
====

One row per run that decided something. Slack is in ps at the slow corner (SS) unless a column says otherwise, with 5% OCV and the specification's uncertainty.
Placement rows use ideal clocks, so their hold figures are before any repair.
Area is standard-cell area without macros, fill or taps.
The pictures ``tseq_tile.png`` and ``tseq_top.png`` are drawn from the routed layouts by ``make picture-tile picture-top`` (``flow/tile/picture.tcl``, ``flow/top/picture.tcl``).
``signoff.csv`` holds the main figures of the last whole sign-off of each level, written by the sign-off command's ``--record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - `First synthesis <first_synthesis.rst>`_
     - de7f117
     - tile, top
     - synthesis
     - +125 (tile), -5.5 (top)
     - 0, -9.6
     -
     -
     -
     - 2,493 (tile), 1,898 (top's own)
   * - `Tile placement <tile_place.rst>`_
     - de7f117
     - tile
     - placement
     - +136.0
     - 0
     - -1.9
     -
     -
     - 2,899
   * - `Top placement <top_place.rst>`_
     - 25a103e
     - top
     - placement
     - +58.7
     - 0
     - -40.5
     - 0 (trial route)
     -
     - 3,125
   * - `Tile routing <tile_route.rst>`_
     - d8ccbbb
     - tile
     - detailed route, GDS
     - +85.8 (flow), +100.5 (sign-off)
     - 0
     - +9.0 (FF, flow), +8.5 (FF, sign-off)
     - 0
     - 0
     - 3,080
   * - `Tile sign-off <tile_signoff.rst>`_
     - d8ccbbb
     - tile
     - whole sign-off
     - +100.5
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 3,057
   * - `Top routing <top_route.rst>`_
     - 4d7fb4b
     - top
     - detailed route, GDS
     - +59.6 (flow)
     - 0
     - +10.3 (FF, flow)
     - 0
     - 0
     - 2,715
   * - `Top sign-off <top_signoff.rst>`_
     - e62f9fe
     - top
     - whole sign-off
     - +39.7
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 2,715
   * - Recorded sign-off, first
     - e62f9fe
     - tile, top
     - whole sign-off with ``--record``
     - +125.3 (tile), +39.7 (top)
     - 0
     - +9.2 (tile), +8.6 (top)
     - 0
     - 0
     - 3,054 (tile), 2,715 (top)
   * - `Top hold trim at the SRAM <top_hold_trim.rst>`_
     - ee3e8a2
     - top
     - sign-off slack group
     - +68.7
     - 0
     - +10.6 (FF)
     - 0
     -
     -
   * - `Recorded sign-off <recorded_signoff.rst>`_
     - 4b0472c
     - tile, top
     - whole sign-off with ``--record``
     - +125.3 (tile), +68.7 (top)
     - 0
     - +9.2 (tile), +10.6 (top)
     - 0
     - 0
     - 3,054 (tile), 2,723 (top)
   * - `Release 1.0 <release.rst>`_
     - 64bae86
     - tile, top
     - ``make signoff RELEASE=1`` from a clean clone
     - +125.3 (tile), +68.7 (top)
     - 0
     - +9.2 (tile), +10.6 (top)
     - 0
     - 0
     - 3,054 (tile), 2,723 (top)
   * - `ECO 1, the BIST failure log <eco1_bist_log.rst>`_
     - 8f53ed8
     - top (``tseq_top_eco1``)
     - whole sign-off with ``--record``
     - +62.9
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 2,796 (top)
   * - `Release 1.1 <release.rst>`_
     - 1cf0167
     - tile, top (``tseq_top_eco1``)
     - ``make signoff RELEASE=1`` from a clean clone
     - +125.3 (tile), +62.9 (top)
     - 0
     - +9.2 (tile), +10.0 (top)
     - 0
     - 0
     - 3,054 (tile), 2,796 (top)
   * - `Speed grade 2 <grade_1g25.rst>`_
     - 15bbbe1
     - tile, top at 800 ps (``tseq_tile_g125``, ``tseq_top_g125``)
     - whole sign-off with ``--record``
     - +39.3 (tile), +14.1 (top)
     - 0
     - +6.5 (tile), +8.2 (top)
     - 0
     - 0
     - 3,005 (tile), 2,808 (top)
   * - `Release 1.2 <release.rst>`_
     - 463f943
     - tile, top at 800 ps (``tseq_tile_g125``, ``tseq_top_g125``)
     - ``make signoff RELEASE=1`` from a clean clone
     - +39.3 (tile), +14.1 (top)
     - 0
     - +6.5 (tile), +8.2 (top)
     - 0
     - 0
     - 3,005 (tile), 2,808 (top)

   * - `Base with spare cells <eco2_trig_hold.rst>`_
     - 6b6ad88
     - top with spares (``tseq_top_spares``)
     - whole sign-off with ``--record``
     - +16.1
     - 0
     - +8.6
     - 0
     - 0
     - 2,838
   * - `Trial connection <eco2_trig_hold.rst>`_
     - b70e221
     - base, two nets rerouted
     - frozen check with M1, M8 and M9 held
     - \-
     - \-
     - \-
     - \-
     - 0
     - 2,838
   * - `Late change 2 <eco2_trig_hold.rst>`_
     - 7b8ab61
     - top by metal alone (``tseq_top_eco2``)
     - whole sign-off with ``--record``
     - +17.9
     - 0
     - +7.8
     - 0
     - 0
     - 2,838
   * - `Release 1.3 <release.rst>`_
     - 3987f1f
     - tile, base and ECO's top (``tseq_tile_g125``, ``tseq_top_spares``, ``tseq_top_eco2``)
     - ``make signoff RELEASE=1`` from a clean clone
     - +39.3 (tile), +16.1 (base), +17.9 (ECO)
     - 0
     - +6.5 (tile), +8.6 (base), +7.8 (ECO)
     - 0
     - 0
     - 3,005 (tile), 2,838 (base and ECO)
   * - `Release 2.1 tile, levers taken <power_levers_2.1.rst>`_
     - bd51b06
     - tile (``tseq_tile_lp``), trial k
     - routed, flow's own timing
     - +6.73
     - 0
     - +7.01 (FF)
     - 0
     - 0
     - 3,101 (sign-off)
   * - `Release 2.1 top, ECO on release 2.0's routes <power_levers_2.1.rst>`_
     - 8552924
     - top (``tseq_top_lp``)
     - ECO and final, flow's own timing
     - +10.26
     - 0
     - +3.55 (FF)
     - 0
     - 0
     - release 2.0's
   * - `Release 2.1 tile sign-off <release.rst>`_
     - a138ba2
     - tile (``tseq_tile_lp``)
     - whole sign-off with ``--record``, SIGNOFF OPEN (power goal)
     - +33.2
     - 0
     - +5.8
     - 0
     - 0
     - 3,101

Other records of the layouts of commit 4b0472c:

* ``worst_paths.rst``, the worst path of each level, mode and corner from the recorded sign-off's own reports (``make worst-paths``), and ``worst_paths_notes.rst`` on the causes, read at e62f9fe.
* ``power.rst``, the three workloads' power split into the top's own cells, the tiles and the SRAM (``make checks``, then ``make run-pictures``).
* ``power_glitch.rst``, power with the layouts' delays at TT (``make check-power-glitch``).
* ``ir_tseq_top.png`` and ``ir_tseq_tile.png``, the recorded sign-off's drop maps of VDD and VSS (``make run-pictures``, ``scripts/ir_map.py``).

Records of the ECO's top, layouts of commit 8f53ed8:

* ``eco1_bist_log.rst``, the ECO and its sign-off, with ``tseq_top_eco1.png``, the top with the ECO's cells marked (``make eco1-picture``).
* ``worst_paths_tseq_top_eco1.rst``, the worst path of each level, mode and corner from the ECO's recorded sign-off (``make worst-paths``, which follows ``SHIPPED_TOP``).

Records of the 1.25 GHz grade, layouts of commit 15bbbe1:

* ``grade_1g25.rst``, the trials, the whole sign-off and the own checks of both levels at 800 ps, with ``tseq_tile_g125.png`` and ``tseq_top_g125.png`` (``make picture-tile-g125 picture-top-g125``).
* ``worst_paths_tseq_top_g125.rst``, the worst path of each level, mode and corner from the grade's recorded sign-off (``make worst-paths``).
* ``power_g125.rst``, the three workloads at 800 ps split into the top's own cells, the tiles and the SRAM, and ``ir_tseq_tile_g125.png`` and ``ir_tseq_top_g125.png``, the drop maps (``make checks``, then ``make run-pictures``).
* ``power_glitch_g125.rst``, power with the layouts' delays at TT on the grade and on release 1.1's top, run on the databases of release 1.2's clean-clone run, and the port wires below the simulation's precision (``make check-power-glitch``).

Records of release 1.3, the base with spare cells and late change 2 on it:

* ``eco2_trig_hold.rst``, the base, the trial connection, the change's three versions and the sign-offs, with ``tseq_top_spares.png`` (the spare clusters) and ``tseq_top_eco2.png`` (the spares taken and the changed wires), drawn by ``make picture-spares eco2-picture``.
* ``worst_paths_tseq_top_eco2.rst``, the worst path of each level, mode and corner from the ECO's recorded sign-off, setup at SS, TT and FF (``make worst-paths``).
* ``power_tseq_top_eco2.rst`` and ``ir_tseq_top_eco2.png``, the three workloads' power on the ECO's top and its drop map (``make checks``, then ``make run-pictures``).

Records of release 1.4, the verification closure of release 1.3 and late change 3:

* ``verification_closure.rst``, the bench parts of the closure with where each stands, the seed sweep, and the surviving mutants of three draws a level with their answers.
* ``eco3_capture_mode.rst``, the fault of the captured group's mode, the choice of mode, the edit's three versions and the sign-off, with ``tseq_top_eco3.png`` (the spares taken and the changed wires, ``make eco3-picture``).
* ``worst_paths_tseq_top_eco3.rst``, the worst path of each level, mode and corner from the ECO's recorded sign-off (``make worst-paths``).
* ``power_glitch_eco2.rst``, power with the layouts' delays at TT on release 1.3's top.
* ``power_glitch_eco3.rst``, power with the layouts' delays at TT on release 1.4's top.

Records of release 2.0, the 256-record derivative ``tseq_top_q256``:

* ``q256_floorplan.rst`` and ``q256_route.rst``, the derivative's floorplan, placement, global and detailed route with their before-and-after figures, and ``tseq_top_q256.png``, the routed top (``make picture-q256``).
* ``q256_verification.rst``, the derivative's bench, its five new parts, the seed sweep (``bench_seeds_q256.txt``), the sign-off's bench, mutants and coverage and the survivors' probe.
* ``worst_paths_tseq_top_q256.rst``, the worst path of each level, mode and corner from the release 2.0 run's sign-off (``make worst-paths``).
* ``power_glitch_q256.rst``, power with the layouts' delays at TT on the derivative's top.
* ``make_signoff_2.0.txt``, the release 2.0 run's record at f8a0d69, and its sign-offs' logs and CI's verdict lines in ``excerpts/``; ``make_signoff_2.0_first.txt`` and the ``_first`` excerpts, the first run at 9eeebf5, which failed on the record check alone (``release.rst``).

Records of release 2.1, the power recovery ``tseq_tile_lp`` and ``tseq_top_lp``:

* ``power_breakdown_2.0.rst``, release 2.0's power by kind and by unit in the sign-off's power check and the own check, the gap between them in the top's own cells, and the levers with their estimates (``make power-breakdown-2.0``).
* ``power_levers_2.1.rst``, the levers built into trial tiles with the sign-off's figure and the flow's timing of each, and what the top took.
* ``tseq_tile_lp.png`` and ``tseq_top_lp.png``, the routed tile and top (``make picture-tile-lp picture-lp``); the top's routes are release 2.0's.
* ``excerpts/tseq_tile_lp_signoff.txt`` and ``excerpts/tseq_top_lp_signoff.txt``, the whole sign-offs with ``--record``, and ``excerpts/ci_*.txt``, CI's verdict lines (``release.rst``, section "Release 2.1").

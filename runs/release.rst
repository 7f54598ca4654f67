Releases
========

Release 2.1 (in progress)
-------------------------

Release 2.1 is the power recovery of release 2.0, the levels ``tseq_tile_lp`` and ``tseq_top_lp`` (``power_breakdown_2.0.rst``, ``power_levers_2.1.rst``).
It has had no clean-checkout release run yet: both levels' full-load power goals are open (``tb/pending``), and the top's whole sign-off had not finished when these records were written.
What has run, each on the development build in the project's folder unless named otherwise:

- The tile's whole sign-off with ``--record`` (``signoff run signoff/tseq_tile_lp.toml --record -j 6``), on the tile of commit bd51b06's flow, started at a138ba2: SIGNOFF OPEN, 26 checks passed, open: goals (``power_mw`` 7.6581 mW, at most 7.17); setup +33.2 ps, hold +5.8 ps, IR check passed, mutants 29 of 30 and 19 of 20 (survivors 29 and 90, as in release 2.0's tile), coverage 100% and 100% (``excerpts/tseq_tile_lp_signoff.txt``). Its rows are in ``signoff.csv``. It took 2 h beside CI and the top's sign-off.
- CI on a clean clone of 927a676 with an empty ``HOME``: exit 0 after 3,192 s beside those runs (``excerpts/ci_927a676.txt``), with the top's draw at 28 of 30 and 18 of 20 (survivors 13, 21, 92 and 94, as in release 2.0's) and coverage 99.6% and 99.6%. ``make probe-mutants-q256`` on that run's mutated netlist of the top passed for all four survivors and for mutant 2, which the bench catches. A first CI at a138ba2 failed only on the slack gate, which read a router report that the reused top did not have (fixed in 22074d8), and a CI at 22074d8 was stopped once its own checks had passed, for the commits that followed.
- On the build of 8552924: ``make check-power`` (FAIL, idle 10.21 mW over release 2.0's 10.17 mW; two-tile 22.97 mW; full load 78.47 mW), ``make check-power-glitch`` (PASS, 84.99 mW with delays, ``power_glitch_lp.rst``), ``check-scan-top`` (PASS, 17 chains), ``check-reset-netlist`` (PASS), ``check-lef-lp`` and ``check-arrival-lp`` (PASS, within 0.31 ps).
- Release 2.0's levels rebuilt in this build to their release GDS byte for byte (``dc2f0f4a...`` and ``996e3a2f...``), with the flow's hooks for release 2.1 in place.

- The top's whole sign-off with ``--record`` on the build of 8552924, started at 03:52 beside the tile's: SIGNOFF FAIL, 25 checks passed, failed: power, ir and levels, each with "there is no file build/tseq_tile_lp/signoff/report.json", since the tile's run wrote its report about an hour after the top's run began and the top's run looks for it at its start; setup +8.5 ps, hold +2.8 ps, mutants 28 of 30 and 18 of 20 with survivors 13, 21, 92 and 94 (``excerpts/tseq_top_lp_signoff.txt``). Its rows were not kept in ``signoff.csv``.
- CI on a clean clone of 3e64b0d: exit 0 after 3,359 s beside that run (``excerpts/ci_3e64b0d.txt``).
- CI on a clean clone of e3a1c6f, which changes only documents and the pending list after af759ac: exit 0 after 1,353 s alone on the host (``excerpts/ci_e3a1c6f.txt``), with the same figures as at 3e64b0d (flat timing +13.42 ps and +9.96 ps, slack gate, SLVT 1.3%, arrival within 0.31 ps).
- CI on a clean clone of d7c9f8b, which adds only records: exit 0 after 1,858 s alone on the host (``excerpts/ci_d7c9f8b.txt``), the mutants step 1,854 s against 1,348 s at e3a1c6f.
- CI on a clean clone of 1a2be50, which changes only documents after 034b418: exit 0 after 1,853 s alone on the host (``excerpts/ci_1a2be50.txt``), the mutants step 1,849 s, with the same figures as at e3a1c6f.

Not run: the top's whole sign-off after the tile's, the summed IR drop that reads it, the hand-off, and the release run.

Release 2.0
-----------

Release 2.0 is the derivative ``tseq_top_q256`` on release 1.2's tile ``tseq_tile_g125``: a top built from RTL with a 256-record queue in two single-port banks and late changes 1 to 3 in its RTL (``q256_floorplan.rst``, ``q256_route.rst``, ``q256_verification.rst``).
Its clean-checkout run was ``make -j2 signoff RELEASE=1`` at commit f8a0d69 on a fresh clone beside the project's folder, with ``build/`` a link to an empty folder under ``/var/cache``, beside a CI run of the same commit.
The run built releases 1.0 to 1.4 and the derivative from their sources, ran the whole sign-offs of ``tseq_tile_g125`` and ``tseq_top_q256`` with ``--release``, the floorplan checks, the own checks on the derivative's top and the hand-off under ``build/handoff/2.0``.
Its record is ``make_signoff_2.0.txt``, and the sign-offs' logs are ``excerpts/tseq_tile_g125_signoff_2.0.txt`` and ``excerpts/tseq_top_q256_signoff_2.0.txt``.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Commit
     - f8a0d69
   * - tseq_tile_g125
     - ``SIGNOFF PASS tseq_tile_g125: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``
   * - tseq_top_q256
     - ``SIGNOFF PASS tseq_top_q256: 30 passed; not applicable: frozen, antenna, rebuilt, faults``, goals and record included. Setup +7.9 ps, hold +8.3 ps, die area 60,412 um2 within its goal of 60,450 um2, power 86.67 mW by the sign-off's own estimate; mutants 28 of 30 (93.3%) and 18 of 20 (90%), coverage 486 of 488 lines (99.6%) and 222 of 223 branches (99.6%)
   * - Wall time, threads
     - 2 h 36 min from 18:15 UTC, beside the CI run; tile 6, top 8, own checks 3, make ``-j2``
   * - Own checks
     - 13 of 13 PASS on the derivative's top (``make_signoff_2.0.txt``)
   * - Releases 1.0 to 1.4 rebuilt
     - equal to their release checksums (``release_gds``)
   * - Hand-off GDS, sha256
     - tile ``996e3a2fb9b465dfe961f91ed81c25d15c8f9daab8a795e9f0df5b5fa51b2b84`` (release 1.2's), top ``dc2f0f4ad83ca0ba1888c9ba460c01765afa4c3e0cb0ecf189b9355ab958ab66``, equal to the first run's

CI passed on a clean clone of f8a0d69 with an empty ``HOME``, beside the release run: exit 0 after 3,470 s (``excerpts/ci_release_2.0.txt``).
On its own, CI at 9eeebf5 took 1,940 s (``excerpts/ci_release_2.0_first.txt``), and at 245ce5f, after the records, 3,217 s on a 15-core host, where the bench, mutants and coverage steps took about twice as long as in the run at 9eeebf5 (``excerpts/ci_245ce5f.txt``); on that host CI is over the about 30 minutes that release 2.0 asks.
The commits after f8a0d69 hold only records, documents and the mutant probe's fourth survivor (``q256_verification.rst``).

``SHIPPED_TOP`` selects the top that the checks, the hand-off and ``make signoff`` follow: ``tseq_top_q256`` for 2.0 (the default), ``tseq_top_eco3`` for 1.4, ``tseq_top_eco2`` for 1.3, ``tseq_top_g125`` for 1.2, ``tseq_top_eco1`` for 1.1, ``tseq_top`` for 1.0, and ``tseq_top_spares`` for the base's own checks.

First run, at 9eeebf5
~~~~~~~~~~~~~~~~~~~~~

The first clean-checkout run, at commit 9eeebf5 from 11:24 UTC, took 1 h 23 min on its own.
The tile gave SIGNOFF PASS with 28 checks and the 13 own checks passed, with the same figures and hand-off GDS as above, but the derivative gave ``SIGNOFF FAIL tseq_top_q256 (not signed off): 29 passed; failed: record``, because ``runs/signoff.csv`` had no row for ``tseq_top_q256``: the derivative's figures had never been recorded.
A whole sign-off of the derivative with ``--record`` on that run's layout then gave SIGNOFF PASS with 29 checks and wrote its rows (commit 9de5111, ``excerpts/tseq_top_q256_recorded.txt``), and the run above followed.
Its record is ``make_signoff_2.0_first.txt``, with ``excerpts/tseq_tile_g125_signoff_2.0_first.txt``, ``excerpts/tseq_top_q256_signoff_2.0_first.txt`` and ``excerpts/ci_release_2.0_first.txt``.
In that run the sign-off set mutant 13 aside by rule, drew another in its place, and caught 29 of 30 of the whole draw; in the CI run and the release run above it did not set 13 aside, and 13 survived, so 28 of 30 were caught (``q256_verification.rst``, section "Surviving mutants").

Figures of releases 1.4 and 2.0, as the README gave them at release 2.0
------------------------------------------------------------------------

This section is the README's targets table as last changed at commit 8e53bf4, moved here with release 2.1 and kept as it was.

Figures come from the release runs, 1.4's at commit 8acd9d1 (``runs/make_signoff_1.4.txt``) and 2.0's at f8a0d69 (``runs/make_signoff_2.0.txt``, ``runs/excerpts/``), and from ``runs/power_glitch_*.rst`` and ``runs/bench_seeds_*.txt``.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Release 1.4
     - Release 2.0
   * - Setup at SS, 0.63 V, 100 C
     - 800 ps period
     - +11.1 ps top, +39.3 ps tile, flat +18.2 ps
     - +7.9 ps top, +39.3 ps tile, flat +13.8 ps
   * - Hold at FF
     - 0 ps
     - +7.8 ps top, +6.5 ps tile, flat +9.9 ps
     - +8.3 ps top, +6.5 ps tile, flat +9.9 ps
   * - Record queue
     - 256 in 2.0
     - 128
     - 256
   * - Die area
     - 58,950 um2; 60,450 um2
     - 58,948 um2
     - 60,412 um2
   * - Idle, two-tile power at TT, of full load
     - 15%, 35%
     - 12.1%, 28.5% of 79.77 mW
     - 12.6%, 29.3% of 80.72 mW
   * - The same with the layouts' delays
     - 15%, 35%
     - 11.1%, 28.3% of 86.52 mW
     - 11.6%, 29.3% of 87.82 mW
   * - Static IR drop, tile plus top
     - 2.4%
     - 1.68% VDD, 1.58% VSS
     - 1.78% VDD, 1.78% VSS
   * - SLVT share of cells
     - 35%
     - 1.1%
     - 1.1%
   * - Coverage, lines and branches
     - 90%
     - 99.6%, 99.1%
     - 99.6%, 99.6%
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Bench on 32 seeds
     - every run passes
     - 384 of 384
     - 384 of 384

Release 1.4
-----------

Release 1.4 is commit 8acd9d1: the verification closure of release 1.3 (``verification_closure.rst``) and late change 3, the mode of the captured group, made by metal alone on release 1.3's top (``tseq_top_eco3``, ``eco3_capture_mode.rst``).
It is a release 1.4 rather than 1.3.1 because the closure found a fault of the top, which late change 3 corrects.
Its clean-checkout run was ``make -j2 signoff RELEASE=1`` on a fresh clone beside the project's folder, so that the lock check could compare the limits, with ``build/`` a link to an empty folder under ``/var/cache``.
The run built releases 1.0 to 1.3, the base, release 1.3's top and late change 3 from their sources, then ran the whole sign-off of ``tseq_tile_g125``, ``tseq_top_spares``, ``tseq_top_eco2`` and ``tseq_top_eco3`` with ``--release``, one at a time, the floorplan check of every level, the own checks on the shipped top and on the base, and the hand-off.
The record that the run wrote at its end is ``make_signoff_1.4.txt``, copied from ``build/signoff_record.txt``, and the check lines of the four sign-offs are in ``excerpts/tseq_tile_g125_signoff_1.4.txt``, ``excerpts/tseq_top_spares_signoff_1.4.txt``, ``excerpts/tseq_top_eco2_signoff_1.4.txt`` and ``excerpts/tseq_top_eco3_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Commit
     - 8acd9d1
   * - tseq_tile_g125
     - ``SIGNOFF PASS tseq_tile_g125: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``
   * - tseq_top_spares
     - ``SIGNOFF PASS tseq_top_spares: 30 passed; not applicable: frozen, antenna, rebuilt, faults``, levels, goals and record included
   * - tseq_top_eco2
     - ``SIGNOFF PASS tseq_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults``, frozen, goals and record included, with release 1.4's bench
   * - tseq_top_eco3
     - ``SIGNOFF PASS tseq_top_eco3: 31 passed; not applicable: antenna, rebuilt, faults``, frozen, goals and record included; mutants 29 of 30 and 18 of 20, coverage 99.6% of lines and 99.1% of branches
   * - Wall time, threads
     - 2 h 20 min from 03:10 UTC; tile 6, top 8, own checks 3, make ``-j2``
   * - Own checks
     - 13 of 13 PASS on the shipped top and 13 of 13 on the base (``make_signoff_1.4.txt``)
   * - Releases 1.0 to 1.3 rebuilt
     - equal to their release checksums, release 1.3's base and top included (``release_gds``)
   * - Hand-off GDS, sha256
     - tile ``996e3a2fb9b465dfe961f91ed81c25d15c8f9daab8a795e9f0df5b5fa51b2b84``, top ``a702f38bac852b295bbbc910c766444598853b0a18ebc7764306058dfa92f34e``, equal to the development layout that wrote ``tseq_top_eco3``'s rows of ``signoff.csv``; beside them the base's ``1df48b4d648410c8055ff24b0c7dfabc2eb267fd0807e2202de46c2547a81dc7``

CI passed on a clean clone of the release commit with an empty ``HOME``, beside the release run: exit 0 after 1,598 s, with the new bench parts, the model's self-test and late change 3's layout (``excerpts/ci_release_1.4.txt``).
The commits after 8acd9d1 hold only records and documents.

Figures of release 1.4, as the README gave them at release 1.4
---------------------------------------------------------------

This section is the README's targets table and its closed and open items as last changed at commit 4bc1cb2, moved here with release 2.0 and kept as they were.

Figures of release 1.4 at 800 ps. The top's come from the whole sign-off with ``--record`` of ``tseq_top_eco3`` at commit aa490d9 (``runs/excerpts/tseq_top_eco3_recorded.txt``) and ``make checks`` on it; the tile's from release 1.2's recorded sign-off, whose layout every later release ships; the bench figures from commit 5cb5534.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Release 1.4
   * - Setup at SS, 0.63 V, 100 C, 5% OCV
     - 800 ps period
     - +11.1 ps top, +39.3 ps tile; flat +18.2 ps (``runs/worst_paths_tseq_top_eco3.rst``)
   * - Hold at FF
     - 0 ps
     - +7.8 ps top, +6.5 ps tile; flat +9.9 ps
   * - Sample rate, two-tile mode
     - 40.0 GS/s, 10.0 GS/s
     - one group a cycle
   * - Latency, pins to trigger
     - 14 cycles
     - 11 cycles
   * - Idle power at TT, of full load
     - 15%
     - 12.1% of 79.77 mW (release run of 8acd9d1); 11.4% with the layouts' delays on release 1.3's top (``runs/power_glitch_eco2.rst``)
   * - Two-tile power at TT, of full load
     - 35%
     - 28.5% (release run); 28.9% with the layouts' delays on release 1.3's top
   * - Static IR drop, tile plus top
     - 2.4%
     - 1.68% VDD, 1.58% VSS
   * - SLVT share of cells
     - 35%
     - 1.2% tile, 0.9% top's own, 1.1% design
   * - Late changes by metal alone
     - no cell added, removed, moved or resized
     - none; 15 of 365 spares taken, 8 nets rerouted by late change 3 (bound 8)
   * - Coverage, lines and branches
     - 90%
     - 99.6% and 99.1% at the top
   * - Mutants of the sign-off's draw
     - 26 of 30, 14 of 20
     - 29 of 30 and 18 of 20 top, 29 of 30 and 19 of 20 tile; the survivors of three draws a level answered, and the tile's seed-2 draw under its control bar (``runs/verification_closure.rst``)
   * - Bench on 32 seeds
     - every run passes
     - 384 of 384 (``make bench-seeds``)


Closed: the specification (``doc/spec.rst``), the interface with the outcome wherever requests meet (``doc/interface.rst``), the review table (``doc/design_review.rst``, 40 rows, each with its test or run), the integration notes (``doc/integration.rst``), the RTL with three late changes as patches in ``eco/``, every level through sign-off, and the bench's closure of release 1.3's open cases.

Open: the SRAM's power and paths rest on its typical-only Liberty; the DRC deck samples windows; the scan ports' tile budget was not measured; the power check with delays ran on release 1.3's top, not on 1.4's; the bench's remaining gaps and weaknesses are listed in ``runs/verification_closure.rst`` (among them: ``release_window`` depends on the clock phase at its start, and the cut-write parts do not check the store edge of a cut write). Releases 1.0 to 1.3 keep the fault that late change 3 corrects.

Figures of releases 1.1 and 1.3, as the README gave them at release 1.3
------------------------------------------------------------------------

This section is the Status section of the README at commit 8672ee4, moved here with release 1.4 and kept as it was.

The two grades side by side. Release 1.1's figures come from its recorded sign-off (tile on the layout of commit 4b0472c, ``runs/recorded_signoff.rst``; the ECO's top on that of commit 8f53ed8, ``runs/eco1_bist_log.rst``) and its ``make signoff``.
Release 1.3's come from the whole sign-offs with ``--record`` of the base (``tseq_top_spares``) and of the ECO's top (``tseq_top_eco2``) on the development layouts that make builds at commit 3987f1f (``runs/signoff.csv``, ``runs/eco2_trig_hold.rst``), the grade's tile from release 1.2's, and ``make checks`` on the ECO's top; the release run's GDS of both equal those layouts' byte for byte.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - 1.1 GHz: limit
     - Release 1.1
     - 1.25 GHz: limit
     - Release 1.3 (grade 2, held trigger)
   * - Core clock at SS, 0.63 V, 100 C, 5% OCV
     - 909 ps
     - setup +62.9 ps top, +125.3 ps tile; flat +66.4 ps
     - 800 ps
     - setup +17.9 ps top (base +16.1 ps), +39.3 ps tile; flat +19.4 ps
   * - Hold at FF
     - 0 ps
     - +10.0 ps top, +9.2 ps tile; flat +10.4 ps
     - 0 ps
     - +7.8 ps top (base +8.6 ps), +6.5 ps tile; flat +9.9 ps
   * - Sample rate, two-tile mode
     - 35.2 GS/s, 8.8 GS/s
     - 1 group a cycle
     - 40.0 GS/s, 10.0 GS/s
     - 1 group a cycle
   * - Latency, south pins to trigger
     - 14 cycles
     - 11 cycles
     - 14 cycles
     - 11 cycles
   * - Cross-trigger budget outside, output slack
     - 591 ps (65%)
     - about 108 ps left (plan)
     - 591 ps (74%), held as a time
     - +48.2 ps at SS on ``xtr_trig``, registers under the pins
   * - Idle standard-cell power at TT
     - 15% of full load
     - 12.8% (8.75 of 68.45 mW)
     - 15% of full load
     - 12.2% (9.65 of 78.95 mW)
   * - Two-tile standard-cell power at TT
     - 35% of full load
     - 29.2% (20.01 of 68.45 mW)
     - 35% of full load
     - 29.0% (22.92 of 78.95 mW)
   * - SRAM counted at
     - 2.5 mW
     - 2.5 mW
     - 2.85 mW
     - 2.85 mW
   * - Static IR drop, tile
     - 0.8%
     - 0.37% VDD, 0.40% VSS
     - 0.8%
     - 0.50% VDD, 0.56% VSS
   * - Static IR drop, top
     - 1.6%
     - 1.04% VDD, 1.07% VSS
     - 1.6%
     - 1.18% VDD, 1.02% VSS
   * - Static IR drop, sum at full load
     - 2.4%
     - 1.41% VDD, 1.47% VSS
     - 2.4%
     - 1.68% VDD, 1.58% VSS
   * - SLVT share of cells
     - 35%
     - 0.1% tile, 0.6% top's own, 0.1% design
     - 35%
     - 1.2% tile, 0.9% top's own, 1.1% design
   * - Outline
     - tile 5,005 um2, top 58,950 um2
     - 5,004 and 58,948 um2
     - the same
     - 5,004 and 58,948 um2, the same outline
   * - Spare cells of the top
     - \-
     - none
     - about 1.5% of the top's own cells
     - 365 in 9 clusters (1.6% of 23,395), 12 taken by late change 2
   * - Late change 2 by metal alone
     - \-
     - \-
     - 0 cells added, removed, moved or resized
     - 0, 0, 0, 0; 35 nets rerouted (bound 35)
   * - Scan chains, longest
     - \-
     - 2,083 flops (chain 15)
     - \-
     - 1,959 flops (16 core chains of 1,958 or 1,959)
   * - Cells of each level, synthesized
     - planned 34,000 and 28,000; limits' ``cells`` 68,000 and 56,000
     - tile 15,511, top's own 14,855
     - the same
     - tile 14,987, top's own 15,084
   * - Whole design, placed cells without fill and taps
     - about 172,000 (specification, "Sizing parameter")
     - 172,223
     - the same
     - 165,291 (eight tiles of 17,737 and the top's 23,395)
   * - Coverage, lines and branches
     - 90%
     - 99.6% and 99.0%
     - 90%
     - 99.6% and 99.0%
   * - Mutants
     - 26 of 30 and 14 of 20
     - 27 of 30 and 18 of 20 (release run)
     - 26 of 30 and 14 of 20
     - 27 of 30 and 18 of 20 top, 29 of 30 and 19 of 20 tile

Power of the three workloads at TT at 800 ps, in mW, from ``make checks`` on the ECO's final netlists (``runs/power_tseq_top_eco2.rst``). The SRAM's figure is an estimate from its typical-only Liberty and is not part of the ratios.

.. list-table::
   :header-rows: 1

   * - Workload
     - Top's own cells
     - Eight tiles
     - Standard cells
     - Ratio
     - SRAM, estimate
   * - full load (``test=workload``)
     - 14.92
     - 64.04
     - 78.95
     - 100%
     - 6.87
   * - idle (``test=idle``)
     - 6.53
     - 3.12
     - 9.65
     - 12.2% (at most 15%)
     - 6.85
   * - two-tile (``test=twotile``)
     - 6.51
     - 16.40
     - 22.92
     - 29.0% (at most 35%)
     - 6.87

What was closed and open at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed:

* The specification with its floorplan and clocking, the interface, the review table (35 findings, each with its test or run), the integration notes, and each release's section in them.
* The RTL at full size with ``NUM_STATES = 16``, frozen at commit 1ebbc0e, and each late change as one patch that make applies to a copy (``eco/bist_log.patch``, then ``eco/trig_hold.patch``).
* Late change 1, the memory BIST's failure log (release 1.1), as an ECO on release 1.0's routed top (``runs/eco1_bist_log.rst``).
* The 1.25 GHz grade (release 1.2, ``runs/grade_1g25.rst``): both levels rebuilt at 800 ps from release 1.1's RTL in the same outline, with the cross-trigger budget held at 591 ps and the cross-trigger output registers under their pins.
* The base with spare cells (``tseq_top_spares``): release 1.2's top laid out again with nine clusters of 365 spares where changes land, their inputs tied, the spare flops on ungated leaves of their cluster's clock and on the chains. SIGNOFF PASS, and all thirteen own checks pass on it (``runs/eco2_trig_hold.rst``).
* Late change 2, ``CTRL.TRIG_HOLD`` (release 1.3): ``xtr_trig`` held from a trigger until the arm request is seen low, with the minimum low time of ``xtr_arm`` (11 core cycles) derived and confirmed by the bench.
  It is made by metal alone on the base: twelve spares taken, their ties cut, 35 nets routed on M2 to M7 with every other net held, and the frozen check (base layers, clock tree, pins, M1 but the changed nets' landings, M8, M9) and the goals (no cell added, removed, moved or resized, 35 nets) pass.
  A trial connection on the base settled first that via landings on M1 pins count as M1 changes.
* The bench: twelve runs in the sign-off, with the late change's parts chained onto them (``hold_release``, ``hold_twotile``, ``hold_write``, ``hold_reset``, ``hold_bus_reset``, ``hold_pipeline``), and ``timestamp_wrap`` in ``make bench``. Coverage and mutants on the patched top, where both mutants drawn in the new logic are caught.
* The project's own checks on the ECO's top and on the base: scan shift through all 19 chains, the four-state start of the RTL and of the final netlists, equivalence of each level's final netlist with its RTL, flat timing in every mode at SS and FF, the power ratios, the SLVT share, the IR sum, the reproducible GDS, and releases 1.0, 1.1 and 1.2 rebuilt byte for byte. Each is seen to fail on its bad input (``make check-faults``, 17 cases, ``runs/excerpts/faults.txt``).
* CI within its 30 minutes on a clean clone with an empty ``HOME``: 930 s on the release commit 3987f1f, beside the release run (``runs/excerpts/ci_release_1.3.txt``), and 890 s on commit cb9a670 alone (``runs/release.rst``).
* The worst path of each level, mode and corner, setup at SS, TT and FF and hold at SS and FF (``runs/worst_paths_tseq_top_eco2.rst``).
* Power with the layouts' delays at TT on release 1.2 and 1.1 (``runs/power_glitch_g125.rst``), both within the ratios.

Open:

* The specification leaves open whether an ``REC_HI`` read cut by ``hresetn`` removes the head record, and which of a record write and a removal wins at a full queue. The bench accepts either outcome.
* ``timestamp_wrap`` deposits a count inside the design, which the sign-off's bench may not do, so it runs in ``make bench`` alone and the sign-off's coverage and mutants do not count it.
* The bench does not check ``DONE`` while ``BUSY``, a core reset in mid-BIST, or a BIST start that meets ``hresetn``, and it reaches March elements 3 to 5 only with a fault that appears part-way through a run. The locked bench of release 1.2 stayed as it was for release 1.3, whose bench changes are only the late change's.
* Late change 2's bench leaves these open: a new arm's trigger that loads a new position under a level that the old arm raised after a re-arm faster than 11 cycles; re-enabling with ``xtr_arm`` high while a ``CTRL`` write is in flight, where the model's arm logic takes the old ``ENABLE``; ``STATUS.TRIGGERED`` after a fast re-arm, which the specification does not define; and ``TRIG_HOLD`` in the model's self-test.
  The old runs' own trigger counts are thin on some stimulus seeds (``+seed=7`` for ``twotile``, ``+seed=16``, ``27`` and ``33`` for ``workload``), on release 1.2's design as well; the sign-off runs with the bench's default seed.
* A disarm seen at the edge at which a held trigger rises leaves a level of one cycle, as the equation gives. The specification and the integration notes say so.
* The ECO's read-back into ``response_data[1]`` goes out to the register file's spare cluster and back, which takes the crossing from the request address from +147.0 to +39.4 ps at SS, and the flat check's worst setup from +37.0 to +19.4 ps.
* The SRAM's power rests on its typical-only Liberty, and its paths on that view with a 10% derate, so both are estimates. The Liberty charges about 6 mW at every clock edge (6.87 mW at 800 ps), against the specification's 2.5 mW (2.85 mW at 800 ps).
* The hold slack at FF is set by the flow's 10 ps hold margin. The grade's tile has +6.5 ps at FF on a sample input, whose flat hold with the top's wire in front is part of the flat check's +9.9 ps.
* The top's setup is +17.9 ps on the cross-trigger input into its register. The 591 ps outside, the uncertainty and the derate on two clock branches that the budget's reference pin does not share leave that margin.
* The grade's tile budget for the scan ports stays at 50% of the period and was not measured on the top, since shift runs at 100 MHz.
* The sign-off DRC deck runs on a sample of the die's 10 um windows, as the command does for dies of that size.
* The power check with delays was not run on release 1.3's top. It judges the simulator's count of wires by a rule found in probes (``runs/power_glitch_g125.rst``), and its glitch figures are from one seed at TT.

Release 1.3
-----------

Release 1.3 is commit 3987f1f: the 1.25 GHz grade's top laid out again with spare cells (``tseq_top_spares``), and late change 2, the held cross-trigger, made on it by metal alone (``tseq_top_eco2``, ``eco2_trig_hold.rst``).
Its clean-checkout run was ``make -j2 signoff RELEASE=1`` on a fresh clone beside the project's folder, so that the lock check could compare the limits, with ``build/`` a link to an empty folder under ``/var/cache``.
The run built releases 1.0, 1.1 and 1.2, the base and the ECO's top from their sources, then ran the whole sign-off of ``tseq_tile_g125``, of ``tseq_top_spares`` and of ``tseq_top_eco2`` with ``--release``, one at a time, the floorplan check of every level, the own checks on the ECO's top and on the base, and the hand-off.
The record that the run wrote at its end is ``make_signoff_1.3.txt``, copied from ``build/signoff_record.txt``, and the check lines of the three sign-offs are in ``excerpts/tseq_tile_g125_signoff_1.3.txt``, ``excerpts/tseq_top_spares_signoff.txt`` and ``excerpts/tseq_top_eco2_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Commit, wall time
     - 3987f1f, 1 h 20 min (4,851 s from start to exit)
   * - Threads
     - tile 6, top 8, own checks 3; make ``-j2``, so the base's and the ECO's layouts were built beside the tile's sign-off
   * - tseq_tile_g125
     - ``SIGNOFF PASS tseq_tile_g125: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``
   * - tseq_top_spares
     - ``SIGNOFF PASS tseq_top_spares: 30 passed; not applicable: frozen, antenna, rebuilt, faults``, levels, goals and record included
   * - tseq_top_eco2
     - ``SIGNOFF PASS tseq_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults``, frozen, goals and record included
   * - Own checks
     - 13 of 13 PASS on the ECO's top, ``release_gds`` included, and 13 of 13 PASS on the base (``make_signoff_1.3.txt``)
   * - Hand-off GDS, sha256
     - tile ``996e3a2fb9b465dfe961f91ed81c25d15c8f9daab8a795e9f0df5b5fa51b2b84``, ECO's top ``08e607123e913b9e8396bc2f414949539ce1e7ef0b079818f0e215911416ff93``; beside them the base's ``1df48b4d648410c8055ff24b0c7dfabc2eb267fd0807e2202de46c2547a81dc7`` (``tseq_top_spares.gds.sha256``)
   * - Releases 1.0, 1.1 and 1.2 rebuilt
     - equal to their release checksums (``release_gds``)
   * - Streams again from the same DEF
     - byte-identical for the grade's tile, the base and the ECO's top (``gds_repro``)

The tile's GDS is release 1.2's, and the base's and the ECO's top's GDS equal those of the development build that wrote their rows of ``runs/signoff.csv`` by whole sign-offs with ``--record``, so both record checks held every main figure to those rows.
Release 1.0's, 1.1's and 1.2's levels are rebuilt in the run but not signed off again: their layouts are held to their release checksums by ``release_gds``.

CI passed on clean clones with an empty ``HOME``: on commit cb9a670 (exit 0 after 890 s, alone on the machine) and on the release commit 3987f1f (930 s, beside the release run), whose verdict lines are in ``excerpts/ci_release_1.3.txt``.
A first CI run of commit 3f133f4 failed its equivalence check of the top and was stopped: the check had no synthesis stages of the ECO's top, which its layout never needs, and cb9a670 makes the check wait for them.
With release 1.3, CI builds the shipped chain alone (the grade's tile, the base and the ECO's top) and runs the bench sign-offs beside the flow under ``make -j4``, which took it from 2,124 s in release 1.2 to 890 s.
The rebuilds of releases 1.0, 1.1 and 1.2, their floorplan check and the release GDS check moved to ``make signoff``.
``make check-faults`` on the development build of 3987f1f saw all 17 fault cases fail (``excerpts/faults.txt``).

Release 1.2
-----------

Release 1.2 is commit 463f943: the 1.25 GHz grade, release 1.1's function built again at 800 ps (``grade_1g25.rst``).
Its clean-checkout run was ``make -j2 signoff RELEASE=1`` on a fresh clone beside the project's folder, so that the lock check could compare the limits, with ``build/`` a link to an empty folder under ``/var/cache``.
The run built release 1.0's tile and top, the ECO's top of release 1.1 and the grade's tile and top from their sources, then ran the whole sign-off of ``tseq_tile_g125`` and of ``tseq_top_g125`` with ``--release``, the own checks on the grade's levels and their hand-off.
The record that the run wrote at its end is ``make_signoff_1.2.txt``, copied from ``build/signoff_record.txt``, and the check lines of both sign-offs are in ``excerpts/tseq_tile_g125_signoff.txt`` and ``excerpts/tseq_top_g125_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Commit, wall time
     - 463f943, 1 h 11 min
   * - Threads
     - tile 6, top 8, own checks 3; make ``-j2``, so the tile's sign-off ran beside the top's layout
   * - tseq_tile_g125
     - ``SIGNOFF PASS tseq_tile_g125: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``
   * - tseq_top_g125
     - ``SIGNOFF PASS tseq_top_g125: 30 passed; not applicable: frozen, antenna, rebuilt, faults``, levels, goals and record included
   * - Own checks
     - 13 of 13 PASS on the grade's levels, ``release_gds`` included (``make_signoff_1.2.txt``)
   * - Hand-off GDS, sha256
     - tile ``996e3a2fb9b465dfe961f91ed81c25d15c8f9daab8a795e9f0df5b5fa51b2b84``, top ``9ae3d9fa8db163d0156e20766355b71697cb6fda611ee46efab4e6be07d3b501``
   * - Releases 1.0 and 1.1 rebuilt
     - release 1.0's tile and top and release 1.1's top equal to their release checksums (``release_gds``)
   * - Streams again from the same DEF
     - byte-identical for the grade's tile and top (``gds_repro``)

The grade's GDS equal those of the development build of commit 15bbbe1, whose whole sign-off with ``--record`` wrote the grade's rows of ``runs/signoff.csv`` (``worst_paths_tseq_top_g125.rst`` names the same checksums), and both record checks held every main figure to those rows.
The mutant figures of the release run are those of the recorded run: 29 of 30 and 19 of 20 in the tile, 27 of 30 and 18 of 20 at the top.
Commits 588c477 and 463f943 changed only documents after the layouts of 15bbbe1, so the release commit is the later one.

Release 1.0's and 1.1's levels are rebuilt in the run but not signed off again: their layouts are held to their release checksums by ``release_gds``, so they are the layouts whose whole sign-offs passed in those releases' runs.

CI passed on clean clones with an empty ``HOME``: on commit 4550db0 (exit 0 after 2,191 s), on 1a69469 (2,039 s), and on d539f1f (2,124 s), whose verdict lines are in ``excerpts/ci_release_1.2.txt``.
After 463f943 these commits add the rule of the power check with delays for port wires below the simulation's precision, its two fault cases, the shipped levels in the worst-path fault case, a log excerpt and records. ``make ci`` and ``make signoff`` run none of them.
A first CI run on 463f943, beside the release run, printed every verdict line with PASS and no error from make, but its exit status was not kept, so it is not the record.
With the grade, CI no longer runs release 1.0's tile bench and early sign-offs or the early sign-offs of release 1.0's and 1.1's tops: their RTL, bench and layouts are unchanged and held to the release checksums, and ``make signoff SHIPPED_TOP=tseq_top_eco1`` still runs them.

Release 1.1
-----------

Release 1.1 is commit 1cf0167: release 1.0 with the memory BIST's failure log, made as an ECO on release 1.0's routed top (``eco1_bist_log.rst``).
Its clean-checkout run was ``make -j2 signoff RELEASE=1`` on a fresh clone beside the project's folder, so that the lock check could compare the limits, with ``build/`` a link to an empty folder under ``/var/cache``.
The run built release 1.0's tile and top from their sources, applied the patch, synthesized the patched top, took the difference and ran the ECO's stages, then ran the whole sign-off of the tile and of ``tseq_top_eco1`` with ``--release``, the own checks on the ECO's top and the hand-off.
The record that the run wrote at its end is ``make_signoff_1.1.txt``, copied from ``build/signoff_record.txt``.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Commit, wall time
     - 1cf0167, 1 h 05 min
   * - Threads
     - tile 6, top 8, own checks 3; make ``-j2``, so the tile's sign-off ran beside the top's layout and the ECO
   * - tseq_tile
     - ``SIGNOFF PASS tseq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``
   * - tseq_top_eco1
     - ``SIGNOFF PASS tseq_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults``, frozen, goals and record included (``excerpts/tseq_top_eco1_signoff.txt``)
   * - Own checks
     - 13 of 13 PASS on the ECO's top and the tile, ``release_gds`` included (``make_signoff_1.1.txt``)
   * - Hand-off GDS, sha256
     - tile ``813946af4a5bb3e42eec74ae7ae3175b942311912296b5c08dd0061c338bc748``, top (the ECO's) ``7d5e5bc8ed4d8166922062fd442e8afbeb1f6eb4c538fde1389ddf19d7a39f31``
   * - Release 1.0's levels rebuilt
     - tile and top GDS equal to release 1.0's checksums (``release_gds``)
   * - Streams again from the same DEF
     - byte-identical for the tile, release 1.0's top and the ECO's top (``gds_repro``)

The ECO's GDS equals that of the development build of commit 8f53ed8, whose whole sign-off with ``--record`` wrote the ECO's rows of ``runs/signoff.csv``, and the release run's record check held every main figure to them.

A first clean run at commit 2ce1b83 was stopped after its tile sign-off, because CI on a clean clone of the same commit failed: the own checks ran before the ECO's stages had built the ECO's top.
Commit 1cf0167 makes every check that reads the shipped top depend on it, and both runs were started again on that commit.
A second start at 1cf0167 was stopped too, because its clone stood away from the project's folder, where the sign-off's lock check finds nothing to compare (not applicable); the run above was made from a clone beside it.

Release 1.0's top is rebuilt in the run, since the ECO starts from it, but it is not signed off again.
Its layout is held to release 1.0's GDS checksums by the own check ``release_gds``, so it is the layout whose whole sign-off passed in release 1.0's run, and the ECO's frozen check compares against it as DEF.
A second whole run would re-judge an unchanged layout for about half an hour.

CI, with the ECO's stages and the shipped top's bench sign-off, passed on a clean clone of 1cf0167 with an empty ``HOME`` in 2,039 s, while the release run used the machine too (``excerpts/ci_release_1.1.txt``).
To keep CI near its 30 minutes, its bench sign-off (bench, coverage, mutants) runs on the shipped top only: release 1.0's RTL and bench are unchanged, and their bench result stands in release 1.0's record.
The ECO's synthesis, difference and layout stages add about two minutes, and its early sign-off about three.

Release 1.0
-----------

Release 1.0 is commit 64bae86.
Its clean-checkout run was ``make -j2 signoff RELEASE=1`` on a fresh clone with an empty ``build/`` folder under ``/var/cache``, with CI running on another clone at the same time.
``RELEASE=1`` runs both whole sign-offs with ``--release``, which allows nothing open, and their ``record`` checks compared every main figure with ``runs/signoff.csv``.
The record that the run wrote at its end is ``make_signoff.txt``, copied from ``build/signoff_record.txt``.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Commit, wall time
     - 64bae86, 58 minutes
   * - Threads
     - tile 6, top 8, own checks 3; make ``-j2``, so the tile's sign-off ran beside the top's layout
   * - tseq_tile
     - ``SIGNOFF PASS tseq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``
   * - tseq_top
     - ``SIGNOFF PASS tseq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - Own checks
     - 12 of 12 PASS (``make_signoff.txt``)
   * - Hand-off GDS, sha256
     - tile ``813946af4a5bb3e42eec74ae7ae3175b942311912296b5c08dd0061c338bc748``, top ``eb28737fb04f3bfa5f661afdab44a560e10b3a8287005f3859bf3e43248c2276``
   * - Streams again from the same DEF
     - byte-identical at both levels (``gds_repro``)
   * - CI on a clean clone, empty ``HOME``
     - passed, exit 0 after 1726 s (``excerpts/ci_release.txt``)

The GDS checksums equal those of the development build at 4b0472c, whose whole sign-off wrote ``runs/signoff.csv``, so the release repeats those layouts exactly.

An earlier clean run at commit cf2bec1 gave the same verdicts, SIGNOFF PASS at both levels (28 and 30 checks) with every own check passing, in 1 h 02 min.
Its last step, the record, then failed, because the record script compared the whole verdict line with ``SIGNOFF PASS``, so ``make signoff`` exited with an error.
Commit 7b7c7ef corrected the comparison, and the run was made again from a fresh clone at 64bae86.

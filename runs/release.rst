Releases
========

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

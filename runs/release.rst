Release 1.0
===========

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

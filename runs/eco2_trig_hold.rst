Late change 2: held cross-trigger on the base with spare cells
==============================================================

Release 1.3 makes ``xtr_trig`` a level behind ``CTRL.TRIG_HOLD`` by metal alone (specification, section "Late change 2: held cross-trigger").
Two builds decided it: the base ``tseq_top_spares``, which is release 1.2's top laid out again with nine spare clusters, and ``tseq_top_eco2``, which connects twelve of those spares on the base's routed layout.
The figures below come from the development build on this machine (make's stages from commit 6b6ad88 on, with the ECO's scripts of commit b70e221), and from the whole sign-offs of the base and of the ECO's top with ``--record`` (``excerpts/tseq_top_spares_recorded.txt``, ``excerpts/tseq_top_eco2_recorded.txt``), whose rows are in ``signoff.csv``.

The base
--------

The spares are added after the first global placement (``flow/top/spares.tcl``), before the chains are stitched, and stay fixed through the second, timing-driven placement.
They are legalized with the other cells and held from then on.
The first placement put the five east clusters on top of each other, since the register file, the AHB-Lite side, the record path, the timestamp and the BIST are interleaved beside the SRAM.
Each cluster now moves by whole cluster widths from the middle of its logic until it overlaps no earlier one, which leaves them side by side within 10 um of their logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2's top
     - Base with spares
   * - spare cells, tie cells
     - none
     - 365 in 9 clusters, 64
   * - cell area (sign-off)
     - 2,808.2 um2
     - 2,837.9 um2
   * - core chains, own flops
     - 101 or 102
     - 103 or 104 (hclk chain 88)
   * - setup at SS, sign-off
     - +14.1 ps
     - +16.1 ps
   * - hold at FF, sign-off
     - +8.2 ps
     - +8.6 ps
   * - top's IR drop, VDD
     - 1.33%
     - 1.18%
   * - idle, two-tile ratio (own check)
     - 12.4%, 29.0% of 79.08 mW
     - 12.2%, 29.0% of 78.95 mW

The base gave SIGNOFF PASS with 29 checks, and all thirteen own checks pass on it (``make checks SHIPPED_TOP=tseq_top_spares``).
The floorplan check holds the spares to their clusters (each within 12 um of its cluster's middle), every input tied, each spare flop on an ungated leaf of its cluster's clock and on a chain, and it fails on six planted faults (``tests/cases/floorplan_faults_spares.tsv``).

The trial connection
--------------------

Before the change's connections were settled, one trial connection on the base (``make eco2-trial``) asked whether the via landings on the cells' M1 pins count as M1 changes in the frozen check.
It took a spare inverter's input from its tie to a spare buffer's output, in the cross-trigger cluster, routed the two nets as the ECO does, and ran the frozen check with M1, M8 and M9 held (``excerpts/eco2_trial_frozen.txt``)::

   pass base_layers: 0 changes
   pass clock_tree: 0 changes
   fail layer/M1: 2 changes: eco2_trial (VIA12 new at 158.787 173.025), spare_xtr_low_0 (VIA12 new at 159.003 172.881)
   pass layer/M8: 0 changes
   pass layer/M9: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

The landings count, and only on the two nets that changed.
M1 is therefore held for every other net, and ``make eco2-frozen-list`` writes the changed nets whose M1 wiring differs from the base's under the frozen check's exceptions.

The change
----------

``flow/eco2/edit.tcl`` finds the signals of the change by query in the base's routed database and takes the spare of each master nearest to the logic it joins.
``flow/eco2/route.tcl`` reads the edit's DEF in a session of its own, copies the wires and vias of every other net into special wiring, so that neither router can touch them, and routes the changed nets on M2 to M7.
``flow/eco2/splice.py`` puts the routed changed nets into the edit's DEF, after it has checked that outside them the edit is the base's DEF line for line.
The route took 3 s and left no violation.

Three versions of the connections were routed and judged, each for a cause that its reports showed.

.. list-table::
   :header-rows: 1

   * - Version
     - Spares, nets
     - Result
     - Cause and fix
   * - 1
     - 7, 23
     - slew of 550 ps on five pins (limit 320 ps), setup +6.6 ps at SS in the flow
     - The spare flop's QN drove the bit 220 um from the register file to the north margin. An inverter at the register file drives it now, repeated by a buffer of the east composer's cluster halfway
   * - 2
     - 10, 29
     - no slew miss, setup +10.7 ps in the flow; equivalence failed on ``response_data[1]`` and ``xtr_trig_pos[0..4]``
     - The NOR2 in front of ``xtr_trig`` also selects the position registers' load, so its input must not change: the select now stands between that NOR2 and ``xtr_trig`` alone. The read-back term also reached the record word's load in a state that the RTL never enters, and equivalence compares next states from every state: it is now ANDed with the start of an access
   * - 3
     - 12, 35
     - equivalence, frozen and goals pass; setup +15.9 ps, hold +4.9 ps in the flow
     - kept

The twelve spares taken (``build/tseq_top_eco2/spares_taken.txt``):

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares
     - Function
   * - ``regs``
     - SDFHx1, AO32x1, INVx2
     - ``TRIG_HOLD``'s register, its next state as ``ENABLE``'s (write select, out of reset, write data bit 1; held value), and the bit for the register file
   * - ``regs``
     - AND2x2, NAND2x1, NAND2x1
     - read-back: the read value of bit 1 becomes NAND(inverted multiplexer output, NAND(CTRL address AND ``TRIG_HOLD``, start)), in place of the multiplexer's last inverter
   * - ``compose_east``
     - BUFx2
     - the bit repeated on its way north
   * - ``resolve``
     - BUFx2
     - the arm request, repeated beside its inverter for the wire north
   * - ``xtr``
     - INVx2, NOR2x1, OR2x2, AO32x1
     - ``xtr_trig``'s next state: ``TRIG_HOLD ? arm_request AND (R OR (xtr_trig AND NOT reset)) : R``, where R is the old data, record_hit AND NOT reset

The 35 changed nets are 11 new ones, 13 nets of the base whose pins change and 11 tie nets whose spares were taken.
``nets_rerouted`` is bounded at 35, so a moved neighbour or clock net fails the goal.

.. image:: tseq_top_eco2.png
   :alt: The ECO's top: spare clusters in orange, the spares taken in red and the changed nets' wires in blue
   :width: 640

Timing before and after
-----------------------

Sign-off figures of the two whole runs with ``--record``, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, base
     - Setup at SS, ECO
     - Hold at FF, base
     - Hold at FF, ECO
   * - func
     - +16.1
     - +17.9
     - +8.6
     - +7.8
   * - twotile
     - +16.1
     - +17.9
     - +8.6
     - +7.8
   * - shift
     - +3,307.1
     - +3,308.9
     - +8.6
     - +7.8

The worst setup and hold paths stay where they were in the base, on ``xtr_arm`` into its register.
The ECO's slowest own path is the read-back into ``response_data[1]`` from the request address, a crossing bounded at 800 ps: +39.4 ps at SS, against +147.0 ps in release 1.2's top, since the read value now goes out to the spare NAND gates of the register file's cluster and back.
``xtr_trig``'s output has +48.2 ps at SS, against +64.5 ps in the base, since its register's output now also drives the new select.
The flat check's worst setup is that read-back crossing too, +19.4 ps (``make checks`` on the ECO's top).

The ECO's whole run gave ``SIGNOFF PASS tseq_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record``::

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        63 of 63 items passed
   PASS  goals        8 of 8 items passed

Coverage is 99.6% of lines and 99.0% of branches, and the mutants 27 of 30 and 18 of 20.
Both mutants drawn in the new logic (the CTRL address match stuck at 0, ``xtr_trig`` stuck at 1) were caught; the five survivors are the release bench's own, which the release bench misses on the same mutants.
The own checks pass on the ECO's top: scan shift through 17 chains, the four-state start, equivalence with the patched RTL, flat timing, idle 12.2% and two-tile 29.0% of 78.95 mW, SLVT 0.9% of the top's own cells, the IR sum (1.68% VDD, 1.58% VSS) and the reproducible GDS.
``make check-faults`` on the shipped levels saw all 17 fault cases fail, the new one of release 1.2's checksum (``release_gds_fault_1.2``) included (``excerpts/faults.txt``), and the six floorplan faults of the base fail in CI.

What stays open
---------------

The bench leaves a new arm's trigger under a level that the old arm raised after a re-arm faster than 11 cycles, re-enabling with ``xtr_arm`` high while a ``CTRL`` write is in flight, and ``STATUS.TRIGGERED`` after a fast re-arm unchecked.
The power check with delays was not run on the ECO's top.
The release run is in ``release.rst``.

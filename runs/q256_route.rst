256-record derivative: routing and the ECO stage
================================================

The derivative's top was taken from synthesis to a routed, filled top in five trials
(``make route-q256``, which runs the stages through the ECO stage and the final stage). Each
trial was judged at placement and global route before it was routed, and the last three routed
tops were read by ``signoff run signoff/tseq_top_q256.toml --only slack,electrical -j 8``, each
into its own folder (``build/tseq_top_q256/signoff_slack1`` to ``signoff_slack3``). The flow
figures are the stage reports' worst slacks in ps, setup at SS and hold at FF.

The netlist of trials 1 to 3 (2,402,786 bytes) was synthesized from the first queue, which stored
an arriving record in its slot only when the head did not take it. Trials 4 and 5 have the queue
that stores every arriving record in its slot (2,400,598 bytes, commit c1218ce), which the
commit's sources give. The first three trials therefore judge the floorplan and the flow, not the
final netlist.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup SS, flow
     - Hold FF, flow
     - Global route overflow
     - Router violations
     - Setup, sign-off
     - Hold, sign-off
   * - 1, grade's regions
     - +3.8 (grt)
     - +10.3 (grt)
     - 87, under column 3
     - not routed
     - not run
     - not run
   * - 2, east end widened
     - +6.5 (grt)
     - -1.1 (grt)
     - 119, under column 1
     - stopped, ``DRT-0073``
     - not run
     - not run
   * - 3, bank 1 on its tracks, hold buffers after routing
     - +19.1 (final)
     - +3.0 (final)
     - 3
     - 0
     - +24.3
     - -1.0
   * - 4, netlist of the commit
     - +10.6 (final)
     - +9.5 (final)
     - 6
     - 0
     - -0.8
     - +8.3
   * - 5, threshold swaps after routing
     - +10.6 (final)
     - +9.5 (final)
     - 6
     - 0
     - +7.9
     - +8.3

Trial 1: spill from the east end
--------------------------------

The east end's logic filled its half of column 3 and spilled into the margins under and over
column 3, where the global route overflowed among the sample pins
(``Tightest area (282.7, 3.4) (285.0, 5.7) um: 104%``). Level 1 of column 3 now keeps a third of
the column, as ``runs/q256_floorplan.rst`` explains.

Trial 2: the mirrored bank off its tracks
-----------------------------------------

The global route overflowed by 119 tracks in the south margin under column 1, where the two-tile
sample steering runs east and west among the sample pins. The grade's top overflowed there as
well (28), and the router reported a single gcell edge short of real tracks
(``Overflow: 119 tracks on 118 gcell edges, 1 edges short of tracks``). The detailed route
stopped at once on bank 1:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_record_ram.u_bank1/rd_out[0] (fakeram7_128x64). 138 pins have none
   ... 138 pins of blocks lie on no track of their layer (place_macro puts them on tracks)

Mirrored about the x axis, the bank's pins lie half an M4 pitch off the tracks at a place on the
macro grid. The banks are now placed without ``-exact``, which moved bank 1 up by 0.024 um. The
overflow under column 1 fell to 3 in the next trial with no change made for the margin itself,
and the cause of that difference was not traced.

Trial 3: hold repair that could not act
---------------------------------------

The route was clean and the flow read +3.0 ps of hold at FF on ``xtr_arm`` into
``u_resolve.arm_port``, the register that the grade keeps in the spine for its hold. The first
ECO stage, started by an end under 5 ps, ran ``repair_timing -hold`` with the flow's 10 ps
margin on the routed top, every placed cell locked, and routed the changed nets again. It added
615 buffers to ends under the margin and left that end where it was (``RSZ-0064 Unable to repair
all hold checks within margin``), since a buffer there would cost more setup than the end has.
Sign-off read the end 4 ps lower than the flow:

.. code-block:: text

   fail hold/func/FF: -0.001035 ns (at least 0), xtr_arm to u_resolve.arm_port$_SDFF_PP0_/D; 1 of 5659 endpoints miss

The ECO stage was rewritten to swap the threshold of a cell on the end's data path (LVT and SLVT
twins share footprint and pins, so no net is routed again). Its first version, on hold alone,
gained 1.4 ps on that end and then stopped with an error, because no other cell of the path had
a slower twin (``eco: 1 ends still under 5 ps of hold slack``).

Trial 4: port budgets counted from estimates
--------------------------------------------

With the commit's netlist the flow read +10.6 ps of setup and +9.5 ps of hold, but sign-off missed
setup on the same end:

.. code-block:: text

   fail setup/func/SS: -0.00077 ns (at least 0), xtr_arm to u_resolve.arm_port$_SDFF_PP0_/D; 1 of 5661 endpoints miss

The port budgets count from the registers' mean clock arrival, through a reference register that
the SDC takes when it is read. The flow read its SDC before extraction, so the reference came from
estimates. The input delay then started at 365.4 ps, where sign-off's started at 376.7 ps, and the
flow read 15.0 ps of setup on the end. In a session of its own on the final database, with the
SDC read again after extraction, the same end read 4.1 ps, 5 ps above sign-off. In sign-off's path the arm register's capture clock, taken early under the 5%
derate, arrives 58 ps before the reference register's at SS (51 ps in the flow's report of the base),
which leaves this path little room either way.

Trial 5: threshold swaps
------------------------

The ECO and final stages now read the SDC again once the wires are extracted. The ECO stage takes
each end under 8 ps of setup or 5 ps of hold and swaps cells of its worst path to the faster or
slower twin, until the end reaches 12 or 8 ps, keeping a swap only while the other check through
the cell stays at its floor (``flow/q256/eco.tcl``). It found three ends short of setup and none
short of hold, and swapped four cells:

.. code-block:: text

   eco: _06250_ from AO221x2_ASAP7_75t_L to AO221x2_ASAP7_75t_SL, slack_max at u_record_ram.u_bank1/ce_in 1.5 to 13.2 ps, slack_min through it 27.5 ps
   eco: rebuffer5201 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, slack_max at u_resolve.arm_port$_SDFF_PP0_/D 4.2 to 12.5 ps, slack_min through it 11.5 ps
   eco: hold9946 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, slack_max at u_record_ram.u_bank0/ce_in 4.3 to 10.9 ps, slack_min through it 29.2 ps
   eco: _06422_ from AO221x2_ASAP7_75t_L to AO221x2_ASAP7_75t_SL, slack_max at u_record_ram.u_bank0/ce_in 10.9 to 22.6 ps, slack_min through it 26.7 ps

The two banks' chip enables are the paths from ``rec_ready`` through the last gate. Sign-off then
passed slack and electrical in every mode and corner:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 114 s
   PASS  slack        63 of 63 items passed, 114 s
   figures: period_ns=0.8 setup_slack_ns=0.007897 hold_slack_ns=0.008257

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, twotile
     - +7.9
     - +53.2
     - +77.1
     - +27.3
     - +15.3
     - +8.3
   * - shift
     - +3,298.9
     - +3,344.2
     - +3,368.1
     - +27.3
     - +15.3
     - +8.3

The worst setup end is still the arm register (+7.9 ps at SS), and the worst hold end is a spare
flop's scan link into ``u_record.lost_count[4]`` (+8.3 ps at FF). A run of the clocks check alone
(``--only clocks``, into ``signoff_clocks``) passed 24 of 24 items, with a port skew of 14.9 ps,
a clock skew of 31.5 ps, a latency of 352 ps at SS and a clock slew of 23.0 ps. The early run on
the placed top (``make early-q256``) passed lock, placement, sdc, constrained and exceptions, and
a run of placement, macros, grid and routing alone (into ``signoff_layout``) passed all four, with
no router marker, open or short and 375,200 um of signal wire. A run of power and ir alone (into
``signoff_ir``), on the bench's workload as it stood, gave 85.8 mW, of which 75.6 mW in the tiles
and banks, and a static drop of 8.96 mV (1.28%) against the limit of 1.6%.

What failed or went unchecked
-----------------------------

- No whole sign-off was run. The routed top of trial 5 is ready for one; the checks beside slack,
  electrical, clocks, power, ir, the layout checks above and the early run's (among them drc, lvs,
  antenna, equivalence, gatesim and the bench's own checks) have not been run on it.
- The early run notes that ``designs/tseq_top_q256.json`` still names the grade's SDC as its
  flow SDC, which the main mode does not list.
- The overflow of trial 2 under column 1 was not traced further. It fell to 3 and then 6 without a
  change for it, and it may come back with another netlist.
- The flow and sign-off still differ by about 5 ps on the arm input after the SDC is read again,
  and the ECO's floors allow for that alone.
- The ECO stage's buffer version of trial 3 is not kept; the swap version has not met a hold end
  that it had to repair on this layout.

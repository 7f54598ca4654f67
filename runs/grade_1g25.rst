Speed grade 2: both levels at 1.25 GHz
======================================

Layouts of commit 15bbbe1, signed off whole with ``--record`` (``signoff.csv``).
The grade is release 1.1's RTL (``rtl/`` with ``eco/bist_log.patch`` applied) built again at
800 ps in ``build/tseq_tile_g125`` and ``build/tseq_top_g125``, with the same outline, pins, SRAM
place, grid, channels and scan architecture as release 1.1. No RTL change was needed, so the grade
has no patch of its own.

Starting points
---------------

The plan started from release 1.1's figures scaled to 800 ps. The first build at 800 ps, with the
1.1 GHz grade's flow and the tile's old port shares, gave these instead.

.. list-table::
   :header-rows: 1

   * - Path
     - Plan's estimate at 800 ps
     - First build at 800 ps
   * - tile, sign-off
     - about +16 ps
     - +56.3 ps (``--only slack``)
   * - tile, the flow's own timing that the slack gate reads
     - about -25 ps
     - +46.0 ps, a functional path
   * - whole design, flat timing
     - about -43 ps
     - not run on this build; +32.6 ps on trial 1
   * - ``rec_ready`` to ``ren_in``
     - about +8 ps
     - +26.5 ps at sign-off (trial 1)
   * - cross-trigger output from the spine
     - about -1 ps
     - not measured with the registers in the spine

The flow's tile figure of release 1.1 (+84.1 ps) was indeed a shift path timed at the functional
period: the scan enable, with 50% of 909 ps as its input delay, into a clock gate's test enable.
The flow leaves the scan enable free so that shift paths get hold repair, and its stage reports
read that view. Each stage's timing report now adds the functional mode with the scan enable held
low, and the slack gate takes setup from it. Release 1.1's tile then reads +115.4 ps in the flow.
At 800 ps the scan enable's input delay shrinks with the period, and the worst path was a
functional one in both views.

Trials
------

Every trial was judged on the flow's own reports at global route and after routing (the layout
flow takes about a minute a level), and the ones that closed were read by the sign-off's slack,
electrical and clocks checks (``--only``). Setup is at SS and hold at FF, in ps. A dash is a
figure that the trial did not measure.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change, and the paths that called for it
     - Tile setup / hold
     - Top setup / hold
     - Flat setup / hold
     - SLVT tile / top / design
     - Idle / two-tile
   * - 0
     - The 1.1 GHz grade's flow and tile shares (54, 22 and 55%) at 800 ps
     - flow +46.0 / +9.0; sign-off +56.3 / +7.7
     - flow +9.5 / +8.2, worst ``xtr_arm`` into ``arm_port`` in the spine
     - \-
     - tile 38 cells (0.2%) / - / -
     - \-
   * - 1
     - All eleven cross-trigger registers in the north margin under their pins, since the output from the spine was estimated at -1 ps
     - as trial 0
     - flow +13.7 / +2.3; sign-off +11.1 / +3.0, both on ``xtr_arm`` into ``arm_port`` under its pin, which now needs hold buffers; outputs +74.6
     - +32.6 / +10.3
     - \-
     - \-
   * - 2
     - Tile shares from the top's routed wires (``make tile-budgets-g125``): samples and valid 76%, broadcast 64%, map 76%
     - global route -51.6, ``smp_valid`` into the samples' clock gate enable; not routed
     - \-
     - \-
     - \-
     - \-
   * - 3
     - The valid gets a share of its own (58%), since it is the only sample port that is not registered at the edge; the top's own scan flops in equal runs
     - flow +17.2 / +7.9
     - flow +12.7 / +4.0
     - \-
     - \-
     - \-
   * - 4
     - Second round of measured shares: samples 72%, valid 60%, broadcast 64%, map 79%; the output's need now counts without the uncertainty, which the tile counts itself
     - flow +11.8 / +8.1; sign-off +39.3 / +6.5
     - flow +10.6 / +5.6, ``xtr_arm`` into ``arm_port`` again
     - \-
     - 382 cells / 247 cells / -
     - \-
   * - 5
     - ``arm_port`` back in the spine, where its wire from the pin gives the hold delay, the outputs still under their pins
     - as trial 4
     - flow +16.9 / +9.9; sign-off +14.1 / +8.2; outputs +72.7
     - +37.0 / +9.9
     - 1.2% / 0.6% / 1.1%
     - 12.4% / 29.0%

Trial 5 is the grade's layout (commit 15bbbe1). Its third round of budget measurement gave needs of
71.1, 59.6, 61.5 and 71.7%, all within the shares, so the budgets were left there. SLVT went only
where the repairs found a path that asked for it. No sizing beyond the flow's repairs, no placement
setting and no RTL change was needed, so the grade has no patch of its own and its tile stays at the
1.1 GHz grade's 70.74 um side (the floorplan check's utilization band holds).

The cross-trigger input was the top's worst path in every trial. Its data path is short (about
100 ps from the port to the register), and the 591 ps outside, the 30 ps of uncertainty and the
5% derate on the two clock branches, which the port budget's reference does not share, take the
rest. Under its pin the register needed hold buffers at FF, which cost their delay again at SS.

``rec_ready`` to ``ren_in`` stayed between +16.9 and +27.5 ps at SS in every trial, above the plan's
estimate of +8 ps, so neither lever of the specification (a hold buffer with less spread between FF
and SS, an earlier SRAM clock) was tried.

Whole sign-off
--------------

Both levels were signed off whole with ``--record`` on the layouts of commit 15bbbe1, the tile
first, and the top read the tile's report in its levels check.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tseq_tile_g125``
     - ``tseq_top_g125``
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - setup at SS
     - +39.3 ps, ``map_out[3]``
     - +14.1 ps, ``xtr_arm`` into ``arm_port``
   * - hold at FF
     - +6.5 ps, ``smp_data[19]`` into its register
     - +8.2 ps, ``smp_data[215]`` into ``u_tile_1``
   * - IR drop, VDD and VSS
     - 0.50% and 0.56% (at most 0.8%)
     - 1.33% and 1.02% (at most 1.6%), the SRAM at 2.85 mW
   * - power at TT, full load
     - 7.86 mW
     - 82.13 mW, the SRAM's 2.85 mW included
   * - cells, buffers and ties aside
     - 14,984
     - 15,081 of the top's own
   * - mutants
     - 29 of 30, 19 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 100% and 100%
     - 99.6% and 99.0%
   * - clock slew at TT, port register skew at SS
     - 26.7 ps, 12.6 ps
     - 26.5 ps, 10.1 ps
   * - goals
     - die 5,004 um2
     - 1 group a cycle, 11 cycles of latency, die 58,948 um2

The worst path of each mode and corner is in ``worst_paths_tseq_top_g125.rst`` (``make
worst-paths``). It lists setup at SS and hold at SS and FF. Setup at FF and TT is left out there, and
its sign-off figures are at least +56.8 ps (the top at TT).

Own checks
----------

``make checks`` on the same layouts gave PASS for all thirteen checks. The figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - tile 2 chains of 1,855; top 17 chains, 16 of 1,956 or 1,957 flops and one of 84 (release 1.1: 1,891 to 2,083)
   * - four-state start
     - RTL and the netlists, 200 core and 100 bus cycles, no unknown control output
   * - equivalence
     - each level's routed netlist proved equal to release 1.1's RTL, ``scan_en`` held at 0
   * - flat timing at 800 ps
     - setup +37.0 ps, hold +9.9 ps over func, twotile and shift at SS and FF
   * - power ratios
     - idle 12.4%, two-tile 29.0% of 79.08 mW (``power_g125.rst``)
   * - SLVT
     - tile 1.2%, the top's own cells 0.6%, whole design 1.1%
   * - IR sum
     - VDD 0.500% + 1.334% = 1.834%, VSS 0.562% + 1.021% = 1.583%, at most 2.4%
   * - slack gate
     - tile +11.8 / +8.1 ps, top +16.9 / +9.9 ps, no router violations, no unrouted nets
   * - reproducible GDS, release GDS
     - the grade's GDS streams again byte for byte; release 1.0's tile and top and release 1.1's top equal their release checksums

The pictures are ``tseq_tile_g125.png`` and ``tseq_top_g125.png`` (``make picture-tile-g125
picture-top-g125``), and the drop maps ``ir_tseq_tile_g125.png`` and ``ir_tseq_top_g125.png`` (``make
run-pictures``). The top's VDD drop peaks at the east end beside the SRAM.

What was not done
-----------------

* The scan ports' tile budget (50%) was not measured on the top, since shift runs at 100 MHz.
* The tile's hold at FF (+6.5 ps) is below release 1.1's +9.2 ps. It is a sample input, whose
  flat hold, with the top's wire in front, was part of the flat check's +9.9 ps.
* Setup at FF and TT is not in the worst-path list.
* Power with the layouts' delays at TT (``make check-power-glitch``) first failed on the grade: the
  simulator applied 679,287 of the delay file's 679,292 wires. The five are the wires of
  ``xtr_state[3:0]`` and ``xtr_trig`` under their pins, whose delays round to 0 ps at the runs' 1 ps
  precision. The check now expects exactly those to be left out, and then passed on the grade's
  layouts: full load 84.92 mW (+7.4%), idle 11.6%, two-tile 28.9% (``power_glitch_g125.rst``).

Kintail-TSEQ integration notes
==============================

Kintail-TSEQ reaches the chip as one hard block, ``tseq_top``, 334.854 um wide and 176.04 um high.
It holds eight copies of the hardened tile (``tseq_tile``) in two rows around a horizontal spine, the spine logic, and the record SRAM in a strip at the east end.
Its signals are routed on M1 to M7, and M8 and M9 carry its own power mesh, on which the chip's bumps land directly.
The design is described in the Kintail-TSEQ specification, and the ports and registers in the Kintail-TSEQ interface.

Release 1.1 ships the top of the ECO that adds the memory BIST's failure log (``tseq_top_eco1``, built in ``build/tseq_top_eco1`` from release 1.0's routed top).
The ECO keeps the outline, the pins, the power grid and every placed cell of release 1.0, so the outline, pin, power and clock figures below hold for both releases.
Where the ECO moved a figure, the text gives release 1.1's and names its run.

The figures below belong to the layouts of commit 4b0472c, on which both levels gave SIGNOFF PASS in whole runs recorded in ``runs/signoff.csv``.
Each figure names its run.
"Whole sign-off" stands for the whole sign-off of the layouts of commit 4b0472c, and "make checks" for ``make checks`` on the same layouts.
Pin positions, the layout's extent and the top's Liberty were read from the views that the flow wrote for those layouts.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 334.854 x 176.04 um (0.0589 mm²), the LEF's size and the die area of the whole sign-off
   * - Origin
     - Lower left corner of the outline, which is also the origin of the LEF macro and of the GDS top cell
   * - Extent of the layout
     - x from 0 to 334.854 um, y from -0.027 to 176.067 um
   * - Orientation
     - R0 only
   * - Placement grid
     - Origin on a multiple of 0.192 um in x and in y
   * - Signal pin layers
     - M4 (west), M5 (north and south), M6 (east), M7 (south)
   * - Obstructions
     - M1 to M9 and the threshold-voltage layers, over the whole extent of the layout

The tiles, the SRAM and every standard cell are FinFET layouts whose fins must run the kit's way, so the block can never be turned by 90 degrees.
A mirror would keep the fins' direction, but none is allowed for this block:

* The outline is not a multiple of the routing pitches. Mirrored about the y axis (MY), the south edge's M5 and M7 pins cannot both land on the kit's tracks for any origin. Mirrored about the x axis (MX), the west edge's M4 pins and the east edge's M6 pins cannot.
* The bump array has four rows, and MX or R180 turns its VDD and VSS pattern into the opposite one.
* The whole sign-off, the drop analysis and the timing views cover R0 alone, and the pin sides are chosen for the blocks that face them.

The LEF declares no SYMMETRY, so it offers a placer no orientation but R0.
At R0 an origin on the 0.192 um grid puts every signal pin on the kit's M4 to M7 tracks.
The top places its own tiles on 0.576 um in x, which keeps the M3 tracks in step as well.

Keep-outs
~~~~~~~~~

The obstructions cover every routing layer, so no chip cell, wire or fill may lie over the block.
The only chip shapes over it are the bump pads and their openings (see Power).

On the south and north edges the layout reaches up to 27 nm beyond the outline, with shapes on M1 to M7 and in the cells of the edge rows.
Among them are the ends of the M7 straps and the M1 and M2 rails, which are centred on those edges.
The LEF's obstructions include that strip, and a neighbour must keep its spacing from y = -0.027 um and y = 176.067 um rather than from the outline.

We set no halo.
The block's cell rows reach all four edges, on 0.27 um rows from its origin with VSS on the south and north edges.
A chip row that abuts the block must continue that grid, or keep a gap.

Pins
----

All 1,235 signal pins lie on the edge of the outline.
Column ``c`` (0 to 3 from the west) spans x = 5.184 + 80.64c to 75.924 + 80.64c um.
Its 258 sample pins are spread over it in two halves, the west half for its south tile on M5 and the east half for its north tile on M7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order from the west or from the south
     - Pin centres (um)
   * - south
     - M5
     - West half of column ``c``: ``smp_valid[2c]``, then ``smp_data[256c]`` to ``smp_data[256c+127]``
     - x 5.34 to 40.43 in column 0
   * - south
     - M7
     - East half of column ``c``: ``smp_valid[2c+1]``, then ``smp_data[256c+128]`` to ``smp_data[256c+255]``
     - x 40.72 to 75.79 in column 0
   * - north
     - M5
     - ``xtr_state[0]`` to ``[3]``, ``xtr_trig``, ``rst_n``, ``clk``, ``xtr_arm``, ``xtr_trig_pos[0]`` to ``[4]``
     - x 157.88 to 165.18
   * - east
     - M6
     - ``rec_ready``, ``rec_valid``, ``rec_data[0]`` to ``[63]``
     - y 77.01 to 87.50
   * - east
     - M6
     - ``hclk``, ``hresetn``, ``hsel``, ``hready``, ``hwrite``, ``htrans``, ``hsize``, ``haddr``, ``hwdata``, ``hreadyout``, ``hresp``, ``hrdata``, each bus from bit 0
     - y 88.66 to 99.15
   * - west
     - M4
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[16]``, ``scan_out[0]`` to ``[16]``
     - y 78.20 to 97.93

The positions come from the top's LEF of the same layouts.
Pin shapes are 24 nm by 84 nm on M4 and M5, and 32 nm by 70 nm on M6 and M7.
Neighbouring pins stand 0.24 to 0.29 um apart on the south edge and 0.53 to 0.58 um apart on the west edge.
On the east edge they stand 0.064 to 0.192 um apart, and ``hwdata`` takes consecutive M6 tracks, so the chip's wires must arrive there on M6 straight from the east.

Power
-----

The block brings its own grid up to M9.
Its standard cells sit on M1 and M2 rails, which climb to M7 straps.
The M7 straps land on the tiles' M6 supply pins and climb on to a mesh of M8 and M9.
The SRAM's M4 rails reach the M8 mesh through M5 straps, and inside each tile M5 and M6 straps feed the rails.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Position from the origin
   * - top
     - M1, M2
     - east-west
     - 0.018
     - every row (0.27)
     - VSS on the south and north edges
   * - top
     - M7
     - north-south
     - 0.544
     - one pair every 10.8
     - over the tiles and the spine
   * - top
     - M8
     - east-west
     - 1.6
     - 6 for each net
     - VSS at y = 1 + 6k, VDD at y = 4 + 6k, from the west edge to the east edge
   * - top
     - M9
     - north-south
     - 1.6
     - 6 for each net
     - VSS at x = 1 + 6k, VDD at x = 4 + 6k, from the south edge to the north edge
   * - SRAM strip
     - M5
     - north-south
     - 0.216
     - one pair every 1.08
     - over the SRAM
   * - tile
     - M5
     - north-south
     - 0.12
     - one pair every 6
     - inside the tile
   * - tile
     - M6
     - east-west
     - 0.288
     - one pair every 6
     - inside the tile, and its supply pins

Bumps
~~~~~

The block expects the chip's bumps on a 50 um array centred on its outline, alternating VDD and VSS in both directions.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Array
     - 7 columns by 4 rows, 14 bumps of each net
   * - Bump (i, j)
     - x = 17.425 + 50i, y = 13.02 + 50j um from the block's origin, i from 0 to 6, j from 0 to 3
   * - Net
     - VDD where i + j is even (the south-west bump is VDD), VSS where it is odd
   * - Pad in the drop analysis
     - 20 um square on M9, fed at points 4 um apart along the M9 straps of its own net under the pad, 230 points for each net

Each pad covers three or four M9 straps of its net.
The pads and their openings are not in the block's GDS, which has no shapes above M9, and the chip draws them.
The drop analysis holds every source point at the ideal supply, so the bumps, the package and the chip's supply lie outside the block's figures.
A chip array at another pitch or phase leaves those figures without a basis.
The analysis must then be run again with the sources moved.
The flow's bump script writes them, and they stand in the top's sign-off layout configuration.

The chip needs no grid of its own over the block and may put none there.
The block's M8 straps end on its west and east edges and its M9 straps on its south and north edges.
A chip mesh of M8 and M9 at the same 6 um pitch and phase can join them there, but the block's figures do not count on it.

Drop budget
~~~~~~~~~~~

The specification allows a static drop of 3% per rail at 1.25 times full-load power, which is 2.4% at full load.
It splits that between the tile (0.8%) and the top (1.6%), because a tile's cells see both drops.
The drops below are at TT (0.7 V) with the activity of the bench's full-load run (``test=workload``).

.. list-table::
   :header-rows: 1

   * - Level
     - Share at full load
     - VDD
     - VSS
     - Worst point
     - Run
   * - tile
     - 0.8% (5.6 mV)
     - 0.366% (2.56 mV)
     - 0.397% (2.78 mV)
     - a clock leaf buffer near the tile's north edge, at (25.06, 68.3) um in the tile
     - whole sign-off of the tile
   * - top
     - 1.6% (11.2 mV)
     - 1.038% (7.26 mV)
     - 1.074% (7.52 mV)
     - VDD at the SRAM (325.59, 88.18), VSS at an input buffer on the south edge (285.58, 0)
     - whole sign-off of the top
   * - sum
     - 2.4%
     - 1.404%
     - 1.472%
     -
     - make checks (IR sum)
   * - sum at 1.25 times full load
     - 3.0%
     - 1.76%
     - 1.84%
     -
     - the sum above, scaled by 1.25

The tile is fed at its eleven M6 pin straps of each net in its own analysis, and the top at the bump points.
The full load behind the top's drop is the whole sign-off's 71.0 mW at TT, about 101 mA at 0.7 V or 7.2 mA per bump of each net.
In it each tile counts at the 6.77 mW of its own run, and the SRAM at 8.55 mW, its Liberty's power with the specification's 2.5 mW added.
The SRAM's share is an estimate, and so is the drop near it.

Clocks
------

``clk`` enters on the north edge at x = 161.53 um (M5), above the channel between tile columns 1 and 2, and its tree comes down that channel to the spine.
``hclk`` enters on the east edge at y = 88.66 um (M6) and feeds only the 86 registers of the AHB-Lite subordinate at the east end.
The two clocks are asynchronous, and the block assumes no relation between them.

Port budgets count from the mean clock arrival at the top's registers, not from the clock pin.
The chip should therefore time the flops that talk to the block against that arrival, which the block's Liberty carries as the clock tree path of each clock pin.
A chip tree balanced to the pin instead gains the insertion delay on the inputs and loses it on the outputs.
At SS the cross-trigger outputs would then keep only 254 ps of their 591 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk``
     - ``hclk``
     - Run
   * - Pin capacitance
     - 2.3 fF
     - 10.3 fF
     - top's SS Liberty
   * - Mean arrival at the registers, SS / TT / FF
     - 339 / 254 / 206 ps
     - 94 / 68 / 54 ps
     - whole sign-off
   * - Port registers, furthest from the mean at any corner
     - 7.3 ps, of 135 registers (limit 45.5 ps)
     - 1.0 ps, of 83 registers (limit 125 ps)
     - whole sign-off
   * - Late arrival at the registers, SS
     - 348.7 to 367.7 ps, 1,538 registers
     - 97.3 to 99.7 ps, 86 registers
     - flow's clock report
   * - Late arrival at the registers, FF
     - 207.6 to 223.1 ps
     - 55.4 to 57.9 ps
     - flow's clock report
   * - Clock tree path, SS, for a sharp edge at the pin
     - 310 to 395 ps
     - 67 to 72 ps
     - top's SS Liberty
   * - Clock slew at the registers, TT
     - 22.7 ps at worst over both clocks (limit 60 ps)
     -
     - whole sign-off

The sign-off's mean lies midway between the early and late arrivals, and the flow's clock report (``flow/top/clock_report.tcl``) gives late arrivals alone.
No register range is known at TT, because the flow's clock report covers SS and FF only.
The 1,538 ``clk`` registers are the top's own.
In the flow's clock report the tiles' registers stand 21 to 42 ps after the top's mean at SS (6 to 23 ps at FF), held there by delay buffers ahead of each tile's clock gate.
The SRAM's clock pins stand 44.1 ps after the mean at SS (22.8 ps at FF).
Neither holds a port register.

Resets
------

Each clock domain has its own reset, and either may be asserted alone.
``rst_n`` clears the core, and ``hresetn`` clears the AHB-Lite subordinate.
The Kintail-TSEQ interface, section "Resets", gives the behaviour cycle by cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - ``rst_n``
     - ``hresetn``
   * - Assertion
     - asynchronous, at any time
     - synchronous to ``hclk``, timed like the other AHB-Lite inputs
   * - Width
     - any pulse that clears the reset synchronizers (the bench uses 0.6, 1.2 and 3 ns, and 10 ``clk`` cycles)
     - one rising ``hclk`` edge or more while low
   * - Clock during reset
     - ``clk`` must run for the outputs to clear, because every register but the synchronizers resets synchronously
     - ``hclk`` must run
   * - Release
     - at any time, since the synchronizer retimes it
     - on an ``hclk`` edge
   * - Out of reset
     - at the eighth rising ``clk`` edge after ``rst_n`` rises
     - at the first ``hclk`` edge with ``hresetn`` high

After ``rst_n`` rises, the synchronizer lets go after the second ``clk`` edge and a tail of five registers holds the core until edge 8.
The tiles leave reset after edge 3, and their clock gates stay open until edge 8, so the release reaches every tile register before a tile clock may stop.
At edge 8 the core takes its first group (timestamp 0) and samples ``xtr_arm`` for the first time.
The AHB-Lite side sees the release up to three ``hclk`` cycles later.
The first access served is the one that the Kintail-TSEQ interface, section "Accesses around the core's release", gives, and an earlier one ends with ERROR at once.
A transfer may start in the first ``hclk`` cycle after ``hresetn`` rises.

There is no order between the two resets.
At power-up we assert both with both clocks running and release them in either order (the bench releases ``hresetn`` first).
The tables, patterns and trigger mask have no reset, and software writes them before the first arm.
The whole sign-off ran the bench's reset runs (``test=core_reset``, ``test=bus_reset``) on the RTL and on the synthesized and final netlists.

.. list-table::
   :header-rows: 1

   * - Ports
     - While the core is in reset
     - While ``hresetn`` is low
   * - ``smp_data``, ``smp_valid``, ``xtr_arm``, ``rec_ready``
     - ignored
     - in use, since the core keeps running
   * - ``xtr_trig``, ``xtr_trig_pos``, ``xtr_state``, ``rec_valid``
     - low from the second ``clk`` edge after ``rst_n`` falls
     - in use
   * - ``rec_data``
     - holds its last value (it has no reset, and counts only with ``rec_valid``)
     - in use
   * - AHB-Lite inputs
     - every transfer ends with ERROR at once
     - ignored, and no transfer starts
   * - ``hreadyout``, ``hresp``
     - the two-cycle ERROR response to each transfer
     - ``hreadyout`` high, ``hresp`` low
   * - ``hrdata``
     - holds its last value
     - holds its last value
   * - ``scan_out``
     - the last register of each chain
     - the last register of each chain

In test mode (``test_mode`` high) both synchronizers pass ``rst_n`` straight through, and the tester drives it as a synchronous input.

Port timing
-----------

Every input, the clocks included, is driven by a ``BUFx4_ASAP7_75t_L``, and every output drives 5 fF.
The budgets below are the shares of the clock period that lie outside the block, counted from the mean clock arrival at the top's registers.
The minimum delay at every port is 0.
Two-tile mode uses the functional constraints unchanged, because it only removes paths.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - func and twotile
     - shift
   * - ``smp_data``, ``smp_valid``
     - in
     - ``clk``
     - 45% (409 ps)
     - 45% (4.5 ns)
   * - ``xtr_arm``
     - in
     - ``clk``
     - 65% (591 ps)
     - 65% (6.5 ns)
   * - ``xtr_trig``, ``xtr_trig_pos``, ``xtr_state``
     - out
     - ``clk``
     - 65% (591 ps)
     - 65% (6.5 ns)
   * - ``rec_ready``
     - in
     - ``clk``
     - 50% (455 ps)
     - 50% (5 ns)
   * - ``rec_valid``, ``rec_data``
     - out
     - ``clk``
     - 50% (455 ps)
     - 50% (5 ns)
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - ``hclk``
     - 40% (1,000 ps)
     - 40% (4 ns)
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - ``hclk``
     - 40% (1,000 ps)
     - 40% (4 ns)
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``clk``
     - 10% (91 ps)
     - 40% (4 ns)
   * - ``scan_in[16]``, ``scan_out[16]``
     - in, out
     - ``hclk``
     - 10% (250 ps)
     - 40% (4 ns)
   * - ``rst_n``
     - in
     -
     - at most 909 ps to the reset synchronizers, no hold check
     - at most 10 ns
   * - ``scan_en``, ``test_mode``
     - in
     -
     - held low
     - held high

In functional use nothing reads the chains, and the scan ports get a tenth of the period.

The whole sign-off passed every mode at SS, TT and FF.
The port paths with the least slack in it are these, and the first two are the worst setup and hold paths of the whole top.

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Slack
   * - ``rec_ready`` to the SRAM's read enable
     - setup, func, SS
     - +68.7 ps
   * - ``smp_data[376]`` to tile 2's sample input
     - hold, func, FF
     - +10.8 ps
   * - ``xtr_trig_pos[3]`` from its output register
     - output setup, func, SS
     - +123 ps
   * - ``hresp`` from its output register
     - output hold, func, FF
     - +22.0 ps
   * - ``rst_n`` to the AHB-Lite side's reset synchronizer
     - recovery, func, SS
     - +798 ps

Two of these need care at the chip level.
``rec_ready`` reaches the SRAM's read enable through logic, and its 455 ps outside the block is a firm limit with 69 ps to spare.
The sample inputs hold by 10.8 ps at FF against a minimum delay of 0, which means that a new sample must not reach its pin before the block's mean clock arrival.
A chip tree that clocks the front end early against that arrival breaks hold there.

Test
----

Scan
~~~~

The top has 17 chains, stitched by location after placement.
Chains 0 to 15 are clocked by ``clk``, and chain ``2k+j`` runs through chain ``j`` of tile ``k`` and then through a share of the top's own ``clk`` registers in that tile's column.
Chain 16 holds the 84 ``hclk`` registers, which keeps the two clocks apart without lockup latches.
The lengths below are those that make checks traced and shifted through the final netlists.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Through tiles
     - Length (flops)
   * - 0 to 3
     - ``clk``
     - 0 and 1
     - 1,891, 1,892, 1,892, 1,892
   * - 4 to 7
     - ``clk``
     - 2 and 3
     - 1,965 each
   * - 8 to 11
     - ``clk``
     - 4 and 5
     - 1,947, 1,948, 1,948, 1,948
   * - 12 to 15
     - ``clk``
     - 6 and 7
     - 1,999, 1,999, 1,999, 2,001 (2,083 in release 1.1)
   * - 16
     - ``hclk``
     -
     - 84

Each tile chain holds 1,855 flops, and the rest are the top's 1,620 (1,702 in release 1.1, whose 82 log flops join chain 15 beside the BIST's flops).
The four flops of the two reset synchronizers stay out of the chains.

Shift runs at 100 MHz on both clocks, and a load of the longest chain takes about 20 us (21 us in release 1.1).
The scan check in make checks drove ``hclk`` from the same source as ``clk``, which the tester may do as well, because no chain crosses between them.
The sequence is:

1. With both clocks running, raise ``test_mode`` and ``scan_en`` together, as the shift mode's constraints hold them.
   ``scan_en`` opens every clock gate, and ``test_mode`` makes both reset synchronizers pass ``rst_n`` straight through.
2. Shift. The scan check shifted with ``rst_n`` high, and every chain gave its pattern back.
3. Capture with ``scan_en`` low and ``test_mode`` still high.
   The clock gates then follow their functional enables, since ``scan_en`` is their only test enable, and ``rst_n`` reaches the core's reset through the synchronizers' bypass.
4. To return to functional use, lower ``scan_en`` and ``test_mode``, reset both domains, and write the tables, patterns and trigger mask again, since the patterns overwrite them.

Capture has no mode of its own in the constraints.
Its paths are the functional ones, which func times at 909 ps, and the reset bypass, which shift times, so a capture at 100 MHz rests on those two modes.
At-speed capture was not analysed.

Memory BIST
~~~~~~~~~~~

The memory BIST is started and read over AHB-Lite only, through the ``BIST`` register at 0x210.

1. Wait until ``STATUS.QUIESCENT`` is set and no record is held on the stream (``rec_valid`` low), for example disarmed with the stream drained.
   A start at any other time ends with ERROR and changes nothing.
2. Write 1 to ``BIST``. The queue is emptied, ``BUSY`` (bit 0) is set, and the sequencer cannot be armed while the test runs.
3. Read ``BIST`` until ``DONE`` (bit 1) is set. ``FAIL`` (bit 2) gives the result, so a pass reads 0x2 and a failure 0x6.

The test is March C- over all 128 words with solid backgrounds.
By the RTL's sequence it takes 774 ``clk`` cycles (six elements of 129 cycles), about 0.7 us, besides the register accesses.
The queue is empty afterwards, and a core reset clears the result.

Release 1.1 adds a failure log, read at 0x228 (``BIST_LOG``: entry, March element and count of failing reads), 0x22C and 0x230 (``BIST_BITS_LO`` and ``_HI``: read data XOR expected data of the first failing read).
The Kintail-TSEQ interface, section "Memory BIST failure log", gives the fields and their behaviour.
A test program reads the three registers after ``DONE``.
A single stuck bit gives ``COUNT`` 3 (stuck at 1, first failing in element 1) or 2 (stuck at 0, element 2) and one bit set in ``BITS``, and any other pattern points to a fault that spreads over bits or entries.
A BIST start or a core reset clears the log, and ``hresetn`` leaves it as it is.
Release 1.0 has no log, and its reads of 0x228 to 0x230 end with ERROR.

Two-tile mode
-------------

Writing ``MODE.TWOTILE = 1`` while the sequencer is quiescent selects two-tile mode, in which tiles 0 and 1 take 8-sample groups at 8.8 GS/s with the same latency.
Only ``smp_data[255:0]`` and ``smp_valid[1:0]`` are used, all on the south edge under column 0 (x 5.34 to 75.79 um).
The other sample pins, ``smp_data[1023:256]`` and ``smp_valid[7:2]``, are ignored and may carry any value, toggling or not.
The bench's ``test=twotile`` drives them with random data while it checks the function.

Their wires still run through the top's buffers to the input registers of the stopped tiles, and they switch with whatever the pins carry.
The two-tile power ratio in the table under Hand-off views was measured with those pins held at 0.
The specification's estimate for those wires is up to 3% of full load when they toggle, so the front end should hold them still in this mode.

Hand-off views
--------------

``make handoff`` collects the views of each level in ``build/handoff/tseq_tile`` and ``build/handoff/tseq_top``, with the power figures beside them.
The top's views come from the shipped top, which the make variable ``SHIPPED_TOP`` names: ``tseq_top_eco1`` for release 1.1, and ``tseq_top`` for release 1.0's views again.
Release 1.1 changes the top's GDS, abstract, netlist, Liberty, parasitics, effective constraints, IR maps and power figures.
The tile's views, the top's outline and pins in its abstract, and the constraint files are the same as release 1.0's.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made from
     - Rests on, and limits
   * - Layout
     - ``tseq_top.gds``, ``tseq_tile.gds``
     - the routed layouts, with the kit's cells and, at the top, the tile's layout merged in
     - The kit has no layout of the SRAM, so its cell in the top's GDS is empty and the chip must supply one. The whole sign-off's DRC ran on a sample of 10 um windows (123 of 612 at the top, 36 of 64 in the tile), and its LVS traced the metal to the cells' pins, since the kit has no LVS deck.
   * - Abstract
     - ``tseq_top.lef``, ``tseq_tile.lef``
     - the routed layouts
     - Obstructions cover every layer that each level uses.
   * - Netlist
     - ``tseq_top.v``, ``tseq_tile.v``
     - the final databases, without fill, decap and tap cells
     - The top instantiates ``tseq_tile`` and ``fakeregfile_128x64``. make checks proved each netlist equal to its RTL with ``scan_en`` at 0. Instance names of kept modules use a dot in place of the hierarchy divider.
   * - Liberty
     - ``tseq_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``, and the same for ``tseq_top``
     - each corner in a session of its own, with propagated clocks, after extraction
     - The tile's views are written under its port constraints, which include the 5% derate. The top's are written under constraints that derate only the SRAM, by 10% on the kit's typical view at every corner, and they take each tile from its own Liberty. The SRAM's paths are estimates.
   * - Parasitics
     - ``tseq_top.spef``, ``tseq_tile.spef``
     - the flow's extraction of the final databases
     - One set of parasitics serves every corner. The whole sign-off likewise used one set of extraction rules for the slow and the fast corner.
   * - Constraints
     - ``tseq_top_common.sdc`` with ``_func``, ``_twotile`` and ``_shift``, and ``tseq_tile_ports.sdc`` with ``_func``, ``_shift`` and ``_views``
     - the constraints of the flow and the sign-off
     - The port budgets are placed with a procedure of the sign-off command (``at_mean_arrival``), which finds a register near the mean clock arrival. A timer without that command reads ``effective/MODE_CORNER.sdc`` instead, the sign-off's own constraints of each mode and corner with every budget placed.
   * - IR maps
     - ``tseq_top.ir_VDD.csv``, ``_VSS.csv``, a picture of both (``tseq_top.ir.png``), and the same for the tile
     - the whole sign-off
     - Static voltage at every cell's supply pin, at TT with the activity of ``test=workload``, fed ideally at the bump points (top) or at the M6 pins (tile). The drop near the SRAM rests on its estimated power.
   * - Power
     - ``power.txt``, ``power.json``, ``power.rst``
     - make checks
     - Standard-cell power of the top's own cells and the eight tiles at TT, from activity without cell delays (no glitch power), with the SRAM's estimate beside it.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power at TT
     - Share of full load
     - Limit
     - Run
   * - full load (``test=workload``), standard cells
     - 68.41 mW
     - 100%
     -
     - make checks
   * - idle (``test=idle``), standard cells
     - 8.73 mW
     - 12.8%
     - 15%
     - make checks
   * - two-tile (``test=twotile``), standard cells
     - 19.98 mW
     - 29.2%
     - 35%
     - make checks
   * - full load, whole block
     - 71.0 mW, an estimate
     -
     -
     - whole sign-off

The whole sign-off's figure counts the top's own cells (8.32 mW), each tile at its own run's 6.77 mW and the SRAM at 8.55 mW.
Its standard cells come to 62.5 mW against the 68.41 mW of make checks, and that difference between the two methods was not traced.
The power check splits its own figures into the top's cells, the tiles and the SRAM in ``runs/power.rst``.
With the final layouts' delays at TT, full-load power rises by 7.7% and the ratios fall to 11.8% and 29.0% (``runs/power_glitch.rst``), while the zero-delay figures above stay the sign-off figures.

``make signoff`` ends with ``make handoff``, which collects every view above from that run.

Release 1.2: the 1.25 GHz grade
-------------------------------

Release 1.2 ships the second speed grade, whose core clock runs at 1.25 GHz (800 ps).
It is release 1.1's design, BIST failure log included, with both levels synthesized, placed and routed again at 800 ps as ``tseq_tile_g125`` and ``tseq_top_g125`` (built in ``build/tseq_tile_g125`` and ``build/tseq_top_g125``).
The Kintail-TSEQ specification, section "Speed grade 2: 1.25 GHz", gives the reasons for each change.

The figures in this section belong to the layouts of commit 15bbbe1.
Both levels gave SIGNOFF PASS on them in whole sign-off runs with ``--record``, whose figures stand in ``runs/signoff.csv``.
Each figure names its run, where "whole sign-off of 15bbbe1" stands for those runs and "make checks on 15bbbe1" for ``make checks`` on the same layouts.
The flow's clock report is the one that the grade's final stage wrote for the top (``build/tseq_top_g125/reports``).

What stays
~~~~~~~~~~

The block drops into the place of release 1.1's top, and the sections above hold for it unchanged:

* the outline, the origin, R0 as the only orientation, the placement grid and the keep-outs (see Outline and orientation)
* the 1,235 signal pins, their edges, layers and positions (see Pins), since the final layout of 15bbbe1 has the same pins as release 1.1's top, at the same places and on the same layers
* the power grid, the bump array and the feed points of the drop analysis (see Power)
* the two resets, their order and the behaviour of the ports during reset (see Resets)
* the scan architecture and its sequence, and the memory BIST with its failure log (see Test), with new chain lengths below
* two-tile mode and its unused sample pins (see Two-tile mode), at the new rate below

The drive of BUFx4 and the 5 fF load at every port, the minimum delay of 0, and the clock uncertainties also stay.
Port budgets still count from the mean clock arrival at the top's registers.

Clocks and rates
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - ``clk`` period, timed at SS (0.63 V, 100 C)
     - 909 ps (1.1 GHz)
     - 800 ps (1.25 GHz)
   * - Sample rate, 32 samples a cycle
     - 35.2 GS/s
     - 40.0 GS/s
   * - Sample rate in two-tile mode, 8 samples a cycle
     - 8.8 GS/s
     - 10.0 GS/s
   * - ``hclk`` period, and both clocks while shifting
     - 2.5 ns, 10 ns
     - 2.5 ns, 10 ns
   * - South pins to trigger
     - 11 cycles (10.0 ns)
     - 11 cycles (8.8 ns)

Release 1.2's latency is the bench's figure in the whole sign-off of 15bbbe1.

Port budgets
~~~~~~~~~~~~

The south and east neighbours run on the core clock and are closed for the same grade, so their budgets keep their shares of the period.
The cross-trigger port is a wire to the trigger-distribution block at the far edge of the die, which does not get faster with the clock, so it keeps release 1.1's 591 ps as a time.
The table gives the functional and two-tile budgets at 800 ps.
Shift keeps release 1.1's constraints and budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Outside the block
     - Kept as
   * - ``smp_data``, ``smp_valid``
     - in
     - ``clk``
     - 360 ps (45%)
     - share
   * - ``xtr_arm``
     - in
     - ``clk``
     - 591 ps (74%)
     - time
   * - ``xtr_trig``, ``xtr_trig_pos``, ``xtr_state``
     - out
     - ``clk``
     - 591 ps (74%)
     - time
   * - ``rec_ready``
     - in
     - ``clk``
     - 400 ps (50%)
     - share
   * - ``rec_valid``, ``rec_data``
     - out
     - ``clk``
     - 400 ps (50%)
     - share
   * - AHB-Lite inputs, ``hresetn`` included
     - in
     - ``hclk``
     - 1,000 ps (40%)
     - unchanged
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - ``hclk``
     - 1,000 ps (40%)
     - unchanged
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``clk``
     - 80 ps (10%)
     - share
   * - ``scan_in[16]``, ``scan_out[16]``
     - in, out
     - ``hclk``
     - 250 ps (10%)
     - unchanged
   * - ``rst_n``
     - in
     -
     - at most 800 ps to the reset synchronizers, no hold check
     - period

The cross-trigger port leaves only 209 ps inside the block, so its output registers have moved.
In release 1.1 they sat in the middle of the spine, and in release 1.2 they stand in the die's north margin above the channel between columns 1 and 2, within about 12 um of their pins in the final layout of 15bbbe1.
The input register of ``xtr_arm`` stays in the spine, about 77 um below its pin, because the wire from the pin gives the delay that its hold check needs.
Both keep their pipeline stage, so the trigger still leaves 11 cycles after its group reached the south pins.

The port paths with the least slack in the whole sign-off of 15bbbe1 are these.
The first and third are the worst setup and hold paths of the whole top, and two-tile mode gives the same figures.

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Slack
   * - ``xtr_arm`` to its register in the spine
     - setup, func, SS
     - +14.1 ps
   * - ``rec_ready`` to the SRAM's read enable
     - setup, func, SS
     - +27.5 ps
   * - ``smp_data[215]`` to tile 1's sample input
     - hold, func, FF
     - +8.2 ps
   * - ``xtr_trig_pos[3]`` from its output register
     - output setup, func, SS
     - +72.7 ps
   * - ``hrdata[22]`` from its output register
     - output hold, func, FF
     - +19.9 ps
   * - ``rst_n`` to the AHB-Lite side's reset synchronizer
     - recovery, func, SS
     - +548 ps

Three of these need care at the chip level.
The 591 ps outside the block at ``xtr_arm`` is a firm limit with 14 ps to spare, and the 400 ps at ``rec_ready`` leaves 27.5 ps.
The sample inputs hold by 8.2 ps at FF against a minimum delay of 0, so a new sample must not reach its pin before the block's mean clock arrival, as in release 1.1.

Clock insertion
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk``
     - ``hclk``
     - Run
   * - Mean arrival at the registers, SS / TT / FF
     - 335 / 248 / 199 ps
     - 77 / 56 / 45 ps
     - whole sign-off of 15bbbe1
   * - Port registers, furthest from the mean, SS / TT / FF
     - 10.1 / 6.6 / 7.3 ps, of 136 registers (limit 40 ps)
     - 1.4 / 1.8 / 2.1 ps, of 83 registers (limit 125 ps)
     - whole sign-off of 15bbbe1
   * - Late arrival at the registers, SS
     - 348.5 to 366.1 ps, 1,620 registers
     - 81.7 to 84.2 ps, 86 registers
     - flow's clock report
   * - Late arrival at the registers, FF
     - 203.1 to 219.4 ps
     - 46.0 to 49.8 ps
     - flow's clock report
   * - Port registers around the late mean, SS / FF
     - -4.5 to +6.8 / -6.7 to +3.7 ps, of 120 registers
     - -1.5 to +1.0 / -2.3 to +1.5 ps, of 82 registers
     - flow's clock report
   * - Clock slew at the registers, TT
     - 26.5 ps at worst over both clocks (limit 60 ps)
     -
     - whole sign-off of 15bbbe1

The sign-off's mean lies midway between the early and late arrivals, while the flow's clock report gives late arrivals alone, with their own mean (357.4 ps at SS and 211.3 ps at FF for ``clk``).
The flow's report counts the registers of the functional ports only (120 and 82), and the sign-off counts more (136 and 83).
No register range is known at TT, because the flow's clock report covers SS and FF only.
In the flow's report the tiles' registers stand 12.1 to 38.7 ps after the top's late mean at SS (2.0 to 20.5 ps at FF), and the SRAM's clock pins 37.5 ps after it (20.3 ps at FF).
Neither holds a port register.
A chip tree balanced to the clock pin rather than to the mean arrival would leave the cross-trigger outputs about 256 ps of their 591 ps at SS.
The pin capacitances and the clock tree paths that release 1.1 reads from the top's Liberty are not given here (see Hand-off views of release 1.2).

Scan chains
~~~~~~~~~~~

In this grade the top's own ``clk`` flops are cut, in order of x, into runs of equal size.
Each core chain therefore holds its tile chain's 1,855 flops and 101 or 102 of the top's, in place of the share of a column in release 1.1.
The lengths below are those that make checks on 15bbbe1 traced and shifted through the final netlists.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Through tiles
     - Length (flops)
   * - 0 to 3
     - ``clk``
     - 0 and 1
     - 1,956 each
   * - 4 to 7
     - ``clk``
     - 2 and 3
     - 1,956 each
   * - 8 to 11
     - ``clk``
     - 4 and 5
     - 1,956, 1,956, 1,956, 1,957
   * - 12 to 15
     - ``clk``
     - 6 and 7
     - 1,956, 1,956, 1,956, 1,957
   * - 16
     - ``hclk``
     -
     - 84

A load of the longest chain at 100 MHz takes about 20 us.

Power and drop
~~~~~~~~~~~~~~

Every workload of the bench runs the core clock at 800 ps.
The SRAM counts at 2.85 mW in this grade, release 1.1's 2.5 mW scaled by the clock and rounded up, and the whole sign-off and its drop analysis use that figure.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power at TT
     - Share of full load
     - Limit
     - Run
   * - full load (``test=workload``), standard cells
     - 79.08 mW
     - 100%
     -
     - make checks on 15bbbe1
   * - idle (``test=idle``), standard cells
     - 9.82 mW
     - 12.4%
     - 15%
     - make checks on 15bbbe1
   * - two-tile (``test=twotile``), standard cells
     - 22.94 mW
     - 29.0%
     - 35%
     - make checks on 15bbbe1
   * - full load, whole block
     - 82.1 mW, an estimate
     -
     -
     - whole sign-off of 15bbbe1

The whole sign-off's figure counts the top's own cells (9.52 mW), each tile at its own run's 7.86 mW, and the SRAM at 9.71 mW, its Liberty's power with the 2.85 mW added.
Its standard cells come to 72.4 mW against the 79.08 mW of make checks, and as in release 1.1 that difference between the two methods was not traced.
The power check's split of its figures, with its own SRAM estimate from the kit's Liberty beside them, is in ``runs/power_g125.rst``.
As in release 1.1, the two-tile figure was measured with the unused sample pins held at 0.
With the final layouts' delays at TT, full-load power of the grade rises by 7.4% to 84.92 mW and the ratios fall to 11.6% and 28.9% (``runs/power_glitch_g125.rst``), while the zero-delay figures above stay the sign-off figures.

The drop shares are those of release 1.1 (see Drop budget), and the drops below are at TT (0.7 V) with the activity of ``test=workload`` at 800 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at full load
     - VDD
     - VSS
     - Worst point
     - Run
   * - tile
     - 0.8% (5.6 mV)
     - 0.500% (3.50 mV)
     - 0.562% (3.93 mV)
     - VDD at a clock leaf buffer (45.20, 67.77), VSS at a composer register (48.03, 67.50), in um in the tile
     - whole sign-off of 15bbbe1
   * - top
     - 1.6% (11.2 mV)
     - 1.334% (9.34 mV)
     - 1.021% (7.15 mV)
     - VDD at a buffer of the SRAM's clock (315.74, 99.09), VSS at the SRAM (325.59, 87.79)
     - whole sign-off of 15bbbe1
   * - sum
     - 2.4%
     - 1.834%
     - 1.583%
     -
     - make checks on 15bbbe1 (IR sum)
   * - sum at 1.25 times full load
     - 3.0%
     - 2.29%
     - 1.98%
     -
     - the sum above, scaled by 1.25

The full load behind the top's drop is the whole sign-off's 82.1 mW, about 117 mA at 0.7 V or 8.4 mA per bump of each net.
Both worst points of the top lie at or beside the SRAM, so the top's drop rests on the SRAM's estimated power.
``runs/ir_tseq_top_g125.png`` shows the top's drop map.

Hand-off views of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` with the default ``SHIPPED_TOP`` (``tseq_top_g125``) collects release 1.2's views in ``build/handoff/g125``, the tile's in ``tseq_tile_g125`` and the top's in ``tseq_top_g125``, with the power figures beside them.
Every file name carries the grade's level name, but the cells keep theirs.
The GDS top cells, the LEF macros, the Liberty cells and the netlist modules are still ``tseq_top`` and ``tseq_tile``, as in release 1.1, so a chip library can hold only one release of the block at a time.
Each view is made as in release 1.1, with the limits given there.
The grade's views have not yet been written from the layouts of 15bbbe1, so no figure in this section is read from them.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Against release 1.1
   * - Layout
     - ``tseq_top_g125.gds``, ``tseq_tile_g125.gds``
     - new, from the layouts of 15bbbe1
   * - Abstract
     - ``tseq_top_g125.lef``, ``tseq_tile_g125.lef``
     - new, with release 1.1's outline and pins
   * - Netlist
     - ``tseq_top_g125.v``, ``tseq_tile_g125.v``
     - new, each proved equal to its RTL with ``scan_en`` at 0 by make checks on 15bbbe1
   * - Liberty
     - ``tseq_top_g125_SS.lib``, ``_TT.lib``, ``_FF.lib`` (libraries ``tseq_top_g125_SS``, ``_TT``, ``_FF``), and ``tseq_tile_g125_SS.lib``, ``_TT.lib``, ``_FF.lib`` (libraries ``tseq_tile_SS``, ``_TT``, ``_FF``)
     - new, at 800 ps. The tile's library names are those of release 1.1's tile views.
   * - Parasitics
     - ``tseq_top_g125.spef``, ``tseq_tile_g125.spef``
     - new
   * - Constraints of the top
     - ``g125/tseq_top_func.sdc``, ``g125/tseq_top_twotile.sdc``, ``g125/tseq_top_grade.sdc``, ``tseq_top_common.sdc``, ``tseq_top_shift.sdc``, ``tseq_top_g125_views.sdc`` and ``effective/MODE_CORNER.sdc``
     - new, except ``tseq_top_common.sdc`` and ``tseq_top_shift.sdc``, which are release 1.1's files unchanged
   * - Constraints of the tile
     - ``g125/tseq_tile_func.sdc``, ``_ports.sdc``, ``_shift.sdc``, ``_views.sdc`` and ``effective/MODE_CORNER.sdc``
     - new, with the tile's port budgets taken from the top's wires at 800 ps
   * - IR maps
     - ``tseq_top_g125.ir_VDD.csv``, ``_VSS.csv``, ``tseq_top_g125.ir.png``, and the same for ``tseq_tile_g125``
     - new, from the whole sign-off of 15bbbe1
   * - Power
     - ``power.txt``, ``power.json``, ``power.rst``
     - new, from make checks on 15bbbe1

The grade's mode files read ``tseq_top_common.sdc`` from the folder above them, so the constraint folders must be kept as shipped.
The top's Liberty is written under ``tseq_top_g125_views.sdc``, which holds the budgets above without driving cells.

Release 1.1's views stay as they were.
``make handoff SHIPPED_TOP=tseq_top_eco1`` still writes them to ``build/handoff/tseq_tile`` and ``build/handoff/tseq_top`` under their old names, from release 1.0's tile and the ECO's top.
The same make checks on 15bbbe1 found the GDS of both equal to release 1.1's, byte for byte.

Release 1.3: held cross-trigger
-------------------------------

Release 1.3 is the 1.25 GHz grade with a level trigger behind a new control bit, ``CTRL.TRIG_HOLD``.
The change is made by metal alone (``tseq_top_eco2``) on a base of the grade's top that carries spare cells (``tseq_top_spares``), built from release 1.2's sources with the grade's constraints and the same tile (``tseq_tile_g125``).
The Kintail-TSEQ specification, section "Late change 2: held cross-trigger", describes both steps, and the Kintail-TSEQ interface, section "Held trigger", gives the behaviour cycle by cycle.

The clocks, rates, port budgets and resets of release 1.2 hold unchanged.
The base is placed and routed again with its spares, so release 1.2's figures of timing, clock insertion, scan chain lengths, power and drop do not carry over to it.
Release 1.3's figures come from the whole sign-off of the base and of the ECO's top with ``--record`` (``runs/signoff.csv``) and from ``make checks`` on the ECO's top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 (``tseq_top_eco2``)
   * - setup at SS, worst path
     - +14.1 ps
     - +17.9 ps, on ``xtr_arm`` into its register
   * - hold at FF, worst path
     - +8.2 ps
     - +7.8 ps, on ``xtr_arm`` into its register
   * - ``xtr_trig`` output at SS
     - +76.0 ps (+64.5 ps in the base)
     - +48.2 ps, since its register's output now also feeds the select
   * - top's static drop, VDD and VSS
     - 1.33%, 1.02%
     - 1.18%, 1.02%
   * - summed drop with the tile
     - 1.83%, 1.58%
     - 1.68%, 1.58%
   * - idle and two-tile power
     - 12.4% and 29.0% of 79.08 mW
     - 12.2% and 29.0% of 78.95 mW
   * - longest scan chain
     - 1,957 flops
     - 1,959 flops, the spare flops included

Level trigger
~~~~~~~~~~~~~

With ``TRIG_HOLD`` clear nothing changes, and ``xtr_trig`` is release 1.2's one-cycle pulse.
To get the level, software writes ``CTRL`` with both ``ENABLE`` and ``TRIG_HOLD`` set (0x3) before the arm.
A write of ``CTRL`` stores both bits, so software that changes one of them writes the other's value again.

``xtr_trig`` then rises with the trigger, 11 cycles after its group reached the south pins as before, and stays high with ``xtr_trig_pos`` until the arm request is seen low.
It falls at the first ``clk`` edge after the edge at which ``xtr_arm`` is seen low, or after the edge that stores a write clearing ``ENABLE``.
A disarm in the cycle right after the trigger therefore leaves a level of one cycle, so the trigger-distribution block gets the full level only if ``xtr_arm`` stays high until it has taken the trigger.
A trigger that a group still in the pipeline gives after the disarm does not reach ``xtr_trig``, but it still loads ``xtr_trig_pos``.
The trigger-distribution block should therefore take the position only while ``xtr_trig`` is high.
The output still leaves from its register under the north pins, so its 591 ps budget outside the block is unchanged.

The core reset clears ``TRIG_HOLD`` and drops a held trigger, so software sets the bit again after every core reset.
``hresetn`` leaves both as they are.

Minimum low time of xtr_arm
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between two arms ``xtr_arm`` must be low for at least 11 core cycles (8.8 ns), that is at 11 consecutive ``clk`` edges at which the block samples it.
The last group of the old arm needs that long to leave the pipeline and meet the arm request at the trigger's register.
The same holds for a disarm by ``ENABLE``.
A faster re-arm gets what the interface's equation gives.
For example, after only two cycles low, a trigger of a group of the old arm can raise ``xtr_trig`` in the new arm and hold it there, while the records show that trigger as the old arm's.

Changes after release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

The tile has no spare cells.
It is held at 62% utilization within its locked outline, so any change inside it is a respin of the tile and of every top that instantiates it.
The top's spares allow metal-only changes of the classes in the spare plan (Kintail-TSEQ specification, section "Spare cells in the base"), such as a control register bit and its read-back, a record field, a counter bit or a select in front of a cross-trigger register.
A change that its cluster's spares cannot build is not a metal-only change.

Hand-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's hand-off is the ECO's top (``tseq_top_eco2``) with the grade's tile (``tseq_tile_g125``), which does not change.
The base's GDS checksum stands beside the views, because the base layers that are fabricated are the base's, and the ECO's top differs from the base in its metal alone.
The ECO's frozen check and its goals compare it with the base's routed layout in every cell, the clock tree, the ports, the pins and the outline, and in the wiring of every net outside the change.

Release 1.4: mode of the captured group
---------------------------------------

Release 1.4 is release 1.3's top with late change 3 made by metal alone (``tseq_top_eco3``), on the same base and tile, and a testbench that closes release 1.3's open cases.
It changes one outcome at the ports: the group that the edge registers capture at the edge that stores a ``MODE`` write now belongs to the old mode for its validity, ``DROP_COUNT`` and its last sample (Kintail-TSEQ interface, section "Mode change with groups arriving").
Releases 1.0 to 1.3 judged that group's validity and drop with the new mode while taking its last sample from the old one, which could give a false trigger at position 0 of the next arm's first live group.
Software that writes ``MODE`` only with no valid groups arriving, or that discards ``DROP_COUNT`` and the first trigger after a mode change, sees no difference.

The clocks, rates, port budgets, resets and the cross-trigger budget of release 1.3 hold unchanged.
Three spares of the resolve cluster are taken and eight nets routed on M2 to M7, so the top's netlist, DEF, SPEF and GDS change and the base's GDS stays as it was.
In the sign-off the top has +11.1 ps of setup at SS, on the new register's path into the write acceptance, and +7.8 ps of hold at FF; drop, power and the scan chains are release 1.3's.

The interface now also states the outcome wherever two requests meet, among them a record write meeting a removal at a full queue, a core-register access cut by ``hresetn``, traffic across the core reset's release, and the edge at which a register write is stored.
These are the RTL's behaviour in every release, now written down and tested.

Release 1.4's hand-off is ``tseq_top_eco3`` with ``tseq_tile_g125``, with the base's GDS checksum beside them as in release 1.3.

Release 2.0: 256-record derivative
----------------------------------

Release 2.0 ships ``tseq_top_q256``, a top built again from RTL at 800 ps on release 1.2's tile (``tseq_tile_g125``), with a queue of 256 records in two single-port SRAM banks and late changes 1 to 3 in its RTL.
The Kintail-TSEQ specification, section "Derivative with a 256-record queue", gives the reasons for the design.
Below is what differs for the chip from release 1.4 (``tseq_top_eco3``, 334.854 x 176.04 um).

The layout figures were read from a clean CI build at commit 9eeebf5 (its ``floorplan.log``, ``grid.log`` and ``final.def``), and ``runs/q256_floorplan.rst`` derives them.
The sign-off figures come from the release 2.0 run at f8a0d69 (``runs/release.rst``, ``runs/make_signoff_2.0.txt``), called "the release run" below; its top GDS has the sha256 (dc2f0f4a...) of that CI build's.
Its whole sign-offs gave SIGNOFF PASS for the tile and for the top, with 30 checks on the top, goals and record included.

Outline
~~~~~~~

The block is 343.17 x 176.04 um (60,412 um²), 8.316 um wider than release 1.4's.
The strip east of column 3 is widened from 12.0 um to 20.29 um to take both banks, and the height is unchanged.
The eight tiles stand at release 1.2's places, and the origin, R0 as the only orientation and the keep-outs are those of Outline and orientation.

East pins
~~~~~~~~~

The east pins move east with the edge, by 8.316 um, and keep their order, heights and layer.
The other 1,081 signal pins are at release 1.4's places, on the same layers, as a comparison of the two ``final.def`` files of the CI build showed.

.. list-table::
   :header-rows: 1

   * - Ports, from the south
     - Layer
     - Edge x (um)
     - Pin centres y (um)
     - Over
   * - ``rec_ready``, ``rec_valid``, ``rec_data[0]`` to ``[63]``
     - M6
     - 343.17
     - 77.008 to 87.504
     - bank 0
   * - ``hclk`` to ``hrdata[31]``, in release 1.4's order
     - M6
     - 343.17
     - 88.656 to 99.152
     - bank 1

Their wires cross the strip on M6 over the banks, which block M1 to M4 only and carry the grid's M5 straps.
The chip's wires must still arrive on M6, straight from the east.

Record banks
~~~~~~~~~~~~

The queue lies in two ``fakeram7_128x64`` banks (16.72 x 21.6 um, 128 words of 64 bits), one above the other in the strip.
Bank 0 holds the even records and bank 1 the odd ones.

.. list-table::
   :header-rows: 1

   * - Bank
     - Instance
     - Orientation
     - x (um)
     - y (um)
   * - 0
     - ``u_record_ram.u_bank0``
     - R0
     - 321.408 to 338.128
     - 66.048 to 87.648
   * - 1
     - ``u_record_ram.u_bank1``
     - MX
     - 321.408 to 338.128
     - 88.632 to 110.232

Both stand 3.564 um east of column 3 and 5.042 um inside the east edge, with a gap of 0.984 um between them.
Bank 1 stands 0.024 um above the macro grid, where its mirrored pins meet the M4 tracks.
Rows and taps keep a halo of 1 um around each bank and the power grid one of 0.5 um.
The LEF of the banks obstructs M1 to M4 over each whole bank, and while routing the flow also closes M5 along each bank's west edge, where its pins are, so every pin is reached on its own M4 track.

The banks' LEF and Liberty are the kit's own views, and the kit has no layout of them, so their cells in the top's GDS are empty and the chip must supply one.
Their Liberty is typical only, and the block derates it by 10% at every corner.

Power and drop
~~~~~~~~~~~~~~

Each bank is on the grid through its M4 supply pins, crossed by M5 straps (0.216 um every 1.08 um) that climb to the M8 mesh.
The mesh and the bump rule are release 1.4's, but the 7 by 4 array is centred on the wider outline, so bump (i, j) is at x = 21.585 + 50i, y = 13.02 + 50j um (``flow/top/bumps.tcl`` on this outline).
The drop analysis feeds 230 VDD and 240 VSS points under the pads (``grid.log`` of the CI build).

.. list-table::
   :header-rows: 1

   * - Figure at TT
     - Release 1.4
     - Release 2.0
   * - Full load, standard cells, zero delay
     - 79.77 mW (``runs/power_glitch_eco3.rst``)
     - 80.72 mW (release run, power check)
   * - Idle and two-tile, of full load
     - 12.1% and 28.5% (``runs/power_glitch_eco3.rst``)
     - 12.6% and 29.3% (release run, power check)
   * - Full load with the layouts' delays
     - 86.52 mW (``runs/power_glitch_eco3.rst``)
     - 87.82 mW, idle 11.6% and two-tile 29.3% (``runs/power_glitch_q256.rst``)
   * - Full load, whole block, an estimate
     - 82.06 mW (whole sign-off, ``runs/signoff.csv``)
     - 86.67 mW (release run, whole sign-off)
   * - Top's static drop, VDD and VSS
     - 1.18%, 1.02% (see Release 1.3)
     - 1.281% (8.97 mV), 1.215% (8.50 mV) (release run, whole sign-off)
   * - Sum with the tile, VDD and VSS (limit 2.4%)
     - 1.68%, 1.58% (see Release 1.3)
     - 1.784%, 1.779% (release run, IR sum)

The whole sign-off counts each tile at 7.971 mW and the banks at their Liberty's power.
The worst VDD point is a cell beside bank 0 (319.30, 79.11), and the worst VSS point is bank 1 (329.77, 99.82), so the top's drop rests on the banks' estimated power.

Record stream timing
~~~~~~~~~~~~~~~~~~~~

The port budgets are the grade's.
``constraints/q256`` and ``constraints/handoff/tseq_top_q256_views.sdc`` set the record ports as release 1.4's files do.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Release 1.4
     - Release 2.0
     - Minimum
   * - ``rec_ready``
     - in
     - 400 ps (50%)
     - 400 ps (50%)
     - 0
   * - ``rec_valid``, ``rec_data``
     - out
     - 400 ps (50%)
     - 400 ps (50%)
     - 0

They count from the mean clock arrival at the top's registers, which in the release run's whole sign-off is 352, 265 and 216 ps for ``clk`` at SS, TT and FF, and 139, 103 and 83 ps for ``hclk``.

``rec_ready`` now reaches each bank's chip enable (``ce_in``) through the last gate of the enable logic (Kintail-TSEQ specification, section "Chip enables").
The queue stores every arriving record in its slot, so ``rec_ready`` drives only the head's enables and the two chip enables (Kintail-TSEQ design review, row 44).
The banks' address, write and chip enable pins also see a longer path than release 1.4's, from the removal counters through the bank compare and the read ahead's address (row 45).
In the release run's sign-off, setup at SS (func) from ``rec_ready`` leaves +12.3 ps at bank 1's chip enable and +22.9 ps at bank 0's.
Release 1.2's sign-off left +27.5 ps on the matching path into the register file.
The 400 ps outside the block at ``rec_ready`` is therefore a firm limit.
The whole top's worst setup path is still ``xtr_arm`` (+7.9 ps at SS), and its worst hold path a scan input (+8.3 ps at FF).

Software-visible differences
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports, register map and outcomes are release 1.4's except for these (Kintail-TSEQ interface, section "256-record derivative"):

* ``STATUS.COUNT`` takes bits 24:16 and counts 0 to 256.
* The queue is full at 256 records, and the full-queue rules hold with 256 in place of 128.
* The BIST runs over both banks and keeps ``BIST.BUSY`` high for 1,542 ``clk`` cycles, against 774.
* ``BIST_LOG.ADDRESS`` takes bits 7:0 and gives the record address, where bit 0 names the bank and bits 7:1 the row.

Hand-off views of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` with the default ``SHIPPED_TOP`` (``tseq_top_q256``) collects the views in ``build/handoff/2.0``, the top's in ``tseq_top_q256`` and the tile's in ``tseq_tile_g125``, with ``power.txt``, ``power.json`` and ``power.rst`` beside them.
The tile's views are release 1.2's, and the top's GDS of the release run has sha256 ``dc2f0f4ad83ca0ba1888c9ba460c01765afa4c3e0cb0ecf189b9355ab958ab66``.
File names carry the level name, and the cells keep theirs (``tseq_top``, ``tseq_tile``).

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``tseq_top_q256``
   * - Layout
     - ``tseq_top_q256.gds``, with the banks as empty cells
   * - Abstract
     - ``tseq_top_q256.lef``
   * - Netlist
     - ``tseq_top_q256.v``, which instantiates ``tseq_tile`` and ``fakeram7_128x64``
   * - Liberty
     - ``tseq_top_q256_SS.lib``, ``_TT.lib``, ``_FF.lib`` (libraries ``tseq_top_q256_SS``, ``_TT``, ``_FF``)
   * - Parasitics
     - ``tseq_top_q256.spef``
   * - Constraints
     - ``q256/tseq_top_common.sdc``, ``_func``, ``_twotile``, ``_shift`` and ``_grade``, ``tseq_top_q256_views.sdc`` and ``effective/MODE_CORNER.sdc``
   * - IR maps
     - ``tseq_top_q256.ir_VDD.csv``, ``_VSS.csv`` and ``tseq_top_q256.ir.png``

The chip times the block's Liberty against ``tseq_top_q256_views.sdc``, which holds the budgets above without driving cells.
To time the block from its netlist and parasitics, use the files in ``q256/``, which read their own ``tseq_top_common.sdc`` from the same folder, or ``effective/MODE_CORNER.sdc`` for a timer without the sign-off command that places the budgets.
Release 1.4's ``g125`` files do not fit this block, because their shared file derates the register file and not the banks.

Release 2.1: power recovery
---------------------------

Release 2.1 ships ``tseq_tile_lp`` and ``tseq_top_lp`` in release 2.0's place (Kintail-TSEQ specification, section "Power recovery: release 2.1").
Its function at every port in every cycle is release 2.0's: the top's RTL is release 2.0's, and the tile's RTL too; what changed is the tile's synthesis and sizing and the thresholds of the top's registers away from its ports.

Drop-in
~~~~~~~

The outline, the pins, their layers and places, the banks' places and the bump array are release 2.0's.
The tile's abstract is release 2.0's byte for byte, and the top keeps release 2.0's netlist, placement, clock tree and routes, so the top's abstract equals release 2.0's in size and in all 1,237 pins, their directions, layers and shapes (``make check-lef-lp``, which fails on a copy with ``rec_valid`` moved 0.128 um).
The mean arrival of ``clk`` and ``hclk`` at the top's registers is release 2.0's: in each corner's timing view, written as the hand-off writes it, the clock-to-output arcs of ``clk``'s 91 outputs move by -0.31, -0.25 and -0.22 ps on average at SS, TT and FF, and those of ``hclk``'s 35 outputs by -0.02 ps or less (``make check-arrival-lp``, against release 2.0's views of the same build).
The 230 registers at the ports keep release 2.0's cells, so the timing at the pins is release 2.0's: the release 2.0 section's port budgets and ``rec_ready`` paths stand.

What changed inside
~~~~~~~~~~~~~~~~~~~

- The tile is synthesized weighing power by the activity of its ports in the bench's full-load run, and its clock tree and global route stages give the setup slack beyond their repair to smaller and regular-threshold cells. Its registers are clocked 8 to 17 ps later at SS than release 2.0's, inside the tile's abstract timing.
- 1,720 of the top's registers away from the ports are regular-threshold twins of release 2.0's, with the same footprints and pins.
- The top's ECO stage holds hold at 3 ps or more at FF in the flow's timing, where release 2.0's held 5 ps: three sample inputs of tiles 1 and 6 have 3.5 to 4.6 ps.

Power and drop
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Tile, whole sign-off at full load
     - 7.97 mW
     - 7.66 mW (goal 7.17 mW, open)
   * - Own check at TT, full load, idle, two-tile (standard cells)
     - 80.72, 10.17, 23.65 mW
     - 78.47, 10.21, 22.97 mW
   * - Full load with the layouts' delays
     - 87.82 mW
     - 84.99 mW
   * - Tile's static drop
     - release 2.0's tile sign-off
     - IR check passed in the tile's whole sign-off

The banks count as before. The top's whole sign-off, with its drop and its power at full load, had not finished when these notes were written (``runs/release.rst``, section "Release 2.1"), so the summed drop of tile and top is not given here.

Hand-off
~~~~~~~~

``make handoff`` with the default ``SHIPPED_TOP`` (``tseq_top_lp``) collects the views in ``build/handoff/2.1``, named ``tseq_tile_lp`` and ``tseq_top_lp``, as for release 2.0; it needs both levels' whole sign-offs and was not run yet.

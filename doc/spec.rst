Kintail-TSEQ specification
==========================

Kintail-TSEQ is the trigger sequencer of a 35.2 GS/s logic-analyzer acquisition ASIC, built in ASAP7 and clocked at 1.1 GHz (909 ps).
Each core cycle it takes a group of 32 consecutive samples of 32 channels, steps a trigger state machine of up to 16 states through all 32 samples, and reports the new state, the trigger and the trigger's position in the group.
Each change of state is written as a record with a 48-bit timestamp into a queue, which is read over AHB-Lite or streamed to the capture controller.
It takes one group each cycle and does not stall its input.
A second speed grade of the same design runs at 1.25 GHz (800 ps), and section "Speed grade 2: 1.25 GHz" gives what it changes.

The ports and registers, and what can be seen at them, are given in the Kintail-TSEQ interface, which the RTL, the testbench and the constraints all follow.
This specification explains how the design produces that behaviour and derives its main sizes and margins.
Figures that only a run can give are marked as estimates from the plan until that run has been made.

Splitting the sequencer
-----------------------

A sequencer that steps one sample at a time would need 32 dependent table lookups within one 909 ps cycle.
We run it speculatively instead.
The group is cut into eight slices of four samples, and each slice goes to a tile.
The tile runs sixteen copies of the sequencer side by side, one for each state the sequencer could be in when the slice starts, which spares it from knowing the real state.
Its result is a map that gives, for each entry state, the exit state after the four samples and the first sample (if any) after which a trigger state was reached.
The top joins the eight maps into one map for the whole group and then looks up the real entry state, which is the state after the previous group.

Inside a tile each sample goes through eight pattern units, which compare it with the previous sample and give eight match bits.
The match byte indexes the code table (256 entries of 4 bits) and gives an event code.
The event code selects one column of the transition table (16 states by 16 events, 4 bits each), and that column is the sample's next-state function.
The trigger mask marks the trigger states, and a copy hits at the first sample after which its state is a trigger state.

At 16 states a map entry has 7 bits: the exit state (4 bits), a hit bit and the index of the first hitting sample (2 bits).
The tile map has 16 x 7 = 112 bits.

Joining two maps
~~~~~~~~~~~~~~~~

Let A be the map of the earlier samples and B the map of the later ones.
For entry state ``e`` the earlier samples end in ``m = A.exit[e]``, and the joined entry is:

* exit ``B.exit[m]``,
* hit ``A.hit[e] or B.hit[m]``,
* index taken from A with a 0 in front when A hit, otherwise from B with a 1 in front when B hit, and 0 when neither hit.

Because joining is associative, the eight tile maps are combined in a tree of seven composers in three levels, which pipelines like any other logic.
Only the final lookup by the real state is a loop.
The index grows by one bit per level, from 2 bits in the tile to 3, 4 and 5 bits in the top.
The entries are then 8, 9 and 10 bits wide, and the group map has 160 bits.
One composer module (``tseq_compose``, with the index width as its parameter) serves both levels.
Inside the tile it joins the four one-sample functions, first in two pairs and then into the tile map.

Example
~~~~~~~

Take a three-state sequencer that triggers on event Y after event X, where O stands for any other event.
State 2 is the only trigger state.

=====  ===  ===  ===
State  X    Y    O
=====  ===  ===  ===
0      1    0    0
1      1    2    0
2      1    0    0
=====  ===  ===  ===

A four-sample group with events Y, X, Y, O is cut into two halves.
The first half (Y, X) gives map A and the second half (Y, O) gives map B.
Indexes are local to each half, and the joined index counts from the first sample of the group.

=====  =====================  =====================  =====================
Entry  A: exit, hit, index    B at A's exit          Joined
=====  =====================  =====================  =====================
0      1, no, 0               0, yes, 0              0, yes, 2
1      1, yes, 0              0, yes, 0              0, yes, 0
2      1, no, 0               0, yes, 0              0, yes, 2
=====  =====================  =====================  =====================

If the previous group ended in state 0, the lookup takes row 0 and the sequencer triggers at sample 2.
Stepping one sample at a time gives the same answer.
From state 0 the sequencer stays in 0 after Y, moves to 1 after X and to 2 after the second Y, which is the trigger, and returns to 0 after O.
The whole group is applied, and the state after the group is 0 although the group triggered.

Units
-----

=====  ==================  ==================================================================================
Level  Unit                Contents
=====  ==================  ==================================================================================
tile   sample input        registers for the four samples, the previous sample and the valid
tile   pattern match       eight pattern units for each of the four samples
tile   code table          256 x 4 flop array and four 256:1 lookups
tile   transition table    16 x 16 x 4 flop array and four column selects
tile   tile compose        joins the four one-sample functions into the tile map, with the trigger index
tile   tile configuration  decode of the broadcast write, one clock gate per configuration word,
                           pattern and trigger-mask registers
top    compose tree        seven composers in three levels
top    resolve             state register, lookup of the group map, arm and trigger qualification,
                           cross-trigger outputs
top    timestamp           48-bit counter of core cycles
top    record              record builder, queue control, loss count and stream port
top    record RAM          wrapper of the 128 x 64 two-port SRAM (``fakeregfile_128x64``)
top    memory BIST         March test of the SRAM through its wrapper
top    AHB-Lite            subordinate on ``hclk`` and its half of the clock-domain crossing
top    registers           control and status in the core domain, and the broadcast pipeline to the tiles
both   wrappers            clock gate, synchronizer and reset synchronizer
                           (``tseq_clock_gate``, ``tseq_sync``, ``tseq_reset_sync``)
=====  ==================  ==================================================================================

SRAMs, clock gates and synchronizers are used only through these wrappers.

Pipeline
--------

Each stage is one core cycle.
A group is captured at edge ``t`` at the tile inputs, as in the Kintail-TSEQ interface, and stage ``n`` is loaded at edge ``t+n-1``.

=====  ======  =====  ==========================================================
Stage  Edge    Where  Work
=====  ======  =====  ==========================================================
1      t       tile   sample input registers
2      t+1     tile   pattern units, 32 match bits
3      t+2     tile   code lookups, four event codes
4      t+3     tile   column selects, four next-state functions
5      t+4     tile   two pairwise joins
6      t+5     tile   tile map register (``map_out``)
7      t+6     spine  level 1, the two tiles of a column (8 samples)
8      t+7     spine  level 2, two columns (16 samples)
9      t+8     spine  level 3, the whole group (32 samples)
10     t+9     spine  resolve loop
11     t+10    spine  cross-trigger output registers
=====  ======  =====  ==========================================================

The trigger leaves at edge ``t+10``, 11 cycles after its group reached the south pins.
The limit is 14 cycles from the south pins to the trigger output, which leaves three stages for timing repair.
We keep them in reserve for the north row's sample wires, the compose tree or the ports, wherever the first routed timing shows the need.
The resolve loop must stay within one cycle.
It runs from the state register through the lookup of the group map by that state and the arm and trigger qualification back to the state register.

A live bit travels in the top beside each group, from stage 1 to the resolve.
It is set when all fed ``smp_valid`` bits of the group are high and the sequencer was armed when the group was captured.
The resolve steps the state, triggers and writes a record only for a live group.
An invalid group, or a stale map held in a clock-gated stage, thus acts as the identity map.
A group whose fed valid bits disagree is dropped whole and counted.
A start bit travels with the first live group of each arm and makes the resolve enter that group in ``INIT_STATE`` instead of the state register.

The previous sample of tile 0 is the last sample of the last valid group (sample 31, or sample 7 in two-tile mode).
It is held in a top register that loads only on valid groups and is not gated with the tiles.
Any other tile ``k`` takes sample ``4k-1`` straight from the pins.

The timestamp counter starts from 0 at the edge on which the core leaves reset.
The counter is reset to minus the fixed number of cycles from capture to the record builder, so its value at the builder is already the group's timestamp, and no timestamp travels down the pipeline.

Modes
-----

=======  ======================  ===========================================================
Mode     What runs               Notes
=======  ======================  ===========================================================
func     all eight tiles         one 32-sample group a cycle (35.2 GS/s)
twotile  tiles 0 and 1           one 8-sample group a cycle (8.8 GS/s), the other tiles and
                                 their composers clock-gated
shift    scan shift at 100 MHz   both clocks at 10 ns
=======  ======================  ===========================================================

In two-tile mode only ``smp_data[255:0]`` and ``smp_valid[1:0]`` are used.
The level-2 and level-3 composers take the identity map (exit equal to entry, no hit) in place of their unfed operand.
The latency is the same as in func mode, and the 5-bit trigger index takes values 0 to 7.
``MODE`` can be written only while the sequencer is quiescent, which keeps the mode steady under a live group.
The tile does not see the mode and has only the func and shift modes.

Clocks and resets
-----------------

=======  =======================================  =====  =====  =====================================================
Clock    Period                                   Setup  Hold   Enters at
=======  =======================================  =====  =====  =====================================================
clk      909 ps (func, twotile), 10 ns (shift)    30 ps  8 ps   north edge, above the channel between columns 1 and 2
hclk     2.5 ns (func, twotile), 10 ns (shift)    75 ps  75 ps  east edge, at the spine's height
=======  =======================================  =====  =====  =====================================================

The setup and hold columns are the clock uncertainties.
Setup is timed at the slow corner (SS, 0.63 V, 100 C), and hold at both the slow and the fast corners.
The two clocks are asynchronous.

Clock tree
~~~~~~~~~~

``clk`` comes down the channel between columns 1 and 2 to the spine and spreads east and west along it.
The tree is symmetric about the tiles, and its longest branch is half the die.
Each tile's clock passes through a gate in the spine and enters the tile at the middle of its west edge, and both rows see the same wire length from the spine.
The cross-trigger registers sit near the mean clock arrival.
Port budgets are counted from the mean clock arrival at the top's registers, which takes the insertion delay of the tree out of them.
``hclk`` enters at the east edge and feeds only the AHB-Lite subordinate and its half of the crossing at the east end.

Clock-domain crossing
~~~~~~~~~~~~~~~~~~~~~

All configuration lives in the core domain, and each register access crosses between the domains once, through a four-phase request and acknowledge handshake.
The subordinate holds the address, the direction and the write data in ``hclk`` registers and raises the request.
The core side sees the request through a two-flop synchronizer (``tseq_sync``), performs the access, holds the read data and the response in ``clk`` registers and raises the acknowledge.
The subordinate sees the acknowledge through a second synchronizer, ends the transfer and drops the request, and the core drops the acknowledge once it sees the request low.
The handshake returns to zero, and after a reset or a withdrawn transfer neither side starts a new request before it has seen the other side's line low.
A late acknowledge cannot then complete a later transfer.

Paths between the domains are constrained with a maximum delay of one ``clk`` period, and their hold checks are cut.
The bundle is held stable from the request until the acknowledge has been seen, which is at least two destination edges after the request.
The bound keeps the bundle's skew well inside that window.

Core reset
~~~~~~~~~~

``rst_n`` is asserted asynchronously and released through ``tseq_reset_sync``, which lets go on the second ``clk`` edge.
The release is then delayed further, and the core leaves reset at the eighth rising ``clk`` edge after ``rst_n`` rises.
While the core is in reset all tile clock gates are open, and the registered reset reaches each tile's edge register and valid pipeline before any tile clock can stop.
In silicon the first synchronizer stage can add one edge when ``rst_n`` rises close to a ``clk`` edge.

A core reset alone leaves the ``hclk`` domain running.
The subordinate sees the core as in reset from the moment ``rst_n`` falls, because a second reset synchronizer on ``hclk`` is cleared asynchronously by ``rst_n``.
Even a pulse shorter than an ``hclk`` period is caught in this way.
The subordinate keeps that view until the core's release has crossed back through a two-flop synchronizer, up to three ``hclk`` cycles after the core leaves reset.
Meanwhile any AHB-Lite access ends with ERROR at once, and an access that was waiting on the core ends with ERROR.
The stream holds ``rec_valid`` low, and the sample and cross-trigger inputs are ignored.
The tables, patterns and trigger mask have no reset and keep their contents.
A tile configuration write cut by a core reset may or may not have been stored, and software must write that word again.
The Kintail-TSEQ interface, section "Core reset", lists what the reset clears.

AHB-Lite reset
~~~~~~~~~~~~~~

The fabric releases ``hresetn`` on an ``hclk`` edge, and a manager may start a transfer in the next cycle.
The subordinate uses ``hresetn`` directly as its synchronous reset, because a synchronizer would hold it in reset for two more edges and lose that transfer.
The port is timed against ``hclk`` like the other AHB-Lite inputs.
An AHB-Lite reset alone leaves the core running with all its registers.
While ``hresetn`` is low the subordinate drives ``hreadyout`` high and ``hresp`` low.
A core register write that meets ``hresetn`` may or may not take effect.

In test mode ``test_mode`` makes the reset synchronizers pass ``rst_n`` straight through, and ``scan_en`` opens all clock gates.

Clock gating and power
----------------------

Two power ratios are required, both for standard-cell power at the typical corner with activity from the testbench.

=========  =================================================  ==================  =====
Workload   Activity                                           Run                 Limit
=========  =================================================  ==================  =====
full load  random samples, all pattern units live, tables     ``test=workload``   100%
           that change state nearly every sample
idle       disarmed, samples still streaming                  ``test=idle``       15%
two-tile   two-tile mode, tiles 0 and 1 fed                   ``test=twotile``    35%
=========  =================================================  ==================  =====

The power is saved by these gates:

* The top gates the clock of each tile.
  A tile's gate opens when an arm reaches stage 1 in a mode that feeds the tile and closes once the last live group has left the tile.
  It is also open while a configuration write is on its way to the tiles and while the core is in reset, to avoid losing a broadcast or a synchronous reset.
* The top gates each composer branch in the same way, a level-1 composer with its column and the level-2 and level-3 composers with the columns that feed them.
* Inside the tile each configuration word has a clock gate driven by its write enable, and each pipeline stage is gated by the valid bit that travels with it.
* The SRAM is enabled only on an access.

In idle all tile and composer clocks are stopped.
What still switches is the clock trunk up to the gates, the top's ungated registers (valid and live bits, tile 0's previous sample, the timestamp, the arm and the control registers) and the sample wires from the pins to the tiles' input registers, which keep toggling with the streaming samples.
Leakage counts as well.
In two-tile mode the two fed tiles run at full activity, together with the level-1 composer of column 0, the fed halves of the level-2 and level-3 composers, the resolve and the record logic.

The table below is our estimate from the plan, to be replaced by the power analysis of the three runs.
It assumes that the tiles take about 85% of full-load power, since they hold 91% of the cells and nearly all the clocked registers.

==============================================================  ========  =========
Part (share of full-load standard-cell power)                   Idle      Two-tile
==============================================================  ========  =========
fed tiles (two of eight)                                        0         21%
active composers, resolve and records                           0         5%
clock trunk and the top's ungated registers                     3%        3%
sample wires and their buffers (unfed tiles in two-tile mode)   4%        up to 3%
leakage                                                         1 to 4%   1 to 3%
total                                                           8 to 11%  30 to 35%
==============================================================  ========  =========

The idle ratio has a comfortable margin.
The two-tile ratio has very little, because two tiles at full activity already take about 21%.
It is met only if the unfed operands of the level-2 and level-3 composers are constant, the unfed columns stay gated and the stopped tiles leak little, which is the main reason to keep SLVT out of the tiles.
The share of the unfed sample wires depends on what the front end drives on those pins in two-tile mode.

Records and control
-------------------

Records
~~~~~~~

The resolve sends only the old and new state, the hit bit and the position east along the spine (about 16 bits).
The record builder at the east end adds the timestamp and the overflow flag and writes the record into the SRAM, which has one write port and one read port.
The queue control keeps a write pointer, a read pointer and a count from 0 to 128.
A record can be read no earlier than the cycle after it was written, to avoid reading an SRAM entry in the cycle that writes it.
The queue does not stall the samples.
When it is full, new records are dropped and counted in ``LOST_COUNT``, and the next record written carries the overflow flag.

The queue drains to the stream or to AHB-Lite reads, as ``DRAIN`` selects.
With ``rec_ready`` held high the stream moves one record a cycle, and the queue cannot fill while records are written at most once a cycle.
In AHB-Lite drain the read of ``REC_HI`` removes the head record, and the Kintail-TSEQ interface, section "Register map", gives how software reads a record.
The record format and the stream rules are given in the Kintail-TSEQ interface, section "Records".

Configuration writes
~~~~~~~~~~~~~~~~~~~~

Table, pattern, trigger-mask, ``MODE`` and ``INIT_STATE`` writes are accepted only while the sequencer is quiescent.
Quiescence is defined in the Kintail-TSEQ interface, section "Accepted writes".
``DRAIN`` and ``BIST`` writes also need ``rec_valid`` low, because the head record on the stream would otherwise have no owner.
A write that is not accepted ends with ERROR and changes nothing.
Because a write needs the arm request low and an arm needs an empty broadcast pipeline, a write and an arm cannot meet in one cycle.

Registers of the top are written in the core domain directly.
Tile words go down the broadcast pipeline along the spine to all eight tiles at once, as ``cfg_valid``, ``cfg_addr`` and ``cfg_data``.
The core acknowledges a tile write only after the broadcast has reached all eight tiles and they have stored it.
OKAY then means that all tiles hold the new word, and the next live group sees it.
The tiles have no read port, which makes the tile configuration write-only, and reads of it return zero with OKAY.
The top's registers can be read back.

Arming and BIST
~~~~~~~~~~~~~~~

The arm request is the AND of ``xtr_arm`` and ``CTRL.ENABLE``, with ``xtr_arm`` registered at the port.
An arm takes effect only once the core has left reset, the broadcast pipeline is empty, the BIST is idle and the arm request has been low since the last trigger.
No live group can then meet a half-written table.
One arm gives at most one trigger, after which the sequencer halts until the arm request has been low.
The exact cycles are given in the Kintail-TSEQ interface, section "Arming".

The memory BIST runs a March test over all SRAM entries through the wrapper.
While it runs the queue holds no records and the sequencer cannot be armed, and when it ends the queue is empty.

Partitions
----------

The design has two sign-off levels.
The tile is hardened once and placed eight times as a macro.
The top holds the spine logic (14,542 cells at the first synthesis, against the plan's estimate of 28,000), the SRAM and the eight tiles.
Each level alone fits the sign-off capacity of about 110,000 cells on ASAP7, and a project script times the whole design flat.
The tile is instantiated without a parameter override, because sign-off reads the tile's RTL as the top instantiates it.

=============  ===========================================================================
Name           Value
=============  ===========================================================================
levels         ``tseq_tile``, ``tseq_top`` (also the top modules)
modes          func, twotile and shift at the top, func and shift at the tile
clocks         ``clk``, ``hclk``
power nets     ``VDD``, ``VSS``
SRAM macro     ``fakeregfile_128x64``
bench runs     ``test=workload`` (full load), ``test=idle``, ``test=twotile``
bench figures  ``FIGURE groups_per_cycle``, ``FIGURE trigger_latency_cycles`` (workload run)
=============  ===========================================================================

Floorplan
---------

The die is about 1.9 times as wide as it is high.
The tiles stand in two rows of four, south and north of a horizontal spine that holds the top's logic.
Column ``c`` (0 to 3 from the west) holds tile ``2c`` in the south row and tile ``2c+1`` in the north row.
The level-1 composer of a column then joins two tiles that face each other across the spine, two-tile mode uses only column 0, and each tile's previous sample lies on the pins beside its samples.
The SRAM stands upright in a strip east of column 3.

::

                          clk, rst_n, xtr_*
                                  |
           +--------+  +--------+  +--------+  +--------+
           | tile 1 |  | tile 3 |  | tile 5 |  | tile 7 |  +--+
           +--------+  +--------+  +--------+  +--------+  |  |
      test     A         A   B    C    B   A       A  D    |S |  AHB-Lite,
      ports                                                |  |  stream
           +--------+  +--------+  +--------+  +--------+  +--+
           | tile 0 |  | tile 2 |  | tile 4 |  | tile 6 |
           +--------+  +--------+  +--------+  +--------+
            0 to 7      8 to 15     16 to 23    24 to 31
                            samples (south edge)

      A  level-1 composer          B  level-2 composer
      C  level-3 composer, resolve and cross-trigger registers
      D  record builder, timestamp, queue, BIST, AHB-Lite, registers
      S  SRAM

Tile side
~~~~~~~~~

The tile is square and sized so that its standard cells and taps fill 62% of it, because the copies' selects are mux-heavy and bound by wiring.
The plan estimated 34,000 cells at about 0.146 um² each, which gave a side of about 90 um.
The first synthesis at 16 states gave 15,511 cells and 2,493 um² (see the run records, "First synthesis and the sizing parameter").
The floorplan adds the scan flops and about 4% for the buffers that placement repair adds, and sizes the core from that area:

::

   cells        2,493 um2 synthesized, with scan flops and repair  =  about 2,900 um2 placed
   tile area    2,900 um2 / 0.62                                   =  about 4,700 um2
   core side    68.58 um, die side 70.74 um with the edge for pins

The placed tile fills 61.6% of its core, and 65.5% after the clock tree and hold repair.

Outline
~~~~~~~

The channels between tiles are at most 10 um wide, the edges keep about 5 um for pins and their wiring, and the SRAM strip is 12 um wide.
Columns are placed on a 0.576 um grid, which makes the channel 9.90 um and the column pitch 80.64 um.

::

   width    W = 5.18 + 3 x 80.64 + 70.74 + 12 + 5  =  334.85 um
   height   H = W / 1.9, to a pair of rows          =  176.04 um  (ratio 1.902)
   spine    S = 24.30 um, between y = 75.92 and 100.22 um
   die      334.85 um x 176.04 um, 0.059 mm2

=============  ====================  ====================
Region         x (um)                y (um)
=============  ====================  ====================
column 0       5.18 to 75.92
column 1       85.82 to 156.56
column 2       166.46 to 237.20
column 3       247.10 to 317.84
SRAM strip     317.84 to 329.85
south row                            5.18 to 75.92
spine                                75.92 to 100.22
north row                            100.22 to 170.96
=============  ====================  ====================

With the plan's 90 um tile the same rules gave 411.2 x 216.5 um and a spine of 26.4 um.

The spine has about 7,800 um² between the columns, against about 3,100 um² of the top's placed cells.
Its height is set by the outline and its wiring, not by its cells.

SRAM
~~~~

The SRAM (``fakeregfile_128x64``, 8.36 um wide and 33.6 um high) must stand upright, because the fins of a FinFET process all run one way and a rotated macro cannot be built.
It is placed at R0 in the strip east of column 3, 3.56 um from the column, with its lower left corner at (321.41, 71.23) um.
All its pins lie on its west edge on M4 and face the east end of the spine, where the record logic sits.
It spans the spine's height and about 5 um above and below it.
The write mask is tied, because records are written whole.
The macro's abstract also allows R90, and the floorplan check accepts only R0, R180, MX and MY.
The macro blocks M1 to M4, and the east-edge signals cross the strip above it on M6.

Placement along the spine
~~~~~~~~~~~~~~~~~~~~~~~~~

The level-1 composer of each column lies above that column.
The level-2 composers lie beside the level-1 composers of columns 1 and 2, and the level-3 composer, the resolve loop and the cross-trigger registers sit at the middle, under the clock entry.
The east end holds the record builder with the timestamp counter, the queue control, the BIST, the stream port, the AHB-Lite subordinate, the registers and the root of the configuration broadcast.
Tile 0's previous-sample register lies above column 0.

Pins
~~~~

=====  ==========================================================================================
Edge   Pins
=====  ==========================================================================================
south  ``smp_data`` and ``smp_valid``, the 256 sample bits of column ``c`` under column ``c`` in
       sample order
north  ``clk``, ``rst_n`` and the cross-trigger ports, above the channel between columns 1 and 2
east   AHB-Lite and the record stream, at the spine's height
west   test ports, at the spine's height
=====  ==========================================================================================

All tiles stand in the same orientation.
The tile has its sample pins on its south edge, its map and configuration pins on its north edge and its clock pin at the middle of its west edge.
Each tile spreads its 161 sample pins over its south edge, and the wires from the die pins jog sideways by up to about 45 um, the south row's in the south margin and the north row's in the spine below the tile.
The north row's samples cross the south row and the spine on M7 to reach their tile's south edge, and the north row's maps and configuration cross that tile on M7 back to the spine.
Over a tile these take about 160 of its 1,400 M7 tracks, beside the top's M7 power straps.

Spine wiring
~~~~~~~~~~~~

Long wires along the spine are the scarce resource, because only M2, M4 and M6 run east and west and M2 serves the cells.
A spine of 24.3 um holds about 506 M4 tracks and 379 M6 tracks.
The busiest cut lies between columns 2 and 3 and carries about 230 long nets:

* column 3's level-1 map into the level-2 composer beside column 2 (128),
* the configuration broadcast (about 45),
* the last sample of the group on its way to tile 0's previous-sample register (32),
* the record fields from the resolve (about 16) and a few controls.

The spine's grid reaches the cell rails through stacked vias from its M7 straps and puts no straps on M4 or M6.
A trial global route of the placed top counted 284 nets at this cut, using 104 M2, 135 M4 and 81 M6 tracks of about 675, 506 and 379 (see the run records, "Top placement").

Timing budgets
--------------

The external delays are the limits at the ports.
For the wires inside we plan with 80 ps from clock to output and 15 ps of setup for a register, and 0.6 ps per um for a buffered wire on M6 or M7 with a buffer every 100 um.
These come from the kit's slow-corner Liberty and the layer resistance and capacitance of the flow.

Top ports
~~~~~~~~~

================  ==============  ========  ==================================================================
Ports             Outside         Inside    What must fit inside, less the clock uncertainty
================  ==============  ========  ==================================================================
south samples     409 ps (45%)    500 ps    north-row samples over about 125 um of M7 (75 ps), and the last
                                            sample of the group over about 400 um to tile 0's previous-sample
                                            register (about 255 ps)
cross-trigger     591 ps (65%)    318 ps    about 288 ps to the spine, where the cross-trigger registers
                                            need about 80 ps in and 180 ps out
record stream     455 ps (50%)    455 ps    output registers about 20 um from the pins, and about 400 ps of
                                            logic behind ``rec_ready``
AHB-Lite          1,000 ps (40%)  1,500 ps  the subordinate's decode, and the fan-out of ``hresetn``
================  ==============  ========  ==================================================================

Tile ports
~~~~~~~~~~

The tile's port budgets follow from the top's wires and are written into the tile's constraints.
The figures below come from the wire lengths of the floorplan above and are replaced by the delays of the placed top's wires once it has been placed.

===========================================  =====  ==============  =====================================================
Tile ports                                   Dir    Budget          Derivation
===========================================  =====  ==============  =====================================================
``smp_data``, ``smp_prev``, ``smp_valid``    in     490 ps (54%)    409 ps outside the die, and up to 75 ps of top wire
                                                                    to the north row
``cfg_valid``, ``cfg_addr``, ``cfg_data``,   in     200 ps (22%)    broadcast register in the spine (80 ps), up to
``rst_n``                                                           100 um to the north row's far edge (60 ps) and
                                                                    buffering
``map_out``                                  out    500 ps (55%)    up to 100 um back to the spine (60 ps), setup and
                                                                    uncertainty, leaving about 390 ps for the level-1 join
scan ports                                   both   50% of period   in both modes, since a stitched ``scan_out`` leaves a
                                                                    functional register
===========================================  =====  ==============  =====================================================

The tile registers its inputs at its edge and sends its map from registers, which leaves only a wire and a register on the tile side of each budget.
``scan_en`` is held low in func mode. The tile reads no ``test_mode``, because its clock gates take ``scan_en`` as their test enable and it has no reset synchronizer.

Power grid and IR drop
----------------------

Tiles route on M1 to M6 and the top on M1 to M7, while M8 and M9 carry power only.
The tile's grid runs from its M1 and M2 rails through M5 and M6 straps, and its M6 straps are its power pins.
The top adds M7 straps, which land on the tiles' M6 pins, and M8 and M9 meshes under the bumps.
The SRAM's M4 supply rails are reached by M5 straps across the strip.

Drop budget
~~~~~~~~~~~

The static drop may be at most 3% per rail at 1.25 times full-load power.
The drop grows linearly with the current, and at full load the limit is 2.4%.
A cell in a tile sees the top's drop down to the tile's pins plus the drop inside the tile, and the two levels share the 2.4%.

=====  =====  ===================  =======================
Level  Share  At 0.7 V, full load  At 1.25 times full load
=====  =====  ===================  =======================
tile   0.8%   5.6 mV               1.0%
top    1.6%   11.2 mV              2.0%
sum    2.4%   16.8 mV              3.0%
=====  =====  ===================  =======================

The top takes the larger share because its mesh carries the current of all eight tiles from the bumps.
The SRAM counts at 2.5 mW.

Tile strap pitch
~~~~~~~~~~~~~~~~

The rail and strap parts of the drop grow with the square of the strap pitch, because each segment between two straps is fed from both ends and carries a current in proportion to its length.
The plan estimated about 3.5 mV for the tile at the tile's average current density with M5 and M6 straps every 12 um.
The copies' selects are denser than the average, and at a hot spot of twice the average density the same grid would drop about 7 mV, more than the 5.6 mV share.
With straps every 6 um the drop falls by four, to about 1.8 mV at such a hot spot, which leaves most of the share for the vias, the tile's pins and the error of the estimate.
A VDD and VSS pair every 6 um, with straps 0.12 um wide on M5 and 0.288 um wide on M6, takes about 6% of the M5 tracks and 12% of the M6 tracks.
The tile's 62% utilization was chosen with those tracks already taken.

Bumps
~~~~~

The bumps form a 50 um array over the whole die, alternating VDD and VSS in both directions, and land on M9.
On 334.85 um by 176.04 um the array has 7 columns and 4 rows (28 bumps, 14 of each net), the first at (17.43, 13.02) um.
Each net thus has one bump for about 4,200 um² of die.

We model each bump as a 20 um landing pad, and the sources for the drop analysis are the M9 strap points of its net under the pad.
M9 carries VDD and VSS straps in alternation at a pitch of at most 6 um per pair, which puts at least three straps of each net under each pad.
M8 and M9 carry nothing else, and their straps are 1.6 um wide, with each net every 6 um.
That current comes from the power analysis of the workload run.

Threshold voltages
------------------

LVT cells may be used freely, and SLVT cells may make up at most 35% of the cells of each level.
At the typical corner an SLVT cell leaks about ten times as much as the same LVT cell (24 nW against 2.4 nW for ``BUFx4`` in the kit's Liberty).
Leakage counts in the idle and two-tile ratios, where stopped tiles still leak.
SLVT is used only where a path needs it, first in the resolve loop, the compose tree and the tile's code lookups.
The share is checked at each level after timing repair.

Scan
----

The top has 17 scan chains.
Chains 0 to 15 run through the tiles, two per tile, with chain ``2k+j`` through chain ``j`` of tile ``k``, and each also carries a sixteenth of the top's ``clk`` registers.
Chain 16 holds the ``hclk`` registers.
Keeping the two clocks in separate chains avoids any lockup element between them.
The scan ports stand at the west edge at the spine's height.

A tile at 16 states holds 3,710 registers in two chains of 1,855, of which 2,832 are configuration bits (code table 1,024, transition table 1,024, patterns 768, trigger mask 16).
With the top's 1,624 registers, each of chains 0 to 15 holds about 1,950 registers, and one load takes about 20 us at 100 MHz.

Sizing parameter
----------------

``NUM_STATES`` in ``tseq_pkg`` sets the number of sequencer states.
It is 16 as planned, and 8 to 16 are accepted.
The state width, the map width and the transition table follow from it.
At 8 states a tile loses about a third of its cells and the sample rate is unchanged.

At 16 states the first synthesis gave 15,511 cells for the tile, against the plan's estimate of 34,000.
Fewer states would move the tile further from that estimate, so ``NUM_STATES`` is 16, the top of its range, and the measured size stands in this specification.

Placed and routed, the whole design holds 171,752 cells without fill and taps: eight tiles of 18,688 and the top's own 22,248, clock and repair buffers included.
The plan estimated about 300,000.
The corrected planned size is therefore 15,511 synthesized cells for the tile and 14,493 for the top's own logic, and about 172,000 placed cells for the whole design.
These figures come from the whole sign-off of the layouts of commit 4b0472c, built from the frozen RTL, and the cell count of the SLVT share check on the same layouts.

RTL freeze
----------

The RTL was frozen at commit 1ebbc0e, its last change before both levels went through routing and the whole sign-off.
From then on an RTL change needs a reason from a report, a review or a failing test, and the commit that makes it names that reason.

Late change 1: memory BIST failure log
--------------------------------------

Release 1.0's memory BIST reports only ``BUSY``, ``DONE`` and ``FAIL``.
Release 1.1 adds a log of the first read that compared wrong and a count of all such reads, so that a test engineer can find the failing entry and tell a stuck bit (two or three failing reads of one entry) from a fault that spreads over entries.
The registers and their behaviour are given in the Kintail-TSEQ interface, section "Memory BIST failure log".

The log (``tseq_bist_log``, inside ``tseq_mbist``) sits in the core domain beside the BIST.
It compares in the cycle after each read, since the SRAM's read is registered, so it takes the entry from the BIST's ``previous_address`` and the element of the running sweep.
Its 82 flops have no reset and clock through four gates, open while ``BUSY`` is set, in the cycle of the BIST start and while the core reset is asserted.
The clears of the start and of the core reset therefore always reach them, and the flops never clock while the BIST is idle, so idle and two-tile power do not rise.

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops
   * - 0
     - ``ADDRESS`` (7), ``ELEMENT`` (3), ``COUNT`` (8), 18 in all
   * - 1
     - ``BITS[21:0]``, 22
   * - 2
     - ``BITS[42:22]``, 21
   * - 3
     - ``BITS[63:43]``, 21

No gate drives more than 24 flops, the top's own leaf size, and each group is placed within 15 um of its gate, which hangs on an existing leaf net of the clock tree nearby.
The log's scan flops join the core chain that already holds the BIST's flops at the east end, so no scan link crosses the spine.

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is signed off, so the change is made as an ECO on its routed top, and release 1.0's RTL, testbench, constraints and flow scripts stay as they are.
Make still rebuilds release 1.0's tile and top, and an own check holds their GDS to the checksums of release 1.0's record.

1. The RTL and testbench change is one patch, ``eco/bist_log.patch``, which make applies to a copy of the sources under ``build/tseq_top_eco1/src``.
2. The patched top is synthesized from that copy with release 1.0's synthesis script and settings, and with its operators built as release 1.0's run built them (synthesis reads the choices of a repeat of release 1.0's run, whose netlist must equal release 1.0's).
   Its netlist is the reference for the ECO's equivalence.
3. ``scripts/eco_diff.py`` takes the difference from the two netlists.
   Registers keep their names in both, so the patched netlist's new registers and gates are found by name, and each register input whose logic differs is found by its function: random values on the registers and ports of both netlists first, then a SAT proof for every input whose structure differs but whose values agree.
   The logic behind the changed inputs is copied from the patched netlist, except where a net is proved equal to a net of the routed top, which is then used.
   Cells of the routed top that the moved inputs leave without loads are removed.
4. The ECO stage adds the difference to release 1.0's routed top in ``build/tseq_top_eco1``: new cells in free sites next to the logic they join, no existing cell moved, repair of setup, hold, slew and capacitance on new and touched nets alone, incremental global and detailed routing of the touched nets, fill and GDS.

A flat synthesis does not keep release 1.0's cells, even of modules that the change does not touch: with the log added, the kept composer stages came out with other gates, and a difference by gate structure touched 1,449 register inputs (``runs/eco1_bist_log.rst``).
By function, the difference touches exactly the 32 bits of the response register and its error bit, besides the new log.

Size of the change
~~~~~~~~~~~~~~~~~~

We estimate the change from the RTL, and the ECO's own targets follow from that estimate.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - Log flops and gates
     - 86
   * - Compare (64 XOR, OR tree) and capture (enable and clear of each flop, the saturating count)
     - about 200
   * - Read multiplexer of the response register, rebuilt with three more words
     - about 300 new, about 200 of release 1.0's removed
   * - Hold and slew repair on the new nets (scan links, short paths into the log)
     - up to about 150

.. list-table::
   :header-rows: 1

   * - ECO target
     - Bound
     - Reason
   * - ``cells_added``
     - at most 1,000
     - about 740 from the estimate, with a third in hand
   * - ``cells_removed``
     - at most 400
     - about 200 of the old multiplexer and the buffers behind it, twice over
   * - ``cells_moved``
     - 0
     - no existing cell moves
   * - ``nets_rerouted``
     - at most 3,000
     - about 750 new or touched nets, and up to three times as many neighbours that the router may move aside

Fill is taken out and placed again around the new cells, which the frozen check does not count, and every removed cell is listed there as an exception, with the reason.
The scan chain that takes the log grows from 146 to 228 of the top's own flops.

Speed grade 2: 1.25 GHz
-----------------------

The second speed grade is the same design with the core clock at 1.25 GHz (800 ps), timed for setup at SS, 0.63 V, 100 C as before.
One 32-sample group a cycle then makes 40.0 GS/s, and two-tile mode, with 8 samples a cycle, makes 10.0 GS/s.
The grade is built from release 1.1's RTL with the late change's patch applied, and it drops into the same die.
``NUM_STATES`` stays 16, and the outline, pins, SRAM place, power grid, channels, scan architecture and bench runs are those of release 1.1.

What changes is the core period with the port budgets that follow from it, the implementation of both levels, which is rebuilt from the RTL at 800 ps, and the place of the cross-trigger registers.
These leave the middle of the spine and stand at the north end of the channel between columns 1 and 2, under their pins.
They stay in the same pipeline stage, so the trigger still leaves 11 cycles after its group reached the south pins.
``hclk`` (2.5 ns), the scan shift clock (10 ns) and every clock uncertainty stay as they are.

Port budgets at 800 ps
~~~~~~~~~~~~~~~~~~~~~~

Each budget follows from what lies outside that edge of the block.
The south and east neighbours run on the same core clock beside the block and are closed for the same grade, so their budgets keep their shares of the period.
The north port is a wire to a block at the far edge of the die, so its budget is kept as a time.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
     - Kept as
     - Reason
   * - south samples
     - 360 ps (45%)
     - 440 ps
     - share
     - The front-end deserializers run on the core clock and are closed for the same grade.
   * - cross-trigger
     - 591 ps (74%)
     - 209 ps
     - time
     - The port is a wire to the trigger-distribution block at the far edge of the die, which does not get faster with the clock.
   * - record stream
     - 400 ps (50%)
     - 400 ps
     - share
     - The capture controller runs on the core clock and is closed for the same grade.
   * - AHB-Lite
     - 1,000 ps (40% of ``hclk``)
     - 1,500 ps
     - unchanged
     - ``hclk`` keeps its 2.5 ns.

The cross-trigger port has 209 ps inside, or 179 ps after the 30 ps setup uncertainty, for its input and for its outputs.
We count the output with the planning figures of "Timing budgets" and the distances of the floorplan.
In the spine the registers sit at the middle of its height (y = 88 um), about 88 um below the north edge (y = 176.04 um).
Under the pins they stand in the die's margin above the channel, within about 5 um of their pins.

.. list-table::
   :header-rows: 1

   * - Cross-trigger output
     - Registers in the spine
     - Registers under the pins
   * - inside, less the uncertainty
     - 179 ps
     - 179 ps
   * - clock to output
     - 80 ps
     - 80 ps
   * - wire to the pins at 0.6 ps/um
     - 53 ps (88 um)
     - 3 ps (5 um)
   * - left
     - about 46 ps
     - about 96 ps

The table of top ports allowed 180 ps for this output from the spine at 1.1 GHz, which would leave -1 ps at 800 ps.
Our sum leaves out the register's drive into the pin's 5 fF load and the 5% late derate, so 46 ps is too thin a margin for an estimate, and the registers are placed under the pins.
The 88 um then lie between the resolve's registers and the cross-trigger registers, where they take about 80 + 53 + 15 = 148 ps of the 770 ps that a cycle leaves after the uncertainty.
``arm_port``, the register of ``xtr_arm``, stays in the spine, because its data path from the pin is only about 100 ps long there, and the wire from the pin gives the delay that hold asks for.
Under the pin the same register needed hold buffers and kept 11 ps of setup and 3 ps of hold in sign-off, against +14.1 ps and more than +8 ps in the spine.
Like every port register they are clocked near the mean clock arrival, which the flow's clock report checks, so the budgets still count from there.
In the grade's recorded sign-off the outputs have +72.7 ps at SS under the pins.

Tile port budgets at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's budgets are derived again from the top's routed wires at 800 ps and are written in the grade's tile constraints.
``make tile-budgets-g125`` measures, over all eight copies at SS, the latest arrival at each input pin and the time from each map pin to the composer register that takes it, both against the middle of that tile's register arrivals and without the uncertainty, which the tile's own constraints count.
Each share adds about 2% of the period to the measured need.
The needs settled in three rounds of tile and top, and the last round is in the table.

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Dir
     - Budget
     - Measured need
     - 1.1 GHz grade
   * - ``smp_data``, ``smp_prev``
     - in
     - 576 ps (72%)
     - 569 ps (71.1%)
     - 54%
   * - ``smp_valid``
     - in
     - 480 ps (60%)
     - 477 ps (59.6%)
     - 54%
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``, ``rst_n``
     - in
     - 512 ps (64%)
     - 492 ps (61.5%)
     - 22%
   * - ``map_out``
     - out
     - 632 ps (79%)
     - 574 ps (71.7%)
     - 55%
   * - scan ports
     - both
     - 50% of the period
     - not measured
     - 50%

The needs are far above the 1.1 GHz grade's shares, which came from the floorplan's wire lengths.
An input's need includes the top's repeaters and the hold buffers that the top's repair puts on its wire, since the tile's registers are clocked 12 to 39 ps after the top's mean (the flow's clock report at SS).
Such inputs cost the tile nothing, because they are registered at its edge.
The valid has a share of its own, because it enables the samples' clock gate and is not registered at the edge: inside the samples' first share of 76% it missed by 52 ps at the tile's global route.
The map leaves the tile 138 ps for a register at its edge and its output buffer.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, so full load at 800 ps is about 909 / 800 = 1.14 times release 1.1's 68.45 mW, about 77.8 mW, plus the leakage of the cells that are swapped to SLVT.
The SRAM counts at 2.85 mW, release 1.1's 2.5 mW scaled by the clock and rounded up, because full load writes and reads it in step with the clock.
This is the conservative figure for IR drop, and the project's IR sum uses the same figure as the sign-off.
The drop limits and the power ratios' limits are those of the 1.1 GHz grade, and the ratios are measured from the bench's runs with the core clock at 800 ps.

The expected figures below are estimates of the plan.
They scale release 1.1's figures from its ``make signoff`` (``runs/make_signoff_1.1.txt``) by 1.14, and the two ratios add the leakage of the next section.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1
     - Expected at 800 ps
     - Measured at 800 ps
   * - full-load standard-cell power
     -
     - 68.45 mW
     - about 77.8 mW, plus SLVT leakage
     - 79.08 mW
   * - static IR drop, tile
     - 0.8%
     - 0.37% VDD, 0.40% VSS
     - about 0.45%
     - 0.50% VDD, 0.56% VSS
   * - static IR drop, top
     - 1.6%
     - 1.04% VDD, 1.07% VSS
     - about 1.2%
     - 1.33% VDD, 1.02% VSS
   * - static IR drop, sum at full load
     - 2.4%
     - 1.41% VDD, 1.47% VSS
     - about 1.7%
     - 1.83% VDD, 1.58% VSS
   * - idle standard-cell power
     - 15% of full load
     - 12.8%
     - about 13.6%
     - 12.4%
   * - two-tile standard-cell power
     - 35% of full load
     - 29.2%
     - about 29.9%
     - 29.0%

The measured figures come from the whole sign-off of both levels with ``--record`` on the layouts of commit 15bbbe1 (drops) and from ``make checks`` on the same layouts (power and ratios).
The top's VDD drop peaks at the east end beside the SRAM, whose 2.85 mW are counted there.
The ratios came out below release 1.1's, because idle power grew less than full load: the stopped tiles and gated composers leak about the same at either clock.

Threshold voltages at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the kit the SLVT and LVT variants of a cell share one footprint, so a swap costs no area and leaves the floorplan as it is.
An SLVT cell leaks about ten times as much as its LVT variant at TT (section "Threshold voltages"), and the idle ratio counts the leakage of the stopped tiles and the gated composers.
SLVT therefore goes only onto paths that need it.
Its share is counted at each level against the 35% limit, in the tile, in the top's own cells and in the whole design, and the idle and two-tile ratios are watched at every trial.

Our estimate of the leakage's effect scales all of release 1.1's power with the clock and adds the leakage ``L`` of the swapped cells, which is nearly the same in all three workloads:

::

   full load   68.45 mW x 909/800  =  77.8 mW + L
   idle         8.75 mW x 909/800  =   9.9 mW + L
   two-tile    20.01 mW x 909/800  =  22.7 mW + L

With ``L`` = 0 the ratios stay at 12.8% and 29.2%.
We take BUFx4's 21.6 nW (24 less 2.4 nW) as the extra leakage of every swapped cell, which is rough.
About 34,000 swapped cells, a fifth of the design's 172,000, then give ``L`` of about 0.74 mW, and the ratios become (9.9 + 0.74) / (77.8 + 0.74) = 13.6% and (22.7 + 0.74) / (77.8 + 0.74) = 29.9%.
SLVT on 35% of the whole design (about 60,000 cells, 1.3 mW) would give 14.2% and 30.4%.
Idle reaches its 15% at about 2.0 mW and two-tile its 35% at about 6.9 mW, so idle is the ratio that bounds SLVT.
All of these are estimates of the plan.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - SLVT share
   * - tile
     - 35% of cells
     - 1.2%
   * - top's own cells
     - 35% of cells
     - 0.6%
   * - whole design
     - 35% of cells
     - 1.1%

The shares are from ``make checks`` on the layouts of commit 15bbbe1.
The repairs took SLVT only where a path asked for it, so the estimate of 34,000 swapped cells above was never approached.

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

We start from release 1.1's slacks.
Each estimate below takes the 109 ps of the shorter period off, except for ``rec_ready``, whose input delay shrinks with the period (see "Record stream into the SRAM").

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.1
     - At 800 ps, estimate
     - At 800 ps, measured
     - Source
   * - tile, setup
     - +125.3 ps
     - about +16 ps
     - +39.3 ps
     - tile sign-off
   * - tile, the flow's functional timing, which the slack gate reads
     - +115.4 ps
     - about +6 ps
     - +11.8 ps
     - the flow's final timing report of the tile
   * - whole design, flat timing
     - +66.4 ps
     - about -43 ps
     - +37.0 ps
     - flat timing own check
   * - top, ``rec_ready`` to the SRAM's ``ren_in``
     - +62.9 ps
     - about +8 ps
     - +27.5 ps
     - top sign-off
   * - top, cross-trigger output
     - about 108 ps left
     - about -1 ps from the spine
     - +72.7 ps under the pins
     - top sign-off

The measured column is the grade's final layouts of commit 15bbbe1, and the run record of the grade gives each trial on the way.
The tile's measured setup is lower than its estimate, because its derived budgets give the map output far less time than the 1.1 GHz grade's shares did.

The flow's own tile figure at 1.1 GHz was +84.1 ps, from the scan enable into a clock gate timed at the functional period.
Each stage's timing report now adds the functional mode with the scan enable held low, as the sign-off holds it, and the slack gate reads setup from that.
The whole design's flat timing has the largest deficit, and neither level's sign-off sees it, so trials are judged against all of these figures.

We take the time in this order:

1. Threshold voltage, as in "Threshold voltages at 800 ps" above.
2. Sizing and buffering, within the floorplan check's band of 60% to 64% around the tile's 62% utilization, since the tile keeps its 70.74 um side.
3. Placement that shortens the known long wires: the tile's code lookup fan-out, the top's composer chain and the cross-trigger registers.
4. RTL changes, each with a reason from a timing report, and only those that keep the behaviour at every port in every cycle (retiming inside a stage, or a copy of a register with a high fan-out), because the grade runs release 1.1's bench unchanged.
   Each is a patch of its own, which make applies to the grade's copy of the sources after the late change's patch (``G125_PATCHES`` in ``flow/g125/g125.mk``).

Record stream into the SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The path from ``rec_ready`` to the SRAM's read enable ``ren_in`` is set by hold buffers, not by logic.
The SRAM has only a typical view, so its 50 ps hold time applies at FF as well, and the buffers that meet it at FF are slower at SS.
At 800 ps the period is 109 ps shorter and the input delay of ``rec_ready`` (50% of the period) is 54.5 ps shorter, so the slack falls from +62.9 ps to about +8 ps.
If the SRAM's setup time grew from TT to SS as the kit's buffers do, it would be about -9 ps.
Both figures are estimates.
The grade's sign-off measured +27.5 ps at SS on the layouts of commit 15bbbe1, so neither lever below was needed.

Neither SLVT nor moving the buffers shortens the path, because the delay that hold needs at FF stays.
Two levers are left.
A hold buffer whose delay grows less from FF to SS meets the same hold at FF for less delay at SS.
An earlier SRAM clock costs at SS as much as it moves the clock, but it removes as much hold buffering at FF, and each ps of that buffering is worth more than a ps at SS.
If the path still fails, it is listed in ``signoff/pending`` with its figure, and the next attempt is an RTL change that keeps the stream's behaviour at the ports.

What stays, and where the grade's files are
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Both grades
   * - function
     - release 1.1's RTL with the late change's patch, ``NUM_STATES`` = 16
   * - outline
     - tile 70.74 um square, top 334.85 x 176.04 um
   * - pins, SRAM place, channels, power grid
     - as in "Floorplan" and "Power grid and IR drop"
   * - scan
     - 17 chains at the top and two in the tile, shift at 100 MHz
   * - bench
     - the twelve runs of release 1.1, full load from ``test=workload``
   * - clocks
     - ``hclk`` at 2.5 ns, uncertainties 30 and 8 ps on ``clk`` and 75 ps on ``hclk``
   * - latency
     - 11 cycles from the south pins to the trigger, at most 14
   * - limits
     - IR drop shares, power ratios and the SLVT share

The grade has files and folders of its own, so that release 1.0's and 1.1's constraints, design files and layouts stay byte for byte as they are.

.. list-table::
   :header-rows: 1

   * - Where
     - What
   * - ``constraints/g125``
     - The grade's mode files. The top's read the shared top constraints and then ``tseq_top_grade.sdc``, which holds the cross-trigger budget at 591 ps.
   * - ``flow/g125``
     - The grade's settings for each level, sourced after the shared ones, and its make rules
   * - ``designs/tseq_tile_g125.json``, ``designs/tseq_top_g125.json``
     - Design files
   * - ``signoff/*_g125.toml``
     - Sign-off configuration and limits of each level
   * - ``build/tseq_tile_g125``, ``build/tseq_top_g125``
     - Build folders, with the grade's copy of the sources in ``build/tseq_top_g125/src``

Late change 2: held cross-trigger
---------------------------------

The trigger-distribution block re-times the trigger of each analyzer module before it combines them.
A trigger that is high for one cycle at 1.25 GHz leaves it no slack for that, so integration asks for a level trigger behind a new control bit.
With ``CTRL.TRIG_HOLD`` set, ``xtr_trig`` rises with the trigger and stays high, with ``xtr_trig_pos``, until the arm request is seen low.
With the bit clear the block behaves exactly as release 1.2 does.
The Kintail-TSEQ interface, section "Held trigger", gives what can be seen at the ports, including the outcome wherever a write, a disarm or a reset meets a held trigger.

Function
~~~~~~~~

``TRIG_HOLD`` is bit 1 of ``CTRL``.
Like ``ENABLE`` it can be read and written at any time, and it is cleared by the core reset and kept over a bus reset.
It selects what the register of ``xtr_trig`` loads at the end of each core cycle ``n``.

.. list-table::
   :header-rows: 1

   * - ``TRIG_HOLD``
     - ``xtr_trig(n+1)``
   * - 0
     - ``record_hit(n)``, as in release 1.2
   * - 1
     - ``arm_request(n) and (record_hit(n) or xtr_trig(n))``

``record_hit`` is the resolve loop's registered hit, which is the register that fed ``xtr_trig`` in release 1.2.
``arm_request`` is the registered ``xtr_arm`` ANDed with ``CTRL.ENABLE``, which the arm logic already uses.
With the bit set, a trigger is held for as long as the arm request stays high and drops in the cycle after it falls.
A trigger that a group still in the pipeline gives after a disarm meets a low arm request.
It shows in the records and in ``STATUS`` but not at the port, so with the bit set no trigger that follows a disarm ever pulses the port.
The level lasts from the trigger until the arm request is seen low, so it is one cycle long only when the arm request falls in the very cycle after the trigger.

``STATUS``, the records, ``xtr_state``, the queue, the BIST and its log, both modes, and every port and pin are unchanged.

Minimum low time of xtr_arm
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A held level belongs to the current arm only if no trigger of the previous arm can reach ``xtr_trig`` after ``xtr_arm`` has risen again.
When ``xtr_arm`` is seen low at edge ``d``, the group captured at edge ``d+1`` is the last live one (Kintail-TSEQ interface, section "Arming").
Its live bit travels ``RESOLVE_DEPTH`` = 8 stages to the resolve loop, its hit is in ``record_hit`` after edge ``d+10``, and ``xtr_trig`` would load it at edge ``d+11``.
The arm request in the cycle after edge ``d+10`` is ``xtr_arm`` as sampled at edge ``d+10``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``d``
     - ``xtr_arm`` sampled low, and the arm request is low from this edge
   * - ``d+1``
     - last live group captured, and the sequencer is disarmed
   * - ``d+9``
     - the group's live bit reaches the eighth stage, and the resolve loop works on the group in the next cycle
   * - ``d+10``
     - its hit is loaded into ``record_hit``, and ``xtr_arm`` is sampled for the arm request that meets it
   * - ``d+11``
     - ``xtr_trig`` loads ``arm_request`` and ``record_hit``

For the level contract ``xtr_arm`` must therefore be sampled low at the 11 consecutive edges ``d`` to ``d+10``, which is 11 core cycles or 8.8 ns at 800 ps.
A disarm by a write that clears ``ENABLE`` needs the same 11 cycles, counted from the edge that stores the write.
The bench's part ``hold_pipeline`` (run ``rearm+hold_pipeline``) confirms the count.
With the trigger in the last live group, a re-arm after 8, 9 or 10 low edges raises ``xtr_trig`` and holds it into the new arm, and after 11 or 12 it never rises.

A faster re-arm gets what the equation gives.
For example, with ``xtr_arm`` sampled low at edges ``d`` and ``d+1`` and high from ``d+2``, the new arm is taken at edge ``d+3``.
A trigger of the group captured at edge ``d+1`` then raises ``xtr_trig`` at edge ``d+11`` in the new arm and holds it there until the next disarm, while the records show that trigger as the old arm's.

Trigger position
~~~~~~~~~~~~~~~~

``xtr_trig_pos`` already loads only on a trigger, in both settings.
One arm gives at most one trigger, and the sequencer halts until the arm request has been low, which first drops a held ``xtr_trig``.
The position therefore holds through the whole level without any change to its register.
Two cases still change it.
A trigger after a disarm loads the position while ``xtr_trig`` stays low, and after a re-arm faster than 11 cycles the new arm's trigger can load its position under a level that the old arm raised.

Spare cells in the base
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's top has no spare cells, so no change can be made on it by metal alone.
The change is therefore made in two steps.
First we build a base of the 1.25 GHz top that carries spare cells (level ``tseq_top_spares``).
It is built from release 1.2's sources, which are ``rtl/`` with the late change 1 patch because the grade has no patch of its own, with the grade's constraints and the same tile ``tseq_tile_g125``.
The spares are added after the first global placement.
The change is then made on that base by metal alone (level ``tseq_top_eco2``), and release 1.3 ships both.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO
   * - level
     - ``tseq_top_spares``
     - ``tseq_top_eco2``
   * - built from
     - release 1.2's sources, the grade's constraints and ``tseq_tile_g125``
     - the base's routed layout (``build/tseq_top_spares/final.def``)
   * - build folder
     - ``build/tseq_top_spares``
     - ``build/tseq_top_eco2``

The tile gets no spares.
It is held at 62% utilization within its locked outline, so a change inside the tile remains a tile respin.

The spares stand in nine clusters where changes land, found from the data flow.
After the first global placement a pattern of instance names finds each cluster's cells, and the cluster is placed at their middle.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Clock
     - Placed at the middle of
     - Extra cells, and the changes they serve
     - Cells
   * - ``regs``
     - ``clk``
     - the register file (``u_regs``)
     - AO32x1 2 (a register's hold-or-load input, the form that synthesis gives the control registers), AO22x1 2, AND3x1 2 and OR3x1 2 (address decode and read-back)
     - 44
   * - ``ahb``
     - ``hclk``
     - the AHB-Lite side (``u_ahb``)
     - AO22x1 2 and OR2x2 2 (response select, bus-side state)
     - 40
   * - ``record``
     - ``clk``
     - the record path by the SRAM (``u_record``, ``u_record_ram``)
     - XOR2x1 2, AO22x1 2 and AND3x1 2 (record fields, queue pointers)
     - 42
   * - ``timestamp``
     - ``clk``
     - the timestamp counter (``u_timestamp``)
     - XOR2x1 4 and AND3x1 2 (counter bits and carry)
     - 42
   * - ``bist``
     - ``clk``
     - the memory BIST (``u_mbist``)
     - XOR2x1 2 and AO221x1 2 (March compare and log)
     - 40
   * - ``resolve``
     - ``clk``
     - the resolve loop and the level-3 composer at the middle of the spine (the resolve's state, halt, arm and record registers, ``u_compose_3``)
     - AO22x1 2, AO32x1 2 and NAND2x1 2 (qualification terms of the loop)
     - 42
   * - ``compose_west``
     - ``clk``
     - the west level-2 composer (``u_compose_2_0``)
     - AO222x2 2 (a map select of three operands)
     - 38
   * - ``compose_east``
     - ``clk``
     - the east level-2 composer (``u_compose_2_1``)
     - AO222x2 2 (a map select of three operands)
     - 38
   * - ``xtr``
     - ``clk``
     - the cross-trigger registers in the north margin (``u_resolve.xtr_*``)
     - BUFx4 2 (a stronger driver toward a pin) and AO21x1 1 (an output select in front of a register)
     - 39

Every cluster also holds the same common mix of 36 cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Note
   * - INVx2
     - 4
     -
   * - BUFx2
     - 2
     -
   * - NAND2x1, NOR2x1, AND2x2, OR2x2
     - 3 each
     -
   * - AO21x1, OA21x2
     - 3 each
     -
   * - AO22x1
     - 3
     - With an inverter it selects between two inputs, since the kit has no mux cell.
   * - AO32x1, XOR2x1
     - 2 each
     -
   * - HB1xp67
     - 1
     - Delay cell for hold
   * - SDFHx1
     - 4
     - Scan flops

The nine clusters hold 365 spare cells, 36 of them scan flops.
That is about 1.6% of the top's 23,004 own placed cells in release 1.2's final layout (commit 15bbbe1), counting standard cells other than taps, fill and decaps.
All spares are the kit's LVT cells (names ending in ``_L``).

The spares' inputs are tied low.
Each row of six spares in a cluster shares one TIELOx1 tie cell, which makes 64 tie cells in all.
The combinational spares and the ties are dont_touch, so that no repair sizes or buffers them.
The spare flops are left free, so that the clock tree takes them as sinks.
Each sits on an ungated leaf of its cluster's clock (``clk``, or ``hclk`` in the ``ahb`` cluster) with its data input tied low, and the base stitches it into a scan chain of that clock.
A flop that a change takes is then already scanned, and the chains keep their balance.
The floorplan check, the keep-outs and the chain balance must hold with the spares in place.
The base is what ships, so the spares' leakage counts in the power ratios.
Note that the spare flops are clocked every cycle on ungated leaves, which adds their clock power to idle as well as to full load.

Metal-only rules
~~~~~~~~~~~~~~~~

Every change on the base keeps each cell's master and place (the spares included), the fill, the threshold voltages, the clock tree, the power grid and the wiring of every net outside the change.
Only connections may change, by routing on the top's signal layers M2 to M7.
The tie connections of the spares that are taken are cut, and an old connection that the change replaces is rerouted through spares, for instance through a spare OR in front of a bit of a read multiplexer.
The nets outside the change, clock nets first, are held as they are while the changed nets are routed, because an incremental route otherwise moves neighbours and the clock trunk that climbs the same channel.
Timing and hold are repaired with spare cells and routing only, and a miss is fixed by choosing other spares, never by sizing.

.. list-table::
   :header-rows: 1

   * - Check of ``tseq_top_eco2``
     - Value
     - Reason
   * - frozen start
     - the base's routed DEF
     - The ECO is judged against the layout whose base layers are fabricated.
   * - frozen keeps
     - ``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order``, ``outline``
     - Only metal may change.
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - The change uses spares only.
   * - ``nets_rerouted``
     - the number of nets that the change names
     - Any moved neighbour or clock trunk fails.
   * - frozen layers
     - M1 (the changed nets' landings excepted), M8, M9
     - No change needs wiring on them.

The kit's cell pins are M1 shapes, so every taken spare input and every cut tie changes a via landing on M1.
One trial connection on the base settled whether those landings count as M1 changes (``make eco2-trial``).
It moved the input of a spare inverter from its tie to a spare buffer's output, routed the two nets as the ECO does, and ran the frozen check with M1, M8 and M9 held.
The check passed the base layers, the clock tree and the pins, and failed ``layer/M1`` on exactly those two nets, each for one new ``VIA12`` landing.
Landings therefore count, so M1 is held for every net outside the change and the changed nets whose M1 wiring differs stand under the check's exceptions, with that reason.
M8 and M9 carry only the power grid and are held as layers.

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

1. One patch, ``eco/trig_hold.patch``, holds the RTL, the model and the bench changes.
   Make applies it after the late change 1 patch to a copy of the sources.
2. The patched top is synthesized from that copy, and its netlist is the reference for the equivalence of the ECO's top.
   The base's netlist is proved equal to release 1.2's patched sources in the same way.
3. The ECO stage connects spares on the base's routed layout by the rules above.

The tile does not change.

Size of the change
~~~~~~~~~~~~~~~~~~

We estimate the change from the RTL at one flop and about a dozen gates.

.. list-table::
   :header-rows: 1

   * - Part
     - Cluster
   * - The bit's register, with its write select and reset
     - ``regs``
   * - The read-back into ``CTRL`` bit 1, a decode term and an OR in front of the read multiplexer's bit 1
     - ``regs``
   * - The select in front of the register of ``xtr_trig``
     - ``xtr``

The register file sits at the east end and the cross-trigger registers in the north margin above the channel between columns 1 and 2.
By the floorplan the net of ``TRIG_HOLD`` between them is about 225 um long (about 140 um along the spine and 85 um up to the margin).

The ECO took twelve spares and changed 35 nets (``runs/eco2_trig_hold.rst``).

.. list-table::
   :header-rows: 1

   * - Part
     - Spares taken
   * - ``TRIG_HOLD``'s register and its next state, built as ``ENABLE``'s, and the bit for the register file
     - ``regs``: SDFHx1, AO32x1, INVx2
   * - read-back: NAND(inverted multiplexer output, NAND(CTRL address AND ``TRIG_HOLD``, start)) in place of the multiplexer's last inverter of bit 1
     - ``regs``: AND2x2, two NAND2x1
   * - the bit and the arm request repeated on their way north
     - ``compose_east`` and ``resolve``: one BUFx2 each
   * - the select in front of ``xtr_trig``, which keeps its old data NOR, since that also selects the position registers' load
     - ``xtr``: INVx2, NOR2x1, OR2x2, AO32x1

The 35 nets are 11 new ones, 13 nets of the base whose pins change and 11 tie nets of the spares taken, and ``nets_rerouted`` is bounded at 35.
The first version drove the bit north from the spare flop itself, with 550 ps of slew against the 320 ps limit, so an inverter at the register file and a buffer halfway drive it now.
In the sign-off the ECO's top has +17.9 ps of setup at SS and +7.8 ps of hold at FF, against +16.1 and +8.6 ps in the base.

Late change 3: mode of the captured group
-----------------------------------------

A ``MODE`` write is stored at one clk edge, and the group that the edge registers capture at that same edge arrived while the old mode was set.
Its tiles were clocked by the old mode's gates, and its last sample, which tile 0 compares with the next group's sample 0, was picked with the old mode too.
Releases 1.0 to 1.3 judged that group's validity and drop with the new mode, since ``group_valid`` and ``group_partial`` read ``MODE`` after the edge.
The outcome is a mix of modes for one group.
Written with the sequencer disarmed and two-tile groups arriving, ``MODE = 1`` makes the group at the write's edge valid (tiles 0 and 1 valid) while its last sample is sample 31, which is zero in two-tile stimulus.
A rising-edge pattern on a channel that is high in both that group and the first live group then gives a false trigger at position 0.

The specification gives one mode for the group at the write's edge, the old one, for its validity, for ``DROP_COUNT`` and for the previous sample that the next group compares with (the Kintail-TSEQ interface, section "Modes").
The old mode is the one that its tiles and its last sample already follow, so the change is confined to the two flags.
A register takes ``MODE`` at every edge, and the validity and drop of the captured group read that register in place of ``MODE``.
The tile gates, the composers and the read-back keep ``MODE`` itself.

The choice of the new mode instead was weighed and dropped.
It needs the last sample picked with the value that ``MODE`` takes at the coming edge, which arrives at about 977 ps at SS at the register file (105 ps of slack there) and would have to cross some 270 um to the south edge and a buffer tree to 32 multiplexers, about 110 ps short of the 800 ps period.

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

``eco/capture_mode.patch`` holds the RTL change and the bench part that shows the fault.
Make applies it after the earlier patches, and the patched top is synthesized as the reference for equivalence, as for late change 2.
The ECO is made on release 1.3's routed top by the metal-only rules of late change 2, from the spares that late change 2 left, and its frozen check starts from release 1.3's routed DEF (``signoff/tseq_top_eco3.toml``).
The edit stage finds the two pins where ``MODE``'s buffer tree enters the logic between the edge registers and the registers that take a group's validity, one of each polarity, and stops if it finds any other number.

.. list-table::
   :header-rows: 1

   * - Part
     - Spares taken
   * - the register one edge behind ``MODE``, fed from the nearest net of the tree that carries the inverted mode, so that its complement output carries the mode
     - ``resolve``: SDFHx1
   * - the inverted mode for the validity term, on the path to ``STATUS.QUIESCENT`` and the write acceptance
     - ``resolve``: INVx2
   * - the mode for the drop term
     - ``resolve``: BUFx2

The register's output also feeds its scan chain.
The first version drove both pins from that output, with 322 ps of slew against the 320 ps limit and 57 ps of setup missed at SS.
A second drove them through two inverters in series and missed by 44 ps.
The kept one gives the register the inverted mode, so that one inverter serves the critical pin.
Eight nets change: two new ones, the three nets of the tree whose pins change, the register's scan net and two tie nets.
In the sign-off the ECO's top has +11.1 ps of setup at SS, on the new register's path into the write acceptance, and +7.8 ps of hold at FF, against +17.9 and +7.8 ps in release 1.3's top (``runs/eco3_capture_mode.rst``).

Derivative with a 256-record queue
----------------------------------

The next part built on this block needs a queue of 256 records, so that a capture controller that pauses loses fewer state changes under a dense table.
The kit's two-port register file is at most 128 words deep, so the derivative ``tseq_top_q256`` takes its queue from two of the kit's single-port SRAMs, ``fakeram7_128x64`` (128 words of 64 bits, one read-or-write port).
It is a new top, built from RTL at the grade's 800 ps with the eight released ``tseq_tile_g125`` tiles, whose views are reused without a rebuild.
Ports, modes, clocks, port budgets, power ratios and the IR split are the grade's.
A new tape-out carries no spare-cell changes, so the derivative's RTL has late changes 1 to 3 as RTL: the BIST failure log, ``TRIG_HOLD``, and the register one edge behind ``MODE``.
Its sources are release 1.4's patched sources with the derivative's own files from ``q256/`` in place, which make writes as whole files into ``build/tseq_top_q256/src``.

Queue in two banks
~~~~~~~~~~~~~~~~~~

Bit 0 of the record address selects the bank, so even records lie in bank 0 and odd records in bank 1, and bits 7:1 give the row.
Consecutive records alternate banks, for writes and for reads.
A write and a read in one cycle then go to different banks, except when the record being written and the next record to read have the same parity.
The write always keeps its edge, because a group is never stalled.
When it takes the bank of the next read, the read takes the record after it instead, which lies in the other bank.
That record always exists, since equal parity with a record waiting means that at least two are unread.
The skipped record is read in the next cycle, when the write has moved to the other bank, and the records reach the head in order.

A plain slip, the read made one cycle later, is not enough.
With a record on every second group, each cycle without a write restores equal parity, so reads happen only between writes and a backlog never drains (Kintail-TSEQ design review, row 41).

Records read from the banks wait in four slots, one for each value of the record number's low two bits, until the head register takes them in order.
The head register drives ``rec_data``, as in release 1.4.
The head and the slots hold at most four records, one more than the span of a read ahead needs.
With three, the stream falls behind in the plain case of a backlog drained with ``rec_ready`` held high and a record on every second group.
About six cycles after ``rec_ready`` rises a meeting finds no room for a read ahead, no read is made, and ``rec_valid`` falls with records queued.
A read ahead is made only with room for the skipped read as well, whatever the stream does in between, because that read cannot wait: a later write may take its bank again.

With these rules a read is made in every cycle in which a record waits and the head and slots have room.
The stream, ``STATUS.COUNT``, ``FULL``, ``EMPTY``, ``LOST_COUNT`` and ``OVERFLOW`` are then release 1.4's cycle for cycle, with room for 256 records.
The room is counted from removals, as in release 1.4, so a full queue keeps its rules.
A testbench that runs the derivative's queue and banks beside a 256-deep copy of release 1.4's queue on random traffic compares them in every cycle (``make q256-queue-compare``).

In the example below records 0 to 7 were written under back-pressure, so the head holds record 0 and the slots records 1 to 3.
``rec_ready`` is high from cycle 1, and a record is written in every second cycle from record 8.
R marks a read, W a write and A a read ahead, and the last column gives the record on ``rec_data`` in the cycle.
The stream moves one record in every cycle throughout.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Write
     - Bank 0
     - Bank 1
     - Note
     - ``rec_data``
   * - 1
     - 8
     - W 8
     -
     - meets the read of 4, and with four records held there is no room for a read ahead
     - 0
   * - 2
     -
     - R 4
     -
     -
     - 1
   * - 3
     - 9
     - A 6
     - W 9
     - meets the read of 5, which is skipped
     - 2
   * - 4
     -
     -
     - R 5
     - skipped record
     - 3
   * - 5
     - 10
     - W 10
     - R 7
     -
     - 4
   * - 6
     -
     - R 8
     -
     -
     - 5
   * - 7
     - 11
     - A 10
     - W 11
     - meets the read of 9, which is skipped
     - 6
   * - 8
     -
     -
     - R 9
     - skipped record
     - 7
   * - 9
     - 12
     - W 12
     - R 11
     -
     - 8
   * - 10
     -
     - R 12
     -
     - the backlog is read
     - 9
   * - 11
     - 13
     -
     - W 13
     - no record waits
     - 10

Chip enables
~~~~~~~~~~~~

Each bank has its own chip enable, raised only on an access to that bank, and its write enable with it for a write.
The late ``rec_ready`` reaches each chip enable through the last gate: the enable is an early term, or a term that holds when ``rec_ready`` is high.
The read data come from the bank read in the cycle before, through a 2:1 multiplexer on a registered bank bit, into the slots and the head.

Memory BIST
~~~~~~~~~~~

The BIST runs March C- over the 256 words in record order, as in release 1.4, with the read of word ``a`` and the write of word ``a-1`` in one cycle.
Those always fall in different banks, so each element keeps one word a cycle.
An element takes 257 cycles and the BIST 1,542, against 129 and 774 in release 1.4.
The failure log's address is the 8-bit record address, so its bit 0 names the bank and bits 7:1 the row.

Registers
~~~~~~~~~

``STATUS.COUNT`` grows to 9 bits (0 to 256) in bits 24:16, and ``BIST_LOG.ADDRESS`` to 8 bits in bits 7:0.
Every other field keeps its place (the Kintail-TSEQ interface, section "256-record derivative").
Outline
~~~~~~~

Two banks of 16.72 x 21.6 um stand upright, one above the other, in a strip east of column 3.
The strip is 20.29 um wide, where release 1.4's is 12 um, so that the banks land on the 0.576 um macro grid at x = 321.41 um, 3.56 um from column 3 as before.
That gap carries the read-data pins of the part of each bank that stands beside tiles 6 and 7.
A strip of 20.28 um would put the banks at x = 320.83 um, 2.99 um from the column, too narrow for those pins (Kintail-TSEQ design review, row 43).
Columns, rows, spine and the edge margins are release 1.4's.

::

   width    W = 5.18 + 3 x 80.64 + 70.74 + 20.29 + 5, to the site grid  =  343.17 um
   height   H = two rows, the spine and the edges                        =  176.04 um  (ratio 1.949)
   die      343.17 um x 176.04 um                                         =  60,412 um2

The die area's goal in the derivative's limits is at most 60,450 um2.

Banks in the layout
~~~~~~~~~~~~~~~~~~~

The banks are centred on the spine as a pair, with 0.96 um between them.
Bank 0 (``u_record_ram.u_bank0``, even records) stands in R0 at (321.408, 66.048) um, below the spine, and bank 1 (``u_record_ram.u_bank1``, odd records) is mirrored about the x axis (MX) at (321.408, 88.632) um, above it.
Their address, control and write-data pins then face each other along the spine, where the record logic sits, and only the 64 read-data pins of each face tiles 6 and 7 across the 3.56 um gap.
Mirrored at a place on the macro grid, bank 1's pins fall half an M4 pitch off the tracks, so it is placed on the tracks 0.024 um higher, and the gap is 0.984 um.
The banks block M1 to M4, and the east ports cross the strip above them on M6 at the spine's height.
As for release 1.4's register file, rows and taps keep 1 um from each bank and the power grid 0.5 um, and M5 straps feed the banks' M4 rails from the M8 mesh.
The places are those of the derivative's floorplan record (``runs/q256_floorplan.rst``).

In normal operation a bank is enabled only in the cycles in which it is read or written, so each bank takes half of the records' writes and reads.
The BIST uses both banks in every cycle.

Power recovery: release 2.1
---------------------------

Release 2.0 was closed for timing, and its full-load power was never worked on.
Release 2.1 replaces it with the levels ``tseq_tile_lp`` and ``tseq_top_lp``, which drop into release 2.0's place on the die and take at least a tenth off what the cells draw at full load.
Release 2.0's function stays at every port in every cycle, its latency included, and so do the ports, modes, clocks, port budgets, timing limits, ``NUM_STATES`` = 16, the 256-record queue in two banks, both outlines, the top's pin places and layers, the banks' places, the bumps, the IR split and the SLVT rule.
Every pipeline stage stays; only registers that no output reads, and duplicates made by timing repair, may be taken out (Kintail-TSEQ design review, row 49).
The counter registers of ``u_timestamp`` and the ports of the record queue and SRAM wrapper stay, since the bench reaches them (row 53).
The sources are release 2.0's with release 2.1's own RTL files from ``lp/rtl/`` in place, written by make as whole files into ``build/tseq_top_lp/src``; the bench, the models and the SRAM model are release 2.0's and may not be replaced there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Tile, whole sign-off's power at full load
     - 7.97 mW
     - at most 7.17 mW
   * - Top, whole sign-off's power at full load
     - 86.67 mW
     - at most 79.3 mW (a tenth of the 74.0 mW of the tiles and the top's own cells; the banks' 12.7 mW stay)
   * - Idle and two-tile standard-cell power, bench at TT
     - 10.17 and 23.65 mW
     - no more in mW, and at most 15% and 35% of full load
   * - Full load with the layouts' delays
     - 87.82 mW
     - lower, recorded
   * - Outlines
     - tile 70.74 um square, top 343.17 x 176.04 um
     - the same (die goals bounded from both sides: tile 5,003 to 5,005 um2, top 60,400 to 60,450 um2)
   * - Mean clock arrival at the top's registers
     - ``clk`` 352, 265, 216 ps and ``hclk`` 139, 103, 83 ps at SS, TT, FF
     - within 10 ps of release 2.0's, in each corner's timing view (row 51)

Each lever is estimated from a breakdown of release 2.0's layouts by kind and by unit (``runs/power_breakdown_2.0.rst``) with its change in placed area, which the tile's utilization band of 60% to 64% bounds (row 50), and is judged on a routed layout by the sign-off's power check run alone.
A target that three different, well-founded attempts miss stays in the pending list with its best figure and cause, and the release goes on from the best routed database.

Release 2.1's tile is synthesized weighing power by the activity of its ports in the bench's full-load run, and its clock tree and global route stages give the setup slack beyond their repair to smaller and regular-threshold cells.
Its abstract is release 2.0's byte for byte, so the top keeps release 2.0's netlist, placement, clock tree and routes, and takes the new tiles' timing in its ECO stage; its clock arrival is then release 2.0's.
In that stage the top's registers away from its ports take their regular-threshold twins, of the same footprint, where setup and hold keep the stage's floors; the registers at the ports keep release 2.0's cells.
The levers tried, taken and left are in ``runs/power_levers_2.1.rst``.

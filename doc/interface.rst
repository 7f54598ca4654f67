Kintail-TSEQ interface
======================

This page gives what can be seen at the ports and registers of the sequencer top (``tseq_top``) and of its tile (``tseq_tile``).
A testbench can be written from it alone. The sizes are those of the RTL package at ``NUM_STATES = 16``.
Cycle numbers count rising edges of ``clk``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - ``smp_data``
     - in
     - 1024
     - clk
     - Group of 32 samples. Sample ``s`` is ``smp_data[32s+31:32s]``, channel ``c`` of it is bit ``32s+c``
   * - ``smp_valid``
     - in
     - 8
     - clk
     - ``smp_valid[k]`` qualifies samples ``4k`` to ``4k+3``
   * - ``xtr_arm``
     - in
     - 1
     - clk
     - Arm request from the trigger-distribution block
   * - ``xtr_trig``
     - out
     - 1
     - clk
     - Trigger, a one-cycle pulse, or a level with ``CTRL.TRIG_HOLD`` set (release 1.3)
   * - ``xtr_trig_pos``
     - out
     - 5
     - clk
     - Sample index of the trigger inside its group, loaded with each trigger and held
   * - ``xtr_state``
     - out
     - 4
     - clk
     - Current sequencer state
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB-Lite reset, active low, synchronous to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite subordinate inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite subordinate outputs
   * - ``rec_valid``, ``rec_data[63:0]``
     - out
     - 1, 64
     - clk
     - Record stream to the capture controller
   * - ``rec_ready``
     - in
     - 1
     - clk
     - Record stream back-pressure
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Also opens every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode. Reset synchronizers pass ``rst_n`` straight through
   * - ``scan_in[16:0]``
     - in
     - 17
     -
     - Scan chain inputs
   * - ``scan_out[16:0]``
     - out
     - 17
     -
     - Scan chain outputs. In functional use they show the last register of each chain, which may be a table bit that no reset defines

Chains 0 to 15 run through the tiles (chain ``2k+j`` through chain ``j`` of tile ``k``) and carry the top's own ``clk`` registers as well.
Chain 16 holds the ``hclk`` registers.
In functional use ``scan_en`` and ``test_mode`` are held low.

Sequencer
---------

Each sample passes through eight pattern units.
Pattern unit ``p`` has three 32-bit registers, ``MASK``, ``VALUE`` and ``EDGE``.
It matches sample ``x`` with previous sample ``y`` when every channel ``c`` with ``MASK[c] = 1`` has ``x[c] = VALUE[c]``, and also ``x[c] != y[c]`` where ``EDGE[c] = 1``.
So ``VALUE[c] = 1, EDGE[c] = 1`` asks for a rising edge, and ``VALUE[c] = 0, EDGE[c] = 1`` for a falling one.
A pattern with ``MASK = 0`` always matches.

The previous sample of sample ``s > 0`` is sample ``s-1`` of the same group.
The previous sample of sample 0 is the last sample of the last valid group (sample 31, or sample 7 in two-tile mode, as the mode was when that group arrived), or zero if no valid group has arrived since the core reset.
A group is valid when every fed ``smp_valid`` bit is high.

The eight match bits form a byte ``m`` (bit ``p`` from pattern ``p``), and the code table gives the event code ``CODE[m]`` (4 bits).
The transition table gives the next state ``NEXT[q][e]`` for state ``q`` and event ``e``.
``TRIGGER_MASK[q] = 1`` marks ``q`` as a trigger state.

The sequencer runs only while armed.
The first live group after each arm enters in ``INIT_STATE``.
For each sample of a live group in order, the state becomes ``NEXT[state][event]``.
The sequencer triggers at the first sample after which the state is a trigger state.
The trigger position is that sample's index in the group (0 to 31, or 0 to 7 in two-tile mode).
The rest of that group is still applied, so ``xtr_state`` then shows the state after the group's last sample.
One arm gives at most one trigger. After it the sequencer halts and ignores later groups until ``xtr_arm`` or ``ENABLE`` has been low and the sequencer is armed again.

Arming
~~~~~~

The arm request is ``xtr_arm AND CTRL.ENABLE``. ``xtr_arm`` is registered at the port.
If ``xtr_arm`` is seen high at edge ``a``, the sequencer is armed from edge ``a+1`` and the first live group is the one captured at edge ``a+2``, provided that:

* the core has left reset (see Resets),
* no configuration write is in the broadcast pipeline,
* the memory BIST is not running,
* the arm request has been low since the last trigger.

Otherwise the arm waits until these hold.
If ``xtr_arm`` is seen low at edge ``d``, the group captured at edge ``d+1`` is the last live one.
A group is live when the sequencer was armed at its capture and the group is valid.
Groups already in the pipeline at a disarm are still resolved, so a trigger can follow a disarm by up to ten cycles.
With ``CTRL.TRIG_HOLD`` set such a trigger reaches ``xtr_trig`` only after a re-arm within 11 cycles (see Held trigger).

Groups whose fed ``smp_valid`` bits disagree are dropped whole and counted in ``DROP_COUNT``, armed or not.
Invalid and dropped groups leave the state alone.

Held trigger
~~~~~~~~~~~~

From release 1.3 ``CTRL.TRIG_HOLD`` selects how ``xtr_trig`` shows a trigger.
With the bit clear it is the one-cycle pulse of "Latency and throughput", as in release 1.2.
With the bit set it rises at the same edge and stays high until the arm request falls.
``TRIG_HOLD`` can be written at any time, like ``ENABLE``.
The core reset clears it, and ``hresetn`` leaves it as it is.

At each edge ``n+1`` the output takes the value below, where every term is its value after edge ``n``.

.. list-table::
   :header-rows: 1

   * - ``TRIG_HOLD``
     - ``xtr_trig`` after edge ``n+1``
   * - 0
     - ``hit``
   * - 1
     - ``arm and (hit or xtr_trig)``

``hit`` is high when the sequencer triggered on the group captured at edge ``n-9``, whether or not it is still armed.
``arm`` is the arm request, that is ``xtr_arm`` as seen at edge ``n`` AND ``CTRL.ENABLE``.
``xtr_trig_pos`` loads at edge ``n+1`` whenever ``hit`` is high, in both settings, and holds otherwise.

With the bit set, the trigger of a group captured at edge ``t`` raises ``xtr_trig`` from edge ``t+10`` when the arm request is high after edge ``t+9``.
If ``xtr_arm`` is then seen low at edge ``d``, ``xtr_trig`` is low from edge ``d+1``.
A level is therefore one cycle long when ``xtr_arm`` is seen low at the edge at which ``xtr_trig`` rises (``d = t+10``), and longer otherwise.
A trigger of a group that was still in the pipeline at the disarm meets a low arm request and never reaches ``xtr_trig``.
It is recorded and shown in ``STATUS`` as with the bit clear, and it loads ``xtr_trig_pos`` although ``xtr_trig`` stays low.
Within one arm the position holds through the whole level, because one arm gives at most one trigger and the sequencer halts until the arm request has been low, which first drops the level.

For the level to belong to the current arm, ``xtr_arm`` must be seen low at the 11 consecutive edges ``d`` to ``d+10`` before it is seen high again.
This is 11 core cycles (8.8 ns at 800 ps).
The group captured at edge ``d+1`` is the last live one, its ``hit`` is high after edge ``d+10``, and the arm request after that edge decides whether it reaches ``xtr_trig``.
A disarm by a write that clears ``ENABLE`` needs the same 11 cycles, counted from the edge that stores the write.

A faster re-arm gets what the table gives.
For example, with ``xtr_arm`` seen low at edges ``d`` and ``d+1`` and high from edge ``d+2``, the new arm is taken at edge ``d+3``, when the conditions of Arming hold, and its first live group is captured at edge ``d+4``.
A trigger of the group captured at edge ``d+1`` then raises ``xtr_trig`` at edge ``d+11``, in the new arm, and holds it until the next disarm.
Its record is the last record of the old arm, and it leaves ``STATUS.TRIGGERED`` clear for the new arm.
If the new arm triggers too, its trigger sets ``STATUS.TRIGGERED`` and loads ``xtr_trig_pos`` while ``xtr_trig`` is already high.

A write of ``CTRL`` stores ``ENABLE`` and ``TRIG_HOLD`` at the same edge, so software writes the value of ``ENABLE`` with every change of ``TRIG_HOLD``.
In the table, ``w`` is the edge at which the core stores a write.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``TRIG_HOLD`` cleared while a trigger is held
     - ``xtr_trig`` follows ``hit`` from edge ``w+1``, so the held trigger drops at that edge
   * - ``TRIG_HOLD`` set while ``xtr_trig`` is low
     - The next trigger is held
   * - ``TRIG_HOLD`` set with ``xtr_trig`` high after edge ``w`` (a pulse)
     - The pulse is held from edge ``w+1`` if the arm request is high, as if the bit had been set before it
   * - ``ENABLE`` cleared while a trigger is held
     - ``xtr_trig`` is low from edge ``w+1``, as after ``xtr_arm`` seen low at edge ``w``
   * - Core reset while a trigger is held
     - ``xtr_trig`` is low from the second ``clk`` edge after ``rst_n`` falls, and ``TRIG_HOLD`` is 0 afterwards
   * - ``hresetn`` low while a trigger is held
     - ``TRIG_HOLD`` and ``xtr_trig`` are unchanged. A ``CTRL`` write that meets ``hresetn`` may or may not take effect

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A group is captured at edge ``t`` when its samples and valids are on the pins before that edge.
Its trigger raises ``xtr_trig`` from edge ``t+10`` for one cycle (with ``CTRL.TRIG_HOLD`` clear), with ``xtr_trig_pos``, so the trigger latency is 11 cycles.
``xtr_state`` shows the state after that group from the same edge. It changes only when a live group is resolved, so after an arm it keeps the old state until the first live group of the arm arrives.
One group is taken every cycle. Nothing stalls the samples.

Modes
~~~~~

``MODE.TWOTILE = 0`` is func mode: all eight tiles, 32 samples a group.
``MODE.TWOTILE = 1`` is two-tile mode: only ``smp_data[255:0]`` and ``smp_valid[1:0]`` are used, 8 samples a group.
The latency is the same in both modes.

Records
-------

A record is written for a live group that changes the state or triggers.
The record of the trigger group is the last one of its arm.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - ``TIMESTAMP``
     - The timestamp counter at the group's capture edge
   * - 51:48
     - ``OLD_STATE``
     - State before the group (``INIT_STATE`` for the first group of an arm)
   * - 55:52
     - ``NEW_STATE``
     - State after the group
   * - 56
     - ``HIT``
     - The group triggered
   * - 61:57
     - ``POSITION``
     - Trigger position when ``HIT`` is set, else 0
   * - 62
     - ``OVERFLOW``
     - At least one record was lost since the previous record written
   * - 63
     -
     - Zero

The timestamp counter is 48 bits wide. It is 0 at the edge on which the core leaves reset and counts every ``clk`` edge after it.

Records queue in a 128-entry memory. When the queue is full, new records are dropped and counted in ``LOST_COUNT``, and the next record written has ``OVERFLOW`` set.
Records leave in the order written, either on the stream (``DRAIN.AHB = 0``) or by AHB-Lite reads (``DRAIN.AHB = 1``).
A record can leave no earlier than the cycle after it is written, so the queue never reads an entry in the cycle that writes it.
The record of a group captured at edge ``t`` is written to the queue at edge ``t+11``. With the queue empty and the stream drain selected, ``rec_valid`` rises at edge ``t+13``.

The stream follows the usual valid and ready rules. A record moves at an edge where ``rec_valid`` and ``rec_ready`` are both high.
While ``rec_valid`` is high and ``rec_ready`` low, ``rec_data`` holds still.
With ``rec_ready`` held high the stream moves one record every cycle, so the queue never fills while the writes are at most one a cycle.
In AHB-Lite drain ``rec_valid`` stays low.

AHB-Lite
--------

The subordinate takes 32-bit word accesses only. ``haddr[11:0]`` is a byte address.
A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are high.
A transfer with ``hsize`` other than word, or with ``haddr[1:0]`` not zero, ends with ERROR.
Accesses to the core take several ``hclk`` cycles with ``hreadyout`` low.
ERROR is the usual two-cycle response (``hresp`` high with ``hreadyout`` low, then both high).

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000 to 0x07C
     - ``CODE``
     - W, quiescent
     - Word ``w`` holds ``CODE[8w+n]`` in bits ``4n+3:4n``
   * - 0x080 to 0x0FC
     - ``NEXT``
     - W, quiescent
     - Word ``2q+h`` holds ``NEXT[q][8h+n]`` in bits ``4n+3:4n``
   * - 0x100 to 0x15C
     - ``PATTERN``
     - W, quiescent
     - Pattern ``p`` at ``0x100 + 12p``: ``MASK``, then ``VALUE`` at +4, then ``EDGE`` at +8
   * - 0x160
     - ``TRIGGER_MASK``
     - W, quiescent
     - Bit ``q`` marks state ``q`` as a trigger state, bits 15:0
   * - 0x200
     - ``CTRL``
     - RW
     - Bit 0 ``ENABLE``, bit 1 ``TRIG_HOLD`` (release 1.3), reset 0
   * - 0x204
     - ``MODE``
     - RW, quiescent
     - Bit 0 ``TWOTILE``, reset 0
   * - 0x208
     - ``DRAIN``
     - RW, quiescent and held record
     - Bit 0 ``AHB``, reset 0
   * - 0x20C
     - ``INIT_STATE``
     - RW, quiescent
     - Bits 3:0, reset 0
   * - 0x210
     - ``BIST``
     - RW, quiescent and held record
     - Write bit 0 = 1 starts the memory BIST. Read: bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``FAIL``, reset 0
   * - 0x214
     - ``STATUS``
     - R
     - Bit 0 ``ARMED``, bit 1 ``TRIGGERED``, bit 2 ``QUIESCENT``, bit 3 ``EMPTY``, bit 4 ``FULL``, bits 11:8 ``STATE``, bits 23:16 ``COUNT`` (records queued, 0 to 128)
   * - 0x218
     - ``LOST_COUNT``
     - R, write clears
     - Records dropped on a full queue, 16 bits, saturating
   * - 0x21C
     - ``DROP_COUNT``
     - R, write clears
     - Groups dropped for disagreeing valids, 16 bits, saturating
   * - 0x220
     - ``REC_LO``
     - R
     - Bits 31:0 of the head record
   * - 0x224
     - ``REC_HI``
     - R
     - Bits 63:32 of the head record. The read removes the head record
   * - 0x228
     - ``BIST_LOG``
     - R
     - Bits 6:0 ``ADDRESS``, bits 10:8 ``ELEMENT``, bits 23:16 ``COUNT``, reset 0 (release 1.1)
   * - 0x22C
     - ``BIST_BITS_LO``
     - R
     - Bits 31:0 of the logged read's data XOR its expected data, reset 0 (release 1.1)
   * - 0x230
     - ``BIST_BITS_HI``
     - R
     - Bits 63:32 of the logged read's data XOR its expected data, reset 0 (release 1.1)

Tile configuration (0x000 to 0x160) is write-only and reads return zero with OKAY.
Writes to ``STATUS``, ``REC_LO``, ``REC_HI`` and the three log registers end with ERROR.
Every other address (0x164 to 0x1FC, 0x234 and up) ends with ERROR, read or write.
Release 1.0 has no log registers, and 0x228 to 0x230 end with ERROR there like the other unmapped addresses.
Before release 1.3 ``CTRL`` bit 1 is not named, so it reads as zero and is ignored on write.
Bits not named read as zero and are ignored on write.
At ``NUM_STATES`` below 16 only the low state bits of ``NEXT`` and ``INIT_STATE`` are kept, and rows and mask bits of states above the last are ignored.
Software writes no ``NEXT`` or ``INIT_STATE`` value at or above ``NUM_STATES``, because the sequencer's behaviour after one is undefined.

``REC_LO`` and ``REC_HI`` read the head record only in AHB-Lite drain with a record queued. Otherwise they read zero and remove nothing.
``STATUS.TRIGGERED`` is set by the trigger of the current arm and cleared when the next arm is taken.
``STATUS.STATE`` is the resolved state one cycle before ``xtr_state`` shows it.
A counter cleared by a write in the same cycle as a new event reads 1 afterwards.
The ``OVERFLOW`` mark of the next record survives a ``LOST_COUNT`` clear and the memory BIST.
Addresses that end with ERROR for their own sake (unmapped, write to a read-only register) are answered after the crossing to the core, like every other access.
Software reads ``REC_LO`` first and then ``REC_HI``.

The tables, patterns and trigger mask have no reset. They are undefined after power-up and keep their contents over a core reset, so software writes all of them before the first arm.

Accepted writes
~~~~~~~~~~~~~~~

A write marked quiescent is accepted only while the sequencer is quiescent: not armed, arm request low, no live group in the pipeline, no record being written, no BIST running and no earlier configuration write in flight.
``STATUS.QUIESCENT`` shows this.
A write marked held record also needs ``rec_valid`` low.
A write that is not accepted ends with ERROR and changes nothing.
Since the arm needs a low arm request for the write and an empty broadcast pipeline for the arm, a write and an arm never meet in one cycle.

A tile configuration write ends with OKAY only after all eight tiles have stored it.
The next live group after OKAY sees the new value.

The memory BIST runs a March test over every entry and then leaves the queue empty.
While it runs the queue holds no records, and the sequencer cannot be armed.

Memory BIST failure log
~~~~~~~~~~~~~~~~~~~~~~~

The memory BIST runs March C- with solid backgrounds in six elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0 and 5 down r0.
Every read of elements 1 to 5 is compared with its expected word (all zeros or all ones) one cycle after the read, since the SRAM's read is registered.
From release 1.1 a failure log beside the BIST keeps the first read that compared wrong and counts them all.

.. list-table::
   :header-rows: 1

   * - Field
     - Register and bits
     - Content
   * - ``ADDRESS``
     - ``BIST_LOG[6:0]``
     - Entry of the first read that compared wrong
   * - ``ELEMENT``
     - ``BIST_LOG[10:8]``
     - March element of that read, 1 to 5. It reads 0 only while nothing is logged, because element 0 only writes
   * - ``COUNT``
     - ``BIST_LOG[23:16]``
     - Reads that compared wrong since the log was last cleared, saturating at 255
   * - ``BITS``
     - ``BIST_BITS_HI``, ``BIST_BITS_LO``
     - Read data XOR expected data of the first read that compared wrong, bit ``i`` of the SRAM word in bit ``i mod 32`` of ``BIST_BITS_LO`` (``i`` below 32) or ``BIST_BITS_HI``

The log is cleared to zero by the core reset and by the BIST start, that is the accepted write of 1 to ``BIST`` bit 0.
Every other write leaves it as it is.
The first read that compares wrong after a clear loads ``ADDRESS``, ``ELEMENT`` and ``BITS`` and sets ``COUNT`` to 1.
Each later one only adds 1 to ``COUNT``, so the first entry is kept.
``COUNT`` is non-zero exactly when ``BIST.FAIL`` is set, while the BIST runs too.
The three registers are read one at a time, so while ``BUSY`` is set a ``BIST_LOG`` read with ``COUNT`` 0 may be followed by ``BITS`` that already hold the first failing read.

.. list-table::
   :header-rows: 1

   * - After
     - ``BIST_LOG``, ``BIST_BITS_LO``, ``BIST_BITS_HI``
   * - A core reset, or a BIST start
     - All zero
   * - A BIST that passed
     - All zero
   * - A BIST with one read that compared wrong
     - That read's entry, element and bits, ``COUNT`` 1
   * - A BIST with several reads that compared wrong
     - The first one's entry, element and bits, ``COUNT`` the number of such reads up to 255
   * - An ``hresetn`` pulse, during the BIST or after it
     - Unchanged, and the BIST goes on
   * - A read while ``BIST.BUSY`` is set
     - The log as it stands at the read, which later failures can still change

For example, a bit stuck at 1 in one entry fails the r0 reads of elements 1, 3 and 5, so the log holds that entry, element 1, the stuck bit set in ``BITS`` and ``COUNT`` 3.
A bit stuck at 0 fails the r1 reads of elements 2 and 4, which gives element 2 and ``COUNT`` 2.
With a bit stuck at 1 in entry 5 and a bit stuck at 0 in entry 90, the log holds entry 5, element 1 and the first bit, and ``COUNT`` 5.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` clears the core asynchronously and is released through a reset synchronizer.
The core leaves reset at the eighth rising ``clk`` edge after ``rst_n`` rises.
From that edge the core takes groups, arms and register accesses, and the timestamp counter counts from 0.
The synchronizer releases after edge 2. The tiles leave reset after edge 3, and their clock gates stay open until edge 8, so the release reaches every tile register before a tile clock may stop.
The group captured at edge 8 is the first that the core takes, with timestamp 0, and edge 8 is also the first that samples ``xtr_arm``.

A core reset empties the record queue, clears the state to 0, clears ``CTRL``, ``MODE``, ``DRAIN``, ``INIT_STATE``, ``BIST``, the BIST failure log, both counters and the arm, and drives ``xtr_trig``, ``xtr_trig_pos``, ``xtr_state`` and ``rec_valid`` low.
It leaves the tables, patterns and trigger mask as they are.
The outputs are low from the second ``clk`` edge after ``rst_n`` falls.
While the core is in reset the sample and cross-trigger inputs are ignored, the stream holds ``rec_valid`` low, and AHB-Lite accesses to every address end with ERROR at once.

The AHB-Lite side learns of a core reset through a reset synchronizer that ``rst_n`` clears asynchronously, so even a short pulse ends any access waiting on the core with ERROR.
An access that meets a core reset ends with ERROR.
If it was a tile configuration write, the addressed word may or may not have been stored, so software writes it again.
An access whose address phase ends at the third ``hclk`` edge after ``clk`` edge 7 or later is served normally, and an earlier one ends with ERROR at once.

AHB-Lite reset
~~~~~~~~~~~~~~

``hresetn`` is synchronous to ``hclk`` and is used directly. While it is low ``hreadyout`` is high and ``hresp`` low.
The core keeps running, and no core register changes.
A transfer may start in the first cycle after ``hresetn`` rises and is served normally.
A write to a core register that meets ``hresetn`` may or may not take effect.
The crossing between the domains returns to zero, so after either reset neither side starts a new request before it has seen the other side's line low.

Tile ports
----------

The tile is hardened once and placed eight times. Tile ``k`` takes samples ``4k`` to ``4k+3``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Tile clock, gated in the top
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered at the tile edge
   * - ``smp_data``
     - in
     - 128
     - Four samples, sample ``i`` in bits ``32i+31:32i``
   * - ``smp_prev``
     - in
     - 32
     - Previous sample of sample 0
   * - ``smp_valid``
     - in
     - 1
     - The four samples are valid
   * - ``map_out``
     - out
     - 112
     - Tile map, from registers
   * - ``cfg_valid``
     - in
     - 1
     - Configuration write
   * - ``cfg_addr``
     - in
     - 7
     - Word address, ``haddr[8:2]`` of the register map
   * - ``cfg_data``
     - in
     - 32
     - Word to write
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - Scan chains, outputs low until stitched

Every input is registered at the tile edge, and ``map_out`` leaves from registers.
A group captured at edge ``t`` gives its map on ``map_out`` from edge ``t+5`` until the next valid group replaces it.
An invalid group leaves ``map_out`` as it was.
Entry ``e`` of the map takes bits ``7e+6:7e``: the exit state in ``7e+3:7e``, the hit bit in ``7e+4`` and the index of the first hitting sample (0 to 3) in ``7e+6:7e+5``.
The exit is the state after all four samples from entry state ``e``, and the index is 0 when the hit bit is clear.
A configuration word with ``cfg_valid`` high before edge ``c`` is stored at edge ``c+1``.
``rst_n`` clears the tile's valid pipeline and nothing else.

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
Either clock may stop while low without loss: ``hclk`` with the bus idle, and ``clk`` with the sequencer quiescent and the bus idle.
The edge counts of this page then count the edges that occur.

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

Trigger from every entry state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trigger position depends neither on the place of the hitting sample inside its tile nor on the state in which each tile is entered.
For example, take ``NEXT[q][e] = q + e`` (modulo 16) and ``TRIGGER_MASK`` set for every state but ``q``.
A live group entered in state ``q`` whose samples give event 0 before sample ``s`` and event ``k`` (1 to 15) from sample ``s`` on triggers at position ``s`` for every ``q``, ``k`` and ``s``.
Its record has ``OLD_STATE`` ``q``, ``NEW_STATE`` ``q + k(32 - s)`` (modulo 16) and ``POSITION`` ``s``.

Arming
~~~~~~

The arm request is ``xtr_arm AND CTRL.ENABLE``. ``xtr_arm`` is registered at the port.
If ``xtr_arm`` is seen high at edge ``a``, the sequencer is armed from edge ``a+1`` and the first live group is the one captured at edge ``a+2``, provided that:

* the core has left reset (see Resets),
* no configuration write is in the broadcast pipeline,
* the memory BIST is not running,
* the arm request has been low since the last trigger.

Otherwise the arm waits until these hold.
A tile configuration write stored at edge ``w`` is in the broadcast pipeline after edges ``w`` to ``w+2``, so an arm request seen at those edges is armed from edge ``w+4``.
If ``xtr_arm`` is seen low at edge ``d``, the group captured at edge ``d+1`` is the last live one.
A group is live when the sequencer was armed at its capture and had not halted at an earlier trigger of the arm, and the group is valid.
Groups already in the pipeline at a disarm are still resolved, so a trigger can follow a disarm by up to ten cycles.
With ``CTRL.TRIG_HOLD`` set such a trigger reaches ``xtr_trig`` only after a re-arm within 11 cycles (see Held trigger).

Groups whose fed ``smp_valid`` bits disagree are dropped whole and counted in ``DROP_COUNT``, armed or not.
A group dropped at its capture edge ``t`` is counted at edge ``t+2``.
Invalid and dropped groups leave the state alone.

Re-arm after a trigger
~~~~~~~~~~~~~~~~~~~~~~

A trigger distribution block often re-arms as soon as it sees ``xtr_trig``, with ``xtr_arm`` low for a single cycle.
The rules of Arming then give a fixed gap, which is useful when a test has to count triggers.
In the table, the trigger group is captured at edge ``t``, and ``xtr_arm`` is driven low just after edge ``t+10`` and high again just after edge ``t+11``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Outcome
   * - ``t``
     - The group triggers, and the sequencer halts. Groups captured from edge ``t+1`` are not live
   * - ``t+10``
     - ``xtr_trig`` rises with ``xtr_trig_pos``
   * - ``t+11``
     - ``xtr_arm`` is seen low. With ``CTRL.TRIG_HOLD`` clear, ``xtr_trig`` is low again from this edge
   * - ``t+12``
     - ``xtr_arm`` is seen high. With ``TRIG_HOLD`` set, ``xtr_trig`` is low from this edge, so the level lasts two cycles
   * - ``t+13``
     - The sequencer is armed, because the arm request has been low since the trigger
   * - ``t+14``
     - The group captured here is the first live group of the new arm and enters in ``INIT_STATE``

So the groups captured at the 13 edges ``t+1`` to ``t+13`` are ignored.
A block that instead keeps ``xtr_arm`` low for as long as it sees ``xtr_trig`` high holds it low for two cycles with ``TRIG_HOLD`` set, and the first live group of the new arm is then captured at edge ``t+15``.
Because the sequencer halted at the trigger group, none of these groups is live, so nothing of the old arm is left to resolve when the new arm starts.
This differs from a disarm that comes before the trigger is visible (see Held trigger), where a trigger of the last live group can still arrive after the re-arm.

A test that places trigger patterns in the sample stream at least 15 groups apart therefore loses a placed trigger only to another trigger.
Such a placed group either triggers, or it falls among the ignored groups after an earlier trigger, and each trigger can hide at most one placed group.
A stretch of armed traffic with ``k`` placed groups thus gives at least ``k`` triggers.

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
     - ``TRIG_HOLD`` and ``xtr_trig`` are unchanged. A ``CTRL`` write that meets ``hresetn`` follows the rule of "Accesses cut by hresetn"

Fast re-arm under a held trigger
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section follows the equation of Held trigger, with ``CTRL.TRIG_HOLD`` and ``ENABLE`` set.
Let ``xtr_arm`` be seen low at edges ``d`` to ``d+L-1`` and high again from edge ``d+L``, with ``2 <= L <= 10``, which is faster than the 11 low edges that keep a trigger behind a disarm off the port.
The group captured at edge ``d+1`` is the last live group of the old arm, and it triggers at position ``p1``.
The new arm is taken at edge ``d+L+1`` and its first live group is captured at edge ``d+L+2``.
A group of the new arm captured at edge ``t2`` triggers at position ``p2``.
The table gives the outputs for ``L = 2``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
     - ``xtr_trig`` after the edge
     - ``xtr_trig_pos`` after the edge
     - ``STATUS.TRIGGERED`` after the edge
   * - ``d``
     - ``xtr_arm`` first seen low
     - 0
     - previous position
     - 0
   * - ``d+1``
     - Last live group of the old arm captured
     - 0
     - previous position
     - 0
   * - ``d+2``
     - ``xtr_arm`` seen high
     - 0
     - previous position
     - 0
   * - ``d+3``
     - New arm taken
     - 0
     - previous position
     - 0
   * - ``d+4``
     - First live group of the new arm captured
     - 0
     - previous position
     - 0
   * - ``d+10``
     - The old arm's trigger is resolved, and its ``hit`` is high after this edge
     - 0
     - previous position
     - 0
   * - ``d+11``
     - The old arm's trigger reaches the port in the new arm
     - 1
     - ``p1``
     - 0
   * - ``t2+9``
     - The new arm's trigger is resolved, and its ``hit`` is high after this edge
     - 1
     - ``p1``
     - 1
   * - ``t2+10``
     - ``xtr_trig_pos`` loads the new arm's position
     - 1
     - ``p2``
     - 1

Every ``L`` from 2 to 10 gives the same ``xtr_trig`` and ``xtr_trig_pos``, because ``xtr_arm`` is seen high at edge ``d+10`` and the level rises at edge ``d+11``.
The old arm's trigger is recorded as the last record of the old arm.
With ``L`` up to 9 the new arm is taken before that trigger is resolved, so ``STATUS.TRIGGERED`` stays 0.
With ``L = 10`` the trigger is resolved at edge ``d+10``, one edge before the new arm is taken, so ``STATUS.TRIGGERED`` is 1 after edge ``d+10`` and the new arm clears it at edge ``d+11``.
In every case it reads 0 from edge ``d+L+1`` until the new arm triggers.

``xtr_trig`` then stays high until ``xtr_arm`` is seen low again, and the new arm's trigger does not make a second rising edge.
The new arm's trigger sets ``STATUS.TRIGGERED``, ends the new arm and loads ``p2`` while the level goes on.
This is the only way that ``xtr_trig_pos`` can change during a level. Within one arm it holds, because one arm gives at most one trigger.
If the new arm's first live group triggers (``t2 = d+L+2``), ``xtr_trig_pos`` changes from ``p1`` to ``p2`` at edge ``d+L+12``, ``L+1`` cycles after the level rose.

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

Mode change with groups arriving
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``MODE`` is written only while the sequencer is quiescent, but groups may keep arriving on the pins.
Every group is taken in one mode, the mode before the edge at which it is captured.
The group captured at edge ``w`` therefore belongs to the old mode for all three of its outcomes:

* whether it is valid, which depends on the ``smp_valid`` bits that the old mode feeds,
* whether it is dropped and counted in ``DROP_COUNT``,
* which sample is its last (sample 31 in func mode, sample 7 in two-tile mode). If the group is valid, that sample is the previous sample of sample 0 of the next valid group.

The group captured at edge ``w+1`` is the first one of the new mode.
No group near ``w`` is live, so the change shows only in ``DROP_COUNT`` and in the previous sample of the first live group of the next arm.

For example, take ``MODE.TWOTILE`` written from 0 to 1 while every group has ``smp_valid = 0x03`` and no valid group follows.

.. list-table::
   :header-rows: 1

   * - Captured at edge
     - Mode of the group
     - Valid
     - Counted in ``DROP_COUNT``
     - Previous sample for the next valid group
   * - ``w-1``
     - func
     - no
     - yes
     - unchanged
   * - ``w``
     - func
     - no
     - yes
     - unchanged
   * - ``w+1``
     - two-tile
     - yes
     - no
     - sample 7 of this group
   * - ``w+2`` and later, ``smp_valid = 0``
     - two-tile
     - no
     - no
     - unchanged

The other way round, with ``MODE.TWOTILE`` written from 1 to 0 and the same groups, the group captured at edge ``w`` is a valid two-tile group.
Its sample 7 becomes the previous sample, and the groups captured from edge ``w+1`` on are dropped.

.. list-table::
   :header-rows: 1

   * - Captured at edge
     - Mode of the group
     - Valid
     - Counted in ``DROP_COUNT``
     - Previous sample for the next valid group
   * - ``w-1``
     - two-tile
     - yes
     - no
     - sample 7 of this group
   * - ``w``
     - two-tile
     - yes
     - no
     - sample 7 of this group
   * - ``w+1``
     - func
     - no
     - yes
     - unchanged

Releases 1.0 to 1.3 judge the validity and the drop of the group at edge ``w`` with the new mode while its last sample follows the old one.
That mix is the fault that late change 3 corrects (Kintail-TSEQ specification, "Late change 3: mode of the captured group"), and release 1.4 gives the outcome above.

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

Records queue in a 128-entry memory. When the queue is full, new records are dropped and counted in ``LOST_COUNT``, and the next record written has ``OVERFLOW`` set (see Full queue).
Records leave in the order written, either on the stream (``DRAIN.AHB = 0``) or by AHB-Lite reads (``DRAIN.AHB = 1``).
A record can leave no earlier than the cycle after it is written, so the queue never reads an entry in the cycle that writes it.
The record of a group captured at edge ``t`` is written to the queue at edge ``t+11``. With the queue empty and the stream drain selected, ``rec_valid`` rises at edge ``t+13``.

The stream follows the usual valid and ready rules. A record moves at an edge where ``rec_valid`` and ``rec_ready`` are both high.
While ``rec_valid`` is high and ``rec_ready`` low, ``rec_data`` holds still.
With ``rec_ready`` held high the stream moves one record every cycle, so the queue never fills while the writes are at most one a cycle.
In AHB-Lite drain ``rec_valid`` stays low.

Full queue
~~~~~~~~~~

The queue holds up to 128 records, the one on ``rec_data`` included, and ``STATUS.COUNT`` counts them.
The record of the group captured at edge ``t`` is written at edge ``w = t+11``.
The write is kept when the queue held fewer than 128 records after edge ``w-1``, and lost otherwise.
A removal is a stream transfer (``rec_valid`` and ``rec_ready`` high at the edge) or the removal of the head by a ``REC_HI`` read.
A removal at edge ``n`` makes room from edge ``n+1`` on.
So when a write and a removal meet at the same edge of a full queue, the write is lost, the removal still takes the head, and the room goes to the next write.

A lost write adds one to ``LOST_COUNT`` at its own edge ``w``, up to 0xFFFF.
The next record that is kept has ``OVERFLOW`` set, and the records after it have it clear until the next loss.
Records leave in the order in which they were kept.

The example below has a full queue with ``rec_ready`` low and every live group writing a record.
``rec_ready`` is high from the edge ``n`` on, so the first record moves at edge ``n``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stream
     - Write at the edge
     - ``STATUS.COUNT`` after the edge
     - ``LOST_COUNT`` after the edge
   * - ``n-1``
     - held
     - record of group ``n-12``, lost
     - 128
     - ``L``
   * - ``n``
     - first transfer
     - record of group ``n-11``, lost
     - 127
     - ``L+1``
   * - ``n+1``
     - transfer
     - record of group ``n-10``, kept with ``OVERFLOW`` set
     - 127
     - ``L+1``
   * - ``n+2``
     - transfer
     - record of group ``n-9``, kept with ``OVERFLOW`` clear
     - 127
     - ``L+1``

With ``rec_ready`` held high from then on, no further record is lost while the writes are at most one a cycle.
If the writes stop instead, the position of the first transfer decides how many of the last records are kept.
When the last record of a burst is written at edge ``w`` and the first transfer is at edge ``w-k``, the last ``k`` records of the burst are kept and the one written at edge ``w-k`` is lost.
For ``k = 0`` every record of the burst written after the queue filled is lost, and ``OVERFLOW`` goes to the next record written.

In AHB-Lite drain a ``REC_HI`` read removes the head at the fourth ``clk`` edge after the ``hclk`` edge at which its request rises (the end of data-phase cycle ``k``, see Accesses cut by hresetn).
A ``REC_HI`` read that waited for a record written at edge ``W`` removes it at edge ``W+3``.
That edge takes the place of ``n`` above for one removal, and so decides which record a full queue keeps.
With the writes going on, the record written at the next edge is kept with ``OVERFLOW`` set, and the queue is full again after it.

AHB-Lite
--------

The subordinate takes 32-bit word accesses only. ``haddr[11:0]`` is a byte address.
A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are high.
A transfer with ``hsize`` other than word, or with ``haddr[1:0]`` not zero, ends with ERROR at once (``hresp`` high with ``hreadyout`` low in the first data-phase cycle), and nothing crosses to the core.
Accesses to the core take several ``hclk`` cycles with ``hreadyout`` low.
ERROR is the usual two-cycle response (``hresp`` high with ``hreadyout`` low, then both high).

Read data between responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hrdata`` changes only at the ``hclk`` edge that ends a data phase with OKAY, that is the edge at which ``hreadyout`` rises with ``hresp`` low after the wait states.
It holds through the wait states of the next access, through both cycles of an ERROR response and while the bus is idle.
A read shows its register's value from that edge.
A write that ends with OKAY loads the value that the written register held when the core took the write, which software ignores.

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
     - Bit 0 ``AHB``, reset 0. After a write of ``AHB`` from 1 to 0 stored at edge ``w``, ``rec_valid`` rises at edge ``w`` with the head record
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
``STATUS.ARMED`` is set from the edge at which an arm is taken.
It is clear from edge ``d+1`` when ``xtr_arm`` is seen low at edge ``d`` (``w+1`` for an ``ENABLE`` clear stored at ``w``), and from edge ``t+9`` when the arm's own trigger, of the group captured at edge ``t``, is resolved.
It therefore still reads 1 while the groups captured at edges ``t+1`` to ``t+8`` pass, which are not live because the sequencer has halted.
``STATUS.TRIGGERED`` is set by the trigger of the current arm and cleared when the next arm is taken.
``STATUS.STATE`` is the resolved state one cycle before ``xtr_state`` shows it.
A counter cleared by a write in the same cycle as a new event reads 1 afterwards.
The ``OVERFLOW`` mark of the next record survives a ``LOST_COUNT`` clear and the memory BIST.
Addresses that end with ERROR for their own sake (unmapped, write to a read-only register) are answered after the crossing to the core, like every other word access.
Software reads ``REC_LO`` first and then ``REC_HI``, and reads a pair only after ``STATUS`` has shown a record queued (``EMPTY`` clear).

The tables, patterns and trigger mask have no reset. They are undefined after power-up and keep their contents over a core reset, so software writes all of them before the first arm.

Accepted writes
~~~~~~~~~~~~~~~

A write marked quiescent is accepted only while the sequencer is quiescent: not armed, arm request low, no valid group captured while the sequencer was armed in the pipeline, live or not, no record being written, no BIST running and no earlier configuration write in flight.
A write stored at edge ``w`` is accepted when every valid group captured while the sequencer was armed was captured at edge ``w-10`` or earlier, and every group that writes a record at edge ``w-12`` or earlier, the other conditions holding.
After the arm's trigger, of the group captured at edge ``t``, these are the groups captured up to edge ``t+9``, or up to edge ``d+1`` when ``xtr_arm`` is seen low at an edge ``d`` before ``t+8``, although the sequencer ignores them.
``STATUS.QUIESCENT`` shows this.
A write marked held record also needs ``rec_valid`` low.
A write that is not accepted ends with ERROR and changes nothing.
Since the arm needs a low arm request for the write and an empty broadcast pipeline for the arm, a write and an arm never meet in one cycle.

A tile configuration write ends with OKAY only after all eight tiles have stored it.
The next live group after OKAY sees the new value.

The memory BIST runs a March test over every entry and then leaves the queue empty.
While it runs the queue holds no records, and the sequencer cannot be armed.

Store edge of a register write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to a core register crosses from ``hclk`` to ``clk`` as a request that the core samples through a two-flop synchronizer.
Let ``A`` be the ``hclk`` edge that ends the write's address phase.
The AHB-Lite side raises the request at edge ``A+1``, and the core stores the write at the third ``clk`` edge after ``A+1``.
In this section ``w`` is that ``clk`` edge, which this page also calls the edge that stores the write.
A read is taken at the same edge ``w``, and a read of a register other than ``REC_LO`` and ``REC_HI`` returns its value before that edge.

Counted in ``clk`` edges after edge ``A``, ``w`` is edge ``3 + n``, where ``n`` is the number of ``clk`` edges in the ``hclk`` cycle from ``A`` to ``A+1``.
``n`` is ``floor(T_hclk / T_clk)`` or one more, depending on where ``A`` falls against ``clk``, so the write is stored at one of two edges.

.. list-table::
   :header-rows: 1

   * - ``clk`` period
     - ``hclk`` period
     - Store edge after the address phase
   * - 800 ps
     - 2.5 ns
     - 6 or 7. It is 7 only when a ``clk`` edge follows edge ``A`` within 100 ps
   * - 909 ps
     - 2.5 ns
     - 5 or 6

Which of the two it is depends on the phase of the clocks, which software does not control, so a testbench accepts either edge of the window.
The window holds when the acknowledge of the previous access has been seen low by edge ``A+1``.
At 800 ps this is true whenever the address phase does not end at the same edge as the previous access's data phase.
A transfer placed back to back with a core access waits in its data phase until that acknowledge is low, which moves the request to ``A+2`` and the store edge later by one ``hclk`` cycle.

After edge ``w`` the register holds the new value, with these outcomes:

.. list-table::
   :header-rows: 1

   * - Write
     - Outcome
   * - ``ENABLE`` set with ``xtr_arm`` high
     - The arm request is high after edge ``w``. The sequencer is armed from edge ``w+1`` and the first live group is the one captured at edge ``w+2``, when the conditions of Arming hold
   * - ``ENABLE`` cleared while armed
     - The arm request is low after edge ``w``, as after ``xtr_arm`` seen low at edge ``w``. The group captured at edge ``w+1`` is the last live one
   * - ``TRIG_HOLD`` set or cleared
     - ``xtr_trig`` after edge ``w`` still follows the old value, and from edge ``w+1`` it follows the new one (see Held trigger)
   * - ``MODE.TWOTILE`` changed
     - The group captured at edge ``w`` belongs to the old mode, and the group captured at edge ``w+1`` is the first of the new mode (see Mode change with groups arriving)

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

BIST starts that are refused or cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of 1 to ``BIST`` while ``BUSY`` is set ends with ERROR and changes nothing.
The running BIST goes on, the log keeps its first failing read, and its ``COUNT`` goes on climbing.
At the end ``DONE`` is 1, and ``FAIL`` and the log show the running BIST's result, so a BIST that passed ends with ``FAIL`` 0 and the log zero.
A start refused after the end, while armed or with a record held on the stream, also leaves ``DONE``, ``FAIL`` and the log as they are.

``hresetn`` during the BIST leaves the BIST running and the log as it stands, and both go on changing as the BIST proceeds.
A BIST start that meets ``hresetn`` follows "Accesses cut by hresetn".
Cut before its request rises, it starts nothing, and ``BIST`` and the log keep the previous BIST's result (``BIST`` reads 0x6 after a failed one).
Cut after, the BIST starts, ``BIST`` reads 0x1 and the log reads zero until the first failing read of the new BIST.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` clears the core asynchronously and is released through a reset synchronizer.
The core leaves reset at the eighth rising ``clk`` edge after ``rst_n`` rises.
From that edge the core takes groups, arms and register accesses, and the timestamp counter counts from 0.
The synchronizer releases after edge 2. The tiles leave reset after edge 3, and their clock gates stay open until edge 8, so the release reaches every tile register before a tile clock may stop.
The group captured at edge 8 is the first that the core takes, with timestamp 0, and edge 8 is also the first that samples ``xtr_arm``.

A core reset empties the record queue, clears the state to 0, clears ``CTRL``, ``MODE``, ``DRAIN``, ``INIT_STATE``, ``BIST``, the BIST failure log, both counters, the ``OVERFLOW`` mark of the next record and the arm, and drives ``xtr_trig``, ``xtr_trig_pos``, ``xtr_state`` and ``rec_valid`` low.
It leaves the tables, patterns and trigger mask as they are.
The outputs are low from the second ``clk`` edge after ``rst_n`` falls.
While the core is in reset the sample and cross-trigger inputs are ignored, the stream holds ``rec_valid`` low, and AHB-Lite accesses to every address end with ERROR at once.

The AHB-Lite side learns of a core reset through a reset synchronizer that ``rst_n`` clears asynchronously, so even a short pulse ends any access waiting on the core with ERROR.
An access that meets a core reset before ``hreadyout`` rises with OKAY ends with ERROR. Once ``hreadyout`` has risen with OKAY, the transfer ends with OKAY.
If it was a tile configuration write, the addressed word may or may not have been stored, so software writes it again.
After the release the core serves accesses from the edge that "Accesses around the core's release" gives, and an earlier one ends with ERROR at once.

Traffic across the release
~~~~~~~~~~~~~~~~~~~~~~~~~~

Groups on the pins at edges 1 to 7 after ``rst_n`` rises are ignored, whatever ``xtr_arm`` and ``rec_ready`` do.
None of them is counted in ``DROP_COUNT``, and none becomes the previous sample of a later group.
The group at edge 8 is the first that the core takes.
``MODE`` is 0 after the reset, so it is judged in func mode: it is dropped and counted when its eight valids disagree, and when it is valid its sample 31 becomes the previous sample of sample 0 of the next group.
Until a valid group has been taken, the previous sample of sample 0 is zero.

``xtr_arm`` is first sampled at edge 8, but ``CTRL.ENABLE`` is 0 until software writes it, so no group is live before the first served write of ``CTRL``.
With ``xtr_arm`` held high through the release, the arm is taken at the edge after the core stores that write, and the first live group is the first valid group captured from the edge after that.
Its record carries the timestamp of its capture edge, which is the edge count after the rise of ``rst_n`` minus 8 (a group captured at edge 123 gives ``TIMESTAMP`` 115).

For example, with ``xtr_arm`` and ``rec_ready`` high throughout and a rising-edge pattern on one channel, these groups arrive around the release.

.. list-table::
   :header-rows: 1

   * - Edge
     - ``smp_valid``
     - Channel in samples 0 to 31
     - Outcome
   * - 5
     - 0xFF
     - all high
     - Ignored
   * - 6
     - 0x0F
     - all high
     - Ignored, not counted
   * - 7
     - 0xFF
     - all high
     - Ignored, so its sample 31 is not a previous sample
   * - 8
     - 0xFE
     - all high
     - Dropped, ``DROP_COUNT`` 1
   * - 9
     - 0x00
     -
     - Invalid
   * - 10
     - 0x80
     - all high
     - Dropped, ``DROP_COUNT`` 2

``DROP_COUNT`` then reads 2.
The first live group, with the channel high in every sample, sees zero before its sample 0, so the rising edge triggers at position 0.
Had the group at edge 8 been valid with the channel high in sample 31, the same live group would see no edge at sample 0.
The groups that two-tile mode would judge differently (``smp_valid`` 0x03, or sample 7 unlike sample 31) follow func mode in the same way, even when ``MODE`` was 1 before the reset.

Core reset during the memory BIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset stops a running BIST at once, like any other core reset.
After the release ``BIST`` reads 0 (``BUSY``, ``DONE`` and ``FAIL`` clear), the failure log reads zero in all three registers, and the queue is empty.
An arm request that was waiting for the BIST is taken as soon as ``ENABLE`` is written again, and groups across the release behave as in "Traffic across the release".
The first access served is the one that "Accesses around the core's release" gives, as after any core reset.
The next BIST start runs a full BIST.

Accesses around the core's release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite side sees the core's reset through two synchronizers on ``hclk``.
The first is cleared by ``rst_n`` and releases at the second ``hclk`` edge after ``rst_n`` rises.
The second takes the core's release, which is set at ``clk`` edge 7.
It is held in reset until the first has released, and passes the core's release on at the second ``hclk`` edge after the later of ``clk`` edge 7 and that release.
Both must have released before an address phase ends, so the first access that the core serves is the one whose address phase ends at the third ``hclk`` edge after ``clk`` edge 7, or at the fifth ``hclk`` edge after ``rst_n`` rises where that is later.
The second edge is later only at 800 ps, when ``clk`` edge 7 comes before the second ``hclk`` edge after the rise.
Every earlier access ends with ERROR at once and changes nothing, including one that ends after the first synchronizer has released.

For example, when ``clk`` edge 7 falls between the second and third ``hclk`` edges after ``rst_n`` rises:

.. list-table::
   :header-rows: 1

   * - Address phase ends at ``hclk`` edge after ``rst_n`` rises
     - ``hclk`` edges after ``clk`` edge 7
     - Outcome
   * - 1 or 2
     - none
     - ERROR at once
   * - 3 or 4
     - 1 or 2
     - ERROR at once
   * - 5 and later
     - 3 or more
     - Served normally

A register written by an access that ended with ERROR at once still reads its reset value afterwards.

AHB-Lite reset
~~~~~~~~~~~~~~

``hresetn`` is synchronous to ``hclk`` and is used directly. While it is low ``hreadyout`` is high and ``hresp`` low.
The core keeps running, and no core register changes.
A transfer may start in the first cycle after ``hresetn`` rises and is served normally.
A core-register access that meets ``hresetn`` follows the rule of "Accesses cut by hresetn".
The crossing between the domains returns to zero, so after either reset neither side starts a new request before it has seen the other side's line low.

Accesses cut by hresetn
~~~~~~~~~~~~~~~~~~~~~~~

The subordinate passes an access to the core by raising its request at the end of a data-phase cycle.
Counting the data-phase cycles from 1 after the address phase, the request rises at the end of cycle ``k``:

* ``k = 1`` when the address phase ends at the third ``hclk`` edge or later after the edge at which ``hreadyout`` rose to end the previous transfer,
* ``k = 2`` when the address phase ends at the first edge after ``hresetn`` rises, because the acknowledge synchronizer reads high for one more edge, and ``k = 1`` when it ends at the second edge or later, provided that ``hresetn`` was low for at least two edges, no access was waiting on the core, or ``clk`` runs at 800 ps,
* after a one-edge ``hresetn`` that met an access waiting on the core, at 909 ps, ``k = 2`` or ``k = 3`` at the first edge after the release and ``k = 1`` or ``k = 2`` at the second, because the core can still hold the cut access's acknowledge, and ``k = 1`` from the third,
* ``k = 2`` at 800 ps and ``k = 2`` or ``k = 3`` at 909 ps, as the phase of the two clocks falls, when the address phase ends at the edge that ends the previous transfer (back to back) and the core ended that transfer with OKAY, since the request waits until the subordinate sees the previous acknowledge low,
* ``k = 1`` at 800 ps and ``k = 1`` or ``k = 2`` at 909 ps for a back-to-back transfer after one that the core ended with ERROR (a refused or read-only write, an unmapped address), because the ERROR's two cycles give the acknowledge one more cycle to be seen low,
* ``k = 1`` for the first access that the core serves after a core reset, even back to back with an access that ended with ERROR at once, because the core clears its acknowledge with the reset.

An access cut by ``hresetn`` takes effect exactly when its request has risen, that is when ``hresetn`` is first sampled low at the end of cycle ``k+1`` or later.
The core then completes it in full, although the transfer ends without a response.
The request is high for at least one ``hclk`` period, which is more than two ``clk`` periods, so the core sees it whatever the phase of the two clocks.
When ``hresetn`` is first sampled low at the end of cycle ``k`` or earlier, nothing reaches the core.
A write that the core refuses (for example ``MODE`` while armed) changes nothing in either case.

.. list-table::
   :header-rows: 1

   * - Access
     - ``hresetn`` first sampled low at the end of cycle ``k`` or earlier
     - ``hresetn`` first sampled low at the end of cycle ``k+1`` or later
   * - ``CTRL``, ``MODE``, ``DRAIN`` or ``INIT_STATE`` write
     - Not stored
     - Stored as an accepted write. A ``CTRL`` write that clears ``TRIG_HOLD`` or ``ENABLE`` drops a held trigger as in "Held trigger"
   * - ``LOST_COUNT`` or ``DROP_COUNT`` write
     - Not cleared
     - Cleared
   * - ``BIST`` write of 1
     - No start. ``BUSY``, ``DONE``, ``FAIL``, the log and the queue keep their contents
     - The BIST starts, which empties the queue and clears the log, and runs to its end
   * - Tile configuration word
     - Not stored
     - Stored in all eight tiles
   * - ``REC_HI`` read in AHB-Lite drain with a record queued
     - The head record stays
     - The head record is removed
   * - Any other read
     - No effect
     - No effect

For example, with the bus idle, a ``CTRL`` write of 0x1 over a trigger held with ``CTRL`` = 0x3 keeps the trigger high when ``hresetn`` is first sampled low at the end of data-phase cycle 1, and drops it when ``hresetn`` is first sampled low at the end of cycle 2.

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

256-record derivative
---------------------

The derivative ``tseq_top_q256`` has release 1.4's ports, register map and outcomes, with the differences that this section gives.
Its queue holds 256 records, the one on ``rec_data`` included, in two single-port SRAM banks.
Late changes 1 to 3 are part of its RTL, so the failure log, ``CTRL.TRIG_HOLD`` and the mode of the captured group behave as in release 1.4.

Field positions
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.4
     - Derivative
   * - ``STATUS``
     - ``COUNT`` in bits 23:16, 0 to 128
     - ``COUNT`` in bits 24:16, 0 to 256
   * - ``BIST_LOG``
     - ``ADDRESS`` in bits 6:0, the entry
     - ``ADDRESS`` in bits 7:0, the record address: bit 0 is the bank and bits 7:1 the row

Every other field keeps its bits, and bits not named read as zero.

Record stream
~~~~~~~~~~~~~

Number the records kept since the core reset or the BIST start 0, 1, 2 and so on.
Record ``k`` is written at edge ``W(k)``, which is ``t+11`` for the group captured at edge ``t``, and leaves the stream at edge ``T(k)``, where ``rec_valid`` and ``rec_ready`` are both high.
With the stream drain selected, record ``k`` is on ``rec_data`` with ``rec_valid`` high from edge ``max(W(k)+2, T(k-1))`` until it leaves, and record 0 from edge ``W(0)+2``.
The rule is release 1.4's, so every outcome below is release 1.4's too.

* A record written into an empty queue at edge ``t+11`` raises ``rec_valid`` at edge ``t+13``.
* While records written two edges ago or earlier are queued and ``rec_ready`` is high, ``rec_valid`` is high in every cycle and one record leaves at every edge.
* After a backlog, the first record leaves at the first edge with ``rec_ready`` high, and the stream then moves one record at every edge while ``rec_ready`` stays high, whatever the pattern of writes.
* A write and a read that meet on one bank change nothing at the ports. The write keeps its edge, and the read ahead keeps the stream's rule.

The example has records 0 to 7 queued under back-pressure, ``rec_ready`` high from edge ``n`` on and a record written at every second edge from ``n``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Leaves the stream
     - On ``rec_data`` after the edge
     - Written at the edge
   * - ``n``
     - record 0
     - record 1
     - record 8
   * - ``n+1``
     - record 1
     - record 2
     -
   * - ``n+2``
     - record 2
     - record 3
     - record 9
   * - ``n+12``
     - record 12
     - record 13
     - record 14
   * - ``n+13``
     - record 13
     - none, ``rec_valid`` low
     -
   * - ``n+14``
     -
     - record 14, from ``W(14)+2``
     - record 15

The backlog is gone after edge ``n+13``, and from then on each record is shown two edges after its write and leaves at the next edge.

``REC_LO`` and ``REC_HI`` behave in AHB-Lite drain as in release 1.4, with records arriving too.
A ``REC_HI`` read removes the head at the edge that release 1.4's "Full queue" (under Records) gives, and that edge takes the place of ``T(k-1)`` in the rule above for the next record.
A ``REC_LO`` or ``REC_HI`` read with a record queued but not yet in the head waits with ``hreadyout`` low until the head holds it.

Full queue
~~~~~~~~~~

The rules of "Full queue" hold with 256 in place of 128.
The write at edge ``w`` is kept when the queue held fewer than 256 records after edge ``w-1``.
In the example of that section ``STATUS.COUNT`` reads 256 where it reads 128, and 255 where it reads 127, and the records lost and kept and ``LOST_COUNT`` are the same.

Memory BIST
~~~~~~~~~~~

The BIST runs the same March C- over the 256 record addresses in order.
``BIST.BUSY`` is high for 1,542 ``clk`` cycles from the start, against 774 in release 1.4, and ``DONE`` rises as it falls.
The read of address ``a`` and the write of address ``a-1`` in one cycle always fall in different banks.
The log's ``ADDRESS`` is the record address of the first read that compared wrong, so a fault in bank 1, row 2 logs address 5.
With a bit stuck at 1 in bank 0, row 2 (address 4) and a bit stuck at 0 in bank 1, row 45 (address 91), the log holds address 4, element 1 and the first bit, and ``COUNT`` 5.

Kintail-TSEQ design review
==========================

The plan was read twice against the requirements, by working concrete cases through it and recomputing its budgets.
The first reading took the architecture, and the second took the revised plan.
Each row below is a fault that was shown with a failing case.
The fixes are now part of the Kintail-TSEQ specification and the Kintail-TSEQ interface.
The plans of both late changes and of the 1.25 GHz grade were later read in the same way, and the grade's fixes are also carried by its constraints and sign-off limits.
The last column names the testbench run (``test=NAME``) or the flow result that must show the fix, and the results of those runs are kept with the run records.

Architecture
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A disarm at cycle D stops the clocks of the tile and composer stages while they still hold valid groups.
       After a re-arm at cycle A the resolve steps through those held groups in cycles A+1 to A+9, can trigger on them and records them with fresh timestamps.
     - serious
     - A live bit travels beside each group in the top, set when all fed valids are high and the sequencer was armed at capture.
       The resolve steps, triggers and records only on live groups.
       A tile's clock gate opens when the arm reaches stage 1 and closes after the last live group has left.
     - ``test=rearm``, which disarms in mid-traffic, idles and re-arms on a pattern that would trigger on the old data
   * - 2
     - ``smp_valid`` is 0xFF, 0x00 and 0xFF on three groups.
       The valid-gated tile map register keeps the first map and the resolve applies it twice, so a sequencer counting two edges triggers one group early and writes a false record.
       With one tile's valid low, that tile's map alone is repeated.
     - serious
     - The live bit also carries the AND of the fed valids, and an invalid group acts as the identity map.
       A group whose fed valids disagree is dropped whole and counted.
       Tile 0's previous-sample register loads only on valid groups and is not gated with the tiles.
     - ``test=valid``, with gaps and disagreeing valids against the reference model, edges across a gap included
   * - 3
     - The spine was 20 um high, with the level-2 composers in the channels and the timestamp counter at the middle.
       The cut between columns 2 and 3 then carried about 418 long east-west nets against about 364 usable M4 and M6 tracks.
     - serious
     - The level-2 composers sit beside the level-1 composers of columns 1 and 2, and the timestamp counter sits with the record builder at the east end.
       Only about 16 record bits travel east, and the busiest cut falls to about 230 nets.
     - the top's first global route record in ``runs/``, with overflow and track use per layer along the spine
   * - 4
     - ``hresetn`` is released on an ``hclk`` edge and the manager starts a write in the next cycle.
       A two-flop reset synchronizer keeps the subordinate in reset for two more edges, and the write completes with OKAY and is lost.
     - serious
     - The subordinate uses ``hresetn`` directly as a synchronous reset, timed against ``hclk`` at 40% like the other AHB-Lite inputs.
     - ``test=bus_reset`` (write and read in the first cycle after ``hresetn`` rises), and ``test=core_reset`` for the first cycle after the core leaves reset
   * - 5
     - With the clock root on the west edge, 285 ps of insertion delay plus clock to output and 105 um of wire were counted against the 288 ps left by the 65% north output budget.
     - moderate
     - Not a fault as stated, because port budgets count from the mean clock arrival at the top's registers and the insertion delay cancels.
       The clock root was still moved to the middle of the north edge, which halves the longest branch and its variation, and the cross-trigger registers sit near the mean arrival.
     - sign-off timing of the top, port budgets and slack on the ``xtr_`` ports in func and twotile
   * - 6
     - With the tile's M5 and M6 straps about 12 um apart, the tile dropped about 3.5 mV, the whole 0.5% share that the first plan gave it, before the hot spots of the copies' selects.
     - moderate
     - The drop is split as 0.8% for the tile and 1.6% for the top, 2.4% at full load and 3% at 1.25 times full load.
       The tile's straps are set from its share (about 6 um apart), and the top's M8 and M9 straps are wide because those layers carry only power.
     - sign-off static IR drop at each level with bump sources, and the sum of the two levels' worst drops against 2.4%
   * - 7
     - A 3 ns core reset meets a write handshake.
       The AHB-Lite side sees the reset, answers ERROR and drops its request, but the core side leaves reset while the request is still high and performs the write.
       A late acknowledge can then complete the next transfer.
     - moderate
     - The handshake returns to zero, and after its own reset or a withdrawn transfer neither side starts a new request before it sees the other side's line low.
       A write that meets a core reset ends with ERROR (row 16 gives its effect on the tiles).
     - ``test=core_reset`` and ``test=bus_reset``, each reset alone in mid-traffic with a handshake in flight and the registers checked afterwards
   * - 8
     - Five records are queued, ``rec_valid`` is high on the head record and ``rec_ready`` is low.
       Software switches the drain to AHB-Lite or starts the BIST.
       The head record is withdrawn, lost without a count, or delivered after a later record.
     - moderate
     - ``DRAIN`` and ``BIST`` writes are accepted only while the sequencer is quiescent and ``rec_valid`` is low, and otherwise end with ERROR.
     - ``test=stream`` and ``test=bist``, which try both writes while a record is held and check the response and the record order
   * - 9
     - A configuration write still on its way to the west tiles meets ``xtr_arm``.
       The first live groups see the new table in the east tiles and the old one in the west.
     - minor
     - An arm takes effect only once the broadcast pipeline is empty.
     - a testbench assertion, active in all runs, that no live group enters stage 1 while a broadcast is in flight, and ``test=quiescent``
   * - 10
     - An AHB-Lite read of a code-table address has no source, because the tables exist only in the tiles and the tiles have no read port.
     - minor
     - The tile configuration is write-only and its reads return zero with OKAY.
       The top's registers can be read back.
     - ``test=ahb``, with a read of each configuration region

Revised plan
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - Writes that needed only a disarmed sequencer were accepted while live groups of the last arm were still in the pipeline, and also in the cycle in which an arm request arrived.
       Those groups, or the first groups of the new arm, then met a half-written table or a changed mode.
     - serious
     - Such writes need quiescence (Kintail-TSEQ interface, section "Accepted writes").
       A write is refused in any cycle that could take an arm, because it needs the arm request low, and the arm needs an empty broadcast pipeline.
     - ``test=quiescent``
   * - 12
     - The SRAM (8.36 x 33.6 um) was to be laid on its side to fit the 20 um spine.
       A FinFET process cannot rotate a macro by 90 degrees, so that layout could not be built.
     - serious
     - The SRAM stands upright in a strip about 12 um wide east of column 3, at the spine's height, with its pins toward the spine.
       The outline and the spine were recomputed from that (Kintail-TSEQ specification, section "Floorplan").
     - the floorplan check (macro orientation and placement), and the top's global route record in ``runs/`` for access to the SRAM's pins
   * - 13
     - A core reset of a few nanoseconds arrives while an AHB-Lite access waits on the core.
       The core side drops its half of the handshake, the ``hclk`` side does not learn of the reset, and the access waits with ``hreadyout`` low, which hangs the bus.
     - serious
     - The core reset reaches ``hclk`` through a reset synchronizer that ``rst_n`` clears asynchronously, so even a short pulse is seen.
       The waiting access ends with ERROR.
     - ``test=core_reset``
   * - 14
     - A new arm continued from the state that the last arm left.
       A sequencer that had stopped in a trigger state could trigger again on the first group of the new arm.
     - serious
     - An ``INIT_STATE`` register sets the entry state.
       A start bit travels with the first live group of each arm and makes the resolve enter it in ``INIT_STATE``, and one arm gives at most one trigger.
     - ``test=rearm``
   * - 15
     - The core left reset at the synchronizer's second edge, and a disarmed tile's clock gate could close before the registered reset had reached the tile.
       The tile then stayed with its valid pipeline out of reset.
     - moderate
     - The core leaves reset only at the eighth ``clk`` edge after ``rst_n`` rises, and the tile clock gates stay open until then.
     - ``test=core_reset``
   * - 16
     - A tile configuration write ended with ERROR because of a core reset, yet some tiles had already stored the word.
       Software that took ERROR to mean no effect kept tiles with different tables.
     - moderate
     - A tile write ends with OKAY only after all tiles have stored it.
       After an ERROR caused by a core reset the addressed word is undefined and must be written again (Kintail-TSEQ interface, section "Core reset").
     - ``test=core_reset`` and ``test=ahb``

Late change 1: memory BIST failure log
--------------------------------------

The plan for the failure log (Kintail-TSEQ specification, section "Late change 1: memory BIST failure log") was read against the requirements and the built design in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The log holds entry 5 and a count of 2. A core reset, or the next BIST start, clocks the log's flops only through a gate that ``BUSY`` opens, so the synchronous clear never lands.
       The log keeps the old entry, and the second run's first failure is never logged.
     - serious
     - The log's gates also open in the cycle of the BIST start and while the core reset is asserted.
     - ``test=bist+bist_fail``: a logged failure followed by a core reset, and a logged failure followed by a second BIST without the fault, each reading the log back
   * - 18
     - All 82 log flops behind one clock gate load it with about 40 fF before wiring, beyond the gate's capacitance limit and far beyond the clock slew limit.
     - serious
     - The log is split into four groups of at most 24 flops, each placed within 15 um of its own gate, and each gate hangs on an existing leaf net of the clock tree.
     - the ECO's whole sign-off (clocks, electrical) and the distances that the ECO stage prints
   * - 19
     - The ECO writes its result into release 1.0's top folder, or elsewhere while the hand-off and the own checks still read release 1.0's top and RTL.
       Release 1.1 then ships the top without the log, and its power is never measured.
     - serious
     - The ECO writes ``build/tseq_top_eco1``, and the hand-off, the own checks and the design file follow the make variable ``SHIPPED_TOP``.
     - release 1.1's record of ``make signoff``: the own checks' views and the hand-off checksums of the ECO's top
   * - 20
     - The frozen check's start is given as the layout tool's database, which the sign-off cannot read, so the check fails.
     - moderate
     - The start is release 1.0's routed top as DEF.
     - the ECO's whole sign-off (frozen)
   * - 21
     - A logged element 0 would never be a failure, since element 0 only writes.
       Joined to the shortest core chain at the west end, the log would add two scan links of about 300 um along the spine, over the scan flop's capacitance limit.
     - minor
     - The element field holds 1 to 5. The log joins the chain that already holds the BIST's flops, and slew and capacitance are repaired on new nets.
     - the bench's check of the element field, and the scan shift check on the ECO's top

Speed grade 2: 1.25 GHz
-----------------------

The plan for the grade (Kintail-TSEQ specification, section "Speed grade 2: 1.25 GHz") was read against the requirements and the run records of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - Every port budget was scaled with the period, as if the blocks around the die got faster too.
       The cross-trigger port is a wire to the trigger-distribution block at the far edge of the die, which does not.
       Held at 591 ps it leaves 179 ps inside after the uncertainty, and the cross-trigger output from its register in the spine needs about 180 ps (-1 ps).
       Held at 455 ps instead, the record stream would take ``rec_ready`` to ``ren_in`` from +62.9 ps to about -46 ps, and a further stage would change the latencies that the bench checks.
     - serious
     - The cross-trigger budget stays at 591 ps as a time.
       The south samples and the record stream keep their shares (45% and 50%), because the deserializers and the capture controller run on the same clock beside the block and are closed for the same grade.
       The cross-trigger output registers move up the channel between columns 1 and 2 under the north pins, in the same cycle.
       The input register stays in the spine, where its wire from the pin gives the delay that hold asks for.
     - the grade's top sign-off, cross-trigger port paths in func and twotile at SS, and the budget table of the specification
   * - 23
     - The plan expected to gain on ``rec_ready`` to the SRAM's ``ren_in`` from the SRAM's clock arrival and the places of the hold buffers.
       The path is set by the hold buffers that the SRAM's 50 ps hold time forces at FF on its typical-only view.
       A moved buffer keeps its delay, and one moved onto ``rec_ready`` ahead of its fork also slows the path from ``rec_ready`` to ``rec_data``.
       About +8 ps are expected, and about -9 ps if the SRAM's setup time scales as the kit's buffers do.
     - moderate
     - The specification gives +8 ps as an estimate.
       The levers are a hold buffer whose delay grows less from FF to SS and an earlier SRAM clock.
       If the path still fails, it is listed in ``signoff/pending`` with its figure, and an RTL change that keeps the stream's behaviour at the ports is the next attempt.
     - the grade's top sign-off, setup at ``ren_in`` at SS and hold at FF, and the grade's run record
   * - 24
     - The plan started from the two levels' sign-off slacks.
       The whole design's flat timing (own check) had +66.4 ps in release 1.1, about -43 ps at 800 ps, the largest deficit, and neither level's sign-off sees it.
       The slack gate in CI read the flow's own tile timing (+84.1 ps, about -25 ps at 800 ps), which could be a shift path timed at the functional period.
     - moderate
     - The specification lists the starting points, the flat and flow figures included, and trials are judged against them.
       The flow's mode setup was checked first.
       The +84.1 ps were the scan enable into a clock gate, and each stage's timing report now adds the functional mode with the scan enable held low, from which the slack gate reads setup (+115.4 ps in release 1.1's tile).
     - the flat timing own check on the grade at SS and FF, the slack gate in ``make ci``, and the grade's table of trials
   * - 25
     - The SRAM is counted at 2.85 mW, while the requirements count 2.5 mW.
     - moderate
     - Not a fault as stated.
       The 2.5 mW belong to the 1.1 GHz grade, and the grade's sign-off limits are a file of their own that includes none of the 1.1 GHz grade's.
       Full load writes and reads the SRAM in step with the clock, so the scaled figure is the conservative one for IR drop, and the project's IR sum uses the same figure as the sign-off.
     - the grade's top sign-off (IR drop), and the IR sum own check on the grade
   * - 26
     - Two-tile mode takes 8 samples a cycle, which is 10.0 GS/s at 800 ps and not the 8.8 GS/s that the requirements give for 1.1 GHz.
     - minor
     - The specification gives 10.0 GS/s for the grade's two-tile mode.
     - the specification, section "Speed grade 2: 1.25 GHz"
   * - 27
     - Release 1.1's CI already took 2,039 s (``runs/excerpts/ci_release_1.1.txt``), and the grade adds two levels of full size.
     - minor
     - CI stays within its time. Release 1.0's tile and top are still built and held to their checksums there, but their bench and early sign-offs left CI, and the README says so.
     - the CI record of the grade's release
   * - 28
     - 909 ps is written in the constraints of each mode and in the design files, so editing them in place would change release 1.0's layouts.
       Release 1.1's top checksum is not stored, so nothing holds it.
     - minor
     - The grade has its own mode files, design files and build folders, so that release 1.0's and 1.1's stay byte for byte as they are.
       Release 1.1's top GDS is held to its checksum beside release 1.0's.
     - the release GDS own check on releases 1.0 and 1.1

Late change 2: held cross-trigger as a metal-only ECO
-----------------------------------------------------

The plan for the held cross-trigger and its base with spare cells (Kintail-TSEQ specification, section "Late change 2: held cross-trigger") was read against the requirements and the rest of the plan in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - ``TRIG_HOLD`` is set and the arm has not triggered yet when the arm request falls, and a group still in the pipeline triggers four cycles later.
       The plan's first equation let that hit raise ``xtr_trig`` for one cycle, which is the pulse that the change exists to avoid.
       After a re-arm within two cycles its hold term kept the old group's trigger high into the new arm.
     - serious
     - With the bit set, ``xtr_trig(n+1) = arm_request(n) and (record_hit(n) or xtr_trig(n))``, so a trigger after a disarm shows only in the records and ``STATUS``.
       The specification derives the minimum low time of ``xtr_arm`` for the level contract (11 core cycles), and the equation gives the outcome of a faster re-arm, which the interface states.
       With the bit clear the block behaves as release 1.2.
     - the bench parts ``hold_release`` and ``hold_pipeline`` (disarm with a trigger in flight, with a slow re-arm, a re-arm after two cycles and low times of 8 to 12 edges), and the bench's check of no one-cycle pulse while the arm request stays high
   * - 30
     - The incremental route of about twenty changed nets moves their neighbours and the clock trunk that climbs the same channel.
       The frozen check's ``clock_tree`` keep compares cells, places and sinks only, so a moved trunk would pass it, and a new hold miss could then be mended only with the cluster's delay cell.
     - serious
     - Every net outside the change keeps its wiring, clock nets first, held as fixed wiring while the changed nets are routed.
       ``nets_rerouted`` is bounded at the number of nets that the change names, so any moved neighbour or trunk fails.
     - ``tseq_top_eco2``'s whole sign-off (frozen, goals, timing at SS and FF), in the release run of release 1.3 (``runs/make_signoff_1.3.txt``)
   * - 31
     - A second trigger in the same arm would load a new position under a held ``xtr_trig``.
     - none
     - Not a fault as stated.
       One arm gives at most one trigger, and the sequencer halts until the arm request has been low, which first drops a held trigger.
       The specification now gives that reason.
       A re-arm faster than the minimum low time can still load the new arm's position under a level that the old arm raised, and the interface gives that outcome.
     - the bench parts ``hold_release`` and ``hold_twotile`` (the position compared with the model in every cycle of the level), and the bench's check that the position holds while ``xtr_trig`` is high
   * - 32
     - The base was to be built from release 1.1's RTL.
       Had the grade shipped a timing patch, the base would have lost it, or the change's patch would have been applied to the wrong sources.
     - minor
     - The base is built from release 1.2's sources, which are ``rtl/`` with the late change 1 patch because the grade has no patch of its own.
       The change's patch is applied last, and the equivalence reference is synthesized from the same stack.
     - the own check of equivalence on the base and on the ECO's top, and the sign-off's ``equiv`` and ``rtl`` checks of both
   * - 33
     - The AHB-Lite cluster held only scan flops on a core leaf.
       A later bus-side change that needs one ``hclk`` state bit would have to move a spare flop's clock pin to the tree of ``hclk``, which the frozen clock tree forbids.
     - minor
     - Every spare flop sits on an ungated leaf of its cluster's clock (``hclk`` in the AHB-Lite cluster) and is stitched into a chain of that clock.
     - the scan shift check on the base (17 chains), the floorplan check's ``top.spares`` (each spare flop on an ungated leaf of its cluster's clock), and the spare table of the specification
   * - 34
     - M1, M8 and M9 were to be held as whole layers.
       The kit's cell pins are M1 shapes, so every taken spare input, cut tie and re-pointed pin changes a via landing on M1 and may fail the frozen check.
       The M2 rails and the M5 to M7 straps lie on routing layers in any case.
     - minor
     - One trial connection on the base settled, before the ECO was scripted, that the landings count as M1 changes.
       M1 is held for every net outside the change, the changed nets whose M1 wiring differs stand among the frozen check's exceptions with that reason, and M8 and M9 are held as layers.
       The power nets stay untouched.
     - the trial connection (``make eco2-trial``, ``runs/eco2_trig_hold.rst``), ``tseq_top_eco2``'s frozen check, and the grid and IR drop checks
   * - 35
     - CI took 2,039 s in release 1.1 and 2,124 s in release 1.2, over its 30 minutes, and the chain of tile, base and ECO runs in series.
     - minor
     - CI builds only the shipped release's chain, with the ECO routing its changed nets alone.
       The rebuilds of earlier releases move to ``make signoff``, and the README says so.
     - the CI record of release 1.3 (``runs/release.rst``)

Verification closure of release 1.3
-----------------------------------

The plan for closing release 1.3's bench (Kintail-TSEQ specification and interface, with the bench and the model) was read against the RTL in the same way.
Row 40 is the one fault of the design that the closure found, and late change 3 corrects it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 36
     - The queue is full with ``rec_ready`` low and every live group writes a record, and ``rec_ready`` rises at edge ``n``.
       The RTL writes group ``t``'s record at edge ``t+11`` and frees room one edge after a removal, so the record of group ``n-11`` is lost and those of groups ``n-10`` on are kept (``LOST_COUNT`` +1, ``OVERFLOW`` on group ``n-10``).
       The model wrote at capture, so it lost ``n-11`` to ``n-1`` and would fail a correct design, and the bench released ``rec_ready`` only after the pipeline had emptied.
     - serious
     - The model applies each record write at the RTL's write edge, with the RTL's rule for the edge from which a removal frees room.
       The interface gives the outcome in "Full queue".
     - the bench part ``queue_pressure`` on ``test=stream+queue_pressure``, which releases ``rec_ready`` at each offset from 0 to 12 edges before a pending write and checks every record, ``LOST_COUNT`` and ``OVERFLOW``, and the model's self-test (``make model-selftest``)
   * - 37
     - With ``TRIG_HOLD`` and ``ENABLE`` set and ``xtr_trig`` held, a ``CTRL`` write of 0x1 is cut by ``hresetn``.
       Sampled low one ``hclk`` edge after the request could rise, the write is lost and the trigger stays; one edge later the core stores it and the trigger falls.
       The interface said only "may or may not", and the bus reset part cut writes whose outcomes were the same either way.
     - serious
     - One rule for every core-register write and read that ``hresetn`` cuts, counted in data-phase cycles from the request's rise, the BIST start and the ``REC_HI`` read included ("Accesses cut by hresetn").
     - ``cut_write`` on ``test=bus_reset+cut_write+hold_bus_reset+hold_cut_write`` (``ENABLE`` clear while armed, ``INIT_STATE``, both counter clears, the trigger mask, ``REC_HI``, ``DRAIN`` and a BIST start, each at the two edges around the rule), ``hold_cut_write`` (``CTRL`` 0x3 to 0x1 and to 0x2 under a held trigger) and ``bist_bus_reset``
   * - 38
     - After a re-arm faster than the minimum low time with ``TRIG_HOLD`` set, the old arm's trigger at position ``p1`` rises in the new arm and the new arm's own group hits at ``p2``.
       The specification and the model load ``p2`` under the level, while the bench's monitor failed on any change of ``xtr_trig_pos`` under a held level, so no design could pass.
     - moderate
     - The monitor's rule that the position holds under a level applies within one arm. The interface gives the fast re-arm cycle by cycle, with ``STATUS.TRIGGERED``.
     - ``hold_rearm`` on ``test=rearm+hold_pipeline+hold_rearm``
   * - 39
     - Every core reset in the bench was released with ``smp_valid`` and ``xtr_arm`` low.
       A valid-group register reset by the tile reset, released after edge 3, would take a partial group at edge 7 into ``DROP_COUNT`` and its sample 31 as the previous sample of the next group, and the bench would pass.
     - serious
     - Each core-reset part drives valid, partial and edge-carrying groups at edges 5 to 10 with ``xtr_arm`` and ``rec_ready`` high, sets ``ENABLE`` in the first access served, and checks ``DROP_COUNT``, the first record's ``TIMESTAMP`` and the trigger position ("Traffic across the release").
       The core reset clears ``ENABLE``, so no group near edge 8 can be live, and the first record's ``TIMESTAMP`` is its capture edge minus 8 rather than 0.
     - ``reset_traffic`` (func mode and ``MODE`` = 1 before the reset) on ``test=core_reset+release_window+reset_traffic+hold_reset+hold_reset_traffic``, ``hold_reset_traffic`` (a held trigger and ``MODE`` = 1 into the reset) and ``bist_core_reset`` (a core reset in the middle of the BIST)
   * - 40
     - Disarmed with ``ENABLE`` set and two-tile groups arriving, ``MODE.TWOTILE`` = 1 is stored at edge ``w``.
       The group at ``w`` was judged valid with the new mode while its last sample was picked with the old one (sample 31), so a rising-edge pattern on a channel high in both groups gave a false trigger at position 0, and ``DROP_COUNT`` counted the group in the new mode.
       The bench wrote ``MODE`` only with no valid groups arriving.
     - moderate
     - The group captured at the write's edge belongs to the old mode for its validity, ``DROP_COUNT`` and its last sample ("Mode change with groups arriving").
       Releases 1.0 to 1.3 do not follow one mode, and late change 3 (``tseq_top_eco3``) corrects the top by metal alone.
       The edge at which a ``CTRL`` or ``MODE`` write is stored is given as a window ("Store edge of a register write"), and the bench tries each edge of it against the model.
     - ``mode_edge`` on ``test=twotile+hold_twotile+mode_edge`` in release 1.4, which fails on release 1.3's RTL (``runs/verification_closure.rst``), ``enable_edge`` and ``hold_edge`` on ``test=ahb+enable_edge+hold_write+hold_edge+read_hold``

256-record derivative
---------------------

The plan of the derivative with a 256-record queue in two single-port banks (Kintail-TSEQ specification, section "Derivative with a 256-record queue") was read against the requirements, the queue, wrapper and BIST RTL and the kit's views of the single-port macro, in the same way, and rows 41 to 43 carry its faults.
The queue as built goes beyond the plan: four records of room after the banks where the plan had one more register.
That design was read a second time, against the plan and the interface, by a reading that had no part in it, which also ran the queue and banks beside a 256-deep copy of release 1.4's queue for about 34 million random cycles with no mismatch, and the BIST with a fault in each bank.
Rows 44 to 48 carry what it found. Rows 44 and 45 are reasoning about timing, judged at placement.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 41
     - A record on every second group, ``rec_ready`` low for 200 cycles, then high.
       Write ``w`` = 100 and read ``r`` = 2 have the same parity, so the write wins and the read slips.
       The next cycle has no write, so record 2 is read and the pointers again have the same parity, and the next write meets the read again.
       Reads happen only between writes, one record in two cycles, and the backlog never drains; with writes at random rate ``p`` the read loses ``p(1-p)/(2-p)`` of the cycles.
     - serious
     - When the write takes the next read's bank, the queue reads the record after it from the other bank and the skipped one in the next cycle, so a read is made in every cycle in which a record waits and there is room.
       The interface states that ``rec_valid`` stays high while records are queued and ``rec_ready`` is high.
     - ``backlog_alternate`` on ``test=rearm+hold_pipeline+hold_rearm+backlog_alternate`` and ``backlog_random`` on ``test=quiescent+backlog_random``, which check ``rec_valid`` at every edge against the model; ``make bench-readahead-fault``, where ``backlog_alternate`` fails on the queue with a plain slip; ``make q256-queue-compare``
   * - 42
     - The planned slip parts never make the banks meet.
       A write every cycle into an empty queue writes record ``k`` while record ``k-1`` is read, always in opposite banks; a full queue released under a write every cycle loses the first write and then keeps an odd distance; a ``REC_HI`` refill that slips one ``clk`` is hidden behind the bus's synchronizers.
       Fault 41 would pass the bench.
     - moderate
     - The parts build a backlog and then write with gaps, check ``rec_valid`` at every edge and every record against the model, and each prints how often the banks met and fails when they never did.
     - ``backlog_alternate``, ``backlog_random``, ``drain_backlog`` (``REC_LO`` and ``REC_HI`` during a backlog with records arriving), ``full_backlog`` (a full queue of 256 under back-pressure) and ``bist_banks`` (a fault in each bank), each with its count of bank meetings
   * - 43
     - A strip of 20.28 um puts the banks at x = 320.83 um on the 0.576 um macro grid, 2.99 um from column 3, where the part of each bank beside tiles 6 and 7 escapes its read-data pins.
     - minor
     - The strip is 20.29 um, so the banks stand at x = 321.41 um, 3.56 um from column 3 as before. The die is 343.17 x 176.04 um (60,412 um²), within the goal of 60,450 um².
     - the floorplan check's derivative items and ``die_area_um2`` in the derivative's sign-off
   * - 44
     - The first queue stored an arriving record in its slot only when the head did not take it, so ``rec_ready``, which arrives at half the period, reached the enables of the four 64-bit slots as well as the head's and both banks' chip enables.
     - minor
     - Every arriving record is stored in its slot, and the slot's valid bit alone says whether it waits there, so ``rec_ready`` reaches the head's enables and the chip enables only.
     - ``make q256-queue-compare`` on the changed queue, and the derivative's sign-off on the paths from ``rec_ready``
   * - 45
     - A path longer than release 1.4's reaches the banks' address, write and chip enable pins: the removal counters, the full flag, the write enable, the bank compare and the ``+1`` of the read ahead's address, then the row multiplexer.
     - minor
     - The path is read at placement, and ``full`` and the next read addresses are computed a cycle ahead if it is tight.
     - the derivative's stage reports at placement and global route and its sign-off on the banks' pins
   * - 46
     - The specification said that three records of room fail only after ``rec_ready`` has toggled.
       With room for three the queue already falls behind in the plain backlog drain with a record on every second group, about six cycles after ``rec_ready`` rises.
     - minor
     - The specification gives that case.
     - ``make q256-queue-compare``, whose copy with room for three must fail
   * - 47
     - A read and a write in one bank, or a read of a record that is not queued, would show only as unknown data or a later mismatch. The compare bench tied the BIST start and the counter clear low.
     - minor
     - The compare bench checks both in every cycle, with BIST starts in AHB-Lite drain and counter clears added. The term that keeps a read ahead from starting while a skipped read is made is redundant, since a skipped read follows a write and the write then takes the other bank; it stays, and the bank check covers it.
     - ``make q256-queue-compare``, whose copy that keeps the skipped record's address must fail with a bank fault
   * - 48
     - The plan names one more 64-bit register, and the queue has the head and four slots, five registers of 64 bits where release 1.4 has two, and a 64-bit 4:1 multiplexer at the east end beside the banks.
     - minor
     - The specification describes the slots and why four are needed; the east end's density and the top's power are read at placement and in the power check.
     - the derivative's floorplan and route records, and the power ratio check on the derivative's top

Power recovery (release 2.1)
----------------------------

The plan of release 2.1, release 2.0's derivative with a tenth less full-load power as the levels ``tseq_tile_lp`` and ``tseq_top_lp`` (Kintail-TSEQ specification, section "Power recovery: release 2.1"), was read against the requirements, the derivative's bench and model, release 2.0's layouts and its sign-off figures, in the same way. Rows 49 to 55 carry its faults.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 49
     - The plan allowed taking out pipeline registers that the 800 ps closure no longer needs.
       Without the tile's map register or a composer stage the trigger leaves at edge 10 and every record one edge early, while the bench fixes a latency of 10 and the model writes records 11 edges after their group, so every run fails from the first live group.
     - serious
     - Every pipeline stage stays. Only registers that no output reads, and duplicates made by timing repair, may be taken out; release 2.1 takes none out.
     - the derivative's bench, unchanged, on every run of both levels' sign-offs; flat timing of the whole design
   * - 50
     - The tile places at 61.5% of its core, so about 2% of its cell area lies above the band's floor of 60%.
       A tenth of the power from smaller cells and fewer buffers crosses it; growing or shrinking the tile moves pins, banks and bumps.
     - serious
     - Both outlines stay release 2.0's. Each lever's estimate carries its change in placed area, and a tenth that needs more is a missed target. The die goals bound the area from both sides.
     - ``die_area_um2`` in both sign-offs; the floorplan check's tile utilization (62.4% for release 2.1) and its fault under the least area; ``make check-lef-lp``
   * - 51
     - Fewer or smaller tree buffers on the top's trunk, or a tile whose registers are clocked later, move the mean ``clk`` arrival at the top's registers by tens of ps; the block's own sign-off still passes, since its port budgets count from its own mean arrival, but the chip was closed against release 2.0's.
     - serious
     - The top's trunk stays: release 2.1's top keeps release 2.0's clock tree and routes. The mean arrival of each clock at the top's registers stays within 10 ps of release 2.0's at SS, TT and FF, compared in each corner's timing view.
     - ``make check-arrival-lp`` (+0.00 ps for ``clk`` and ``hclk`` at each corner, and its fault case); ``runs/power_levers_2.1.rst``, where a tile one gate deeper moved the mean by 38 ps
   * - 52
     - The top's goal rests on a split of 86.67 mW into tiles, top cells and banks that the own power check does not reproduce: it gives 15.80 mW for the top's cells, where the split leaves 10.12 mW.
     - moderate
     - The breakdown reads the banks as the sign-off counts them, and runs the sign-off's power check alone on the top: it gives the top's cells 15.38 mW, 0.43 mW from the own check, so the gap lies in how the whole sign-off counts the top beside its tiles.
     - ``runs/power_breakdown_2.0.rst``, section "The gap between the methods in the top's own cells"
   * - 53
     - The bench reaches inside the design: the timestamp deposit writes and reads ``u_timestamp``'s counter registers, and the queue compare bench instantiates the record queue and SRAM wrapper by their ports. A lever that splits the counter or adds a port there breaks a locked file.
     - moderate
     - Those registers and ports stay; release 2.1 changes no RTL of the top, and its sources keep release 2.0's bench, models and SRAM model, which make checks equal to release 2.0's assembled files.
     - the derivative's bench in both sign-offs, ``make q256-queue-compare`` on release 2.1's sources, and the source rule's comparison of ``tb/``, ``model/`` and ``macros/``
   * - 54
     - CI aimed at 45 minutes, over the requirements' 30, and the derivative's bench sign-off alone took 1,936 s and 3,206 s on two hosts.
     - moderate
     - CI builds release 2.1's chain and runs the top's bench, mutants and coverage; the tile's bench sign-off, the same bench on the same tile RTL, runs in the tile's whole sign-off in make signoff. The README records what CI still takes.
     - the CI record of release 2.1 (``runs/excerpts/``)
   * - 55
     - A mutant that holds a new clock gate or hold enable on changes only power, so no test catches it, and the sign-off's proof did not finish on this top for survivor 92; three such mutants fail a bar.
     - moderate
     - Release 2.1 adds no enable: the clock gate above the configuration's word gates was tried and not taken (``runs/power_levers_2.1.rst``), so the mutant draw runs on release 2.0's RTL with its survivors.
     - the mutant check at ``tseq_tile_lp`` and ``tseq_top_lp``

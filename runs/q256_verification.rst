Verification of the 256-record derivative
=========================================

The derivative's bench is release 1.4's twelve runs with every part, carried over to the 256-record queue in two single-port banks, with five new parts that make the banks meet (design review, rows 41 and 42).
The RTL was not changed here.
The figures come from a development build at commit b78f4f3 with the bench files below added uncommitted (they were committed unchanged after it), in the simulator unless a line says Verilator, which is what the sign-off runs.

What changed in the bench
-------------------------

The derivative's own copies of the bench and the model stand in ``q256/tb`` and ``q256/model``, and ``make q256-source`` writes them over release 1.4's in the derivative's source folder.
No check of release 1.4's bench was removed or loosened.
Where a part's figure follows the queue's depth, the figure changed with it.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``tseq_tb.f``
     - the bank model ``fakeram7_128x64`` in place of the register file's
   * - ``tseq_tb.sv``
     - ``STATUS.COUNT`` read from bits 24:16 and the read-only mask widened to it; the stuck cells set through ``fakeram7_128x64_fault`` with their bank; the BIST cases moved onto record addresses 0 to 255 with the same failing-read counts (254, 255, 256 and 640 reads, every log bit set at address 255); the stream check below; the clean BIST's length checked against 6 x 257 cycles; waits after a full queue of ``QUEUE_DEPTH + 72`` cycles where 200 drained 128 records
   * - ``tseq_tb_queue.svh``, ``tseq_tb_resets.svh``, ``tseq_tb_resets_late.svh``
     - full-queue checks at ``QUEUE_DEPTH``, the AHB-Lite fill of ``cut_write`` run long enough for 256 records, and the BIST faults at the last address moved from 127 to 255
   * - ``tseq_tb_banks.svh`` (new)
     - the five parts below
   * - ``tseq_model_pkg.sv``
     - depth 256, an 8-bit log address, stuck cells that cover every second entry (one bank), and the write edge of each queued record for the stream rule
   * - ``tseq_model_selftest.sv``
     - the commands ``shown``, ``fault`` and ``march`` for the derivative's self-test case

The stream rule
---------------

The interface gives the stream by one rule ("256-record derivative", "Record stream"): record ``k`` is shown from edge ``max(W(k)+2, T(k-1))`` until it leaves.
The model keeps each queued record's write edge, so after every edge it knows whether the head must be on the stream.
The bench compares ``rec_valid`` with that in every cycle of every run, and ``rec_data`` with the model's head whenever ``rec_valid`` is high.
The comparison is left out during the core reset, in AHB-Lite drain, while a ``DRAIN`` write is landing, and during the free-running stretches of the write parts, which collect the stream without the model.
On seed 1 it covers 3,320 cycles of ``backlog_alternate`` and 14,378 of ``stream+queue_pressure``.

Release 1.4's bench alone passes on a queue without the read ahead, because none of its parts lets the banks meet under a backlog (design review, row 42).
We saw that on ``workload`` and ``stream+queue_pressure``, which both pass on ``tests/cases/tseq_record_slip.sv``.

New parts
---------

Each part samples the access counts of the bank model before and after itself, prints how often the banks met and fails when they never did.
For the queue that count is ``read_aheads``, for the BIST and the AHB-Lite drain ``shared_cycles`` (the reason is given under the part).

.. list-table::
   :header-rows: 1

   * - Part
     - Run
     - Case
     - Banks met, seed 1 (simulator, Verilator)
     - Minimum over 32 seeds
   * - ``backlog_alternate``
     - ``rearm+hold_pipeline+hold_rearm+backlog_alternate``
     - a record on every second group; pauses of 200, 120 and 301 cycles with ``rec_ready`` low, each drained with ``rec_ready`` high while records go on arriving
     - 150 read aheads, 150
     - 150
   * - ``backlog_random``
     - ``quiescent+backlog_random``
     - records on a random 50%, 30% and 65% of the groups, a pause of 200 cycles each
     - 106, 106
     - 89 (seed 24)
   * - ``drain_backlog``
     - ``idle+hold_release+drain_backlog``
     - AHB-Lite drain: ``REC_LO`` and ``REC_HI`` pairs against a backlog of about 40 records, with records arriving around each removal, back-to-back pairs, and ``REC_LO`` near the first write into an empty queue at seven offsets
     - 12 shared cycles, 12
     - 12
   * - ``full_backlog``
     - ``stream+queue_pressure+full_backlog``
     - a full queue of 256 under back-pressure with a record on every second group, released; then random back-pressure (40%) at the full queue; ``LOST_COUNT`` after each, and at least two records with ``OVERFLOW``
     - 240 read aheads, 240
     - 235 (seed 26)
   * - ``bist_banks``
     - ``bist+...+bist_busy_start+bist_banks``
     - five BISTs with a fault in each bank, the specification's example first; ``BIST_LOG.ADDRESS`` bit 0 against the bank of the first failing read
     - 1,020 shared cycles per BIST
     - 1,020

The backlogs drain at one record per two cycles net, as the read ahead allows: 101 records in 199 cycles, 61 in 120 and 152 in 301 (``backlog_alternate``, seed 1).

In AHB-Lite drain the queue never reads ahead.
The head and the slots are full before every ``REC_HI`` removal, which frees one place, and a read ahead needs two, so a refill read that meets the write waits one cycle, and the next ``REC_LO`` or ``REC_HI`` is served from the head and slots, which the wait does not reach.
``drain_backlog`` therefore plants a record in each group around the removal edge that it predicts from its clocks, so that a write always falls in the refill read's cycle or in the next one, and counts the cycles in which one bank was read and the other written.
It passes on the queue without the read ahead too, which is listed below.

The ``REC_LO`` offsets show the wait that the interface states for a read with a record queued but not yet in the head.
The record was written 5 to 2 edges before the predicted removal edge in the first four, which read the record, and 1 edge before to 1 edge after in the last three, which read zero, on seeds 1, 2 and 3 alike.

The queue without the read ahead
--------------------------------

``tests/cases/tseq_record_slip.sv`` is the derivative's queue with the read ahead taken out: when the write takes the bank of the next read, the read waits one cycle.
``make bench-readahead-fault`` runs ``backlog_alternate`` on a copy of the sources with it, and passes only when the part fails there with ``rec_valid`` low against the stream rule::

   MISMATCH at 1782.400 ns (edge 2228): rec_valid 0, the stream rule gives 1 with 97 records queued
   MISMATCH at 1784.000 ns (edge 2230): rec_valid 0, the stream rule gives 1 with 97 records queued
   PASS: backlog_alternate fails without the read ahead, with 20 mismatches and rec_valid low in the backlog

``backlog_random`` and ``full_backlog`` fail there in the same way, with 102 and 241 records queued at the first mismatch.

Model self-test
---------------

``make model-selftest-q256`` runs ``tests/cases/model_q256.txt`` on the derivative's model: release 1.4's counter case, a full queue of 256 with the removal that meets a write, the stream rule for two records written one edge apart, and March C- over both banks (65 checks, 0 errors).
``tests/cases/model_q256_wrong.txt`` gives one record as shown one edge after its write, and the self-test fails at that line alone, as it must.

Seed sweep
----------

``make bench-seeds-q256`` ran the twelve runs of ``designs/tseq_top_q256.json`` on seeds 1 to 32: 384 of 384 passed, with the minimum of every count in ``bench_seeds_q256.txt``.
The sign-off keeps seed 1.

Sign-off
--------

``signoff run signoff/tseq_top_q256.toml --only lock,design,bench,mutants,coverage -j 4 --out build/tseq_top_q256/signoff_bench`` gave SIGNOFF PARTIAL with lock, design, bench, coverage and mutants passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4 (``tseq_top_eco3``)
     - Derivative
   * - bench
     - 12 of 12 runs, 16.1 s in Verilator
     - 12 of 12 runs, 18.1 s in Verilator together (``valid+saturation`` 6.1 s and ``bist+...+bist_banks`` 3.9 s, each timed alone with the sign-off's build)
   * - mutants, all
     - 29 of 30
     - 29 of 30 (96.7%), one proved equivalent, two set aside; 28 of 30 (93.3%) in the CI run and the release run at f8a0d69, which did not set mutant 13 aside
   * - mutants, control
     - 18 of 20
     - 18 of 20 (90%)
   * - coverage, lines
     - 99.6%
     - 486 of 488 (99.590%)
   * - coverage, branches
     - 99.1%
     - 222 of 223 (99.552%)

The release 1.4 column is that release's sign-off run as the release record gives it, with the bench time of the verification closure.
The derivative's whole-draw figure differs between runs of the same draw: in this run and in the first release run (commit 9eeebf5) the sign-off set mutants 7 and 13 aside by rule and drew others in their place; in the CI run and the release run at commit f8a0d69 it set only 7 aside, ran 13, and 13 survived (``excerpts/tseq_top_q256_signoff_2.0.txt``).

Surviving mutants
-----------------

The three survivors of the default draw are release 1.4's survivors 21, 92 and 94, at the same places, and they stand on the reasons that "Verification closure of release 1.3" gives for them (section "Surviving mutants", reasons II, III and IV).
In the runs where the sign-off does not set it aside, mutant 13, tile 6's sample input with its reset stuck at 1, survives too; it is a lost reset of the tile's valid chain, and stands on reason (I) of that section, as the tile's survivor 29 does.
``make probe-mutants-q256`` backs all four on this draw.
It runs the twelve runs on the sign-off's mutated netlist of the draw in the simulator, with no mutant, with each survivor and with mutant 2, which the bench catches, and hashes every top output at each ``clk`` and ``hclk`` edge and, apart, the net that each survivor's changed term drives (``tests/cases/tseq_mutant_probe_q256.sv``).
Make finds those nets in the netlist from the mutant's select bit, since the netlist's net numbers move from one sign-off run to the next.
With each survivor the outputs hashed as without a mutant in all twelve runs, while its net hashed differently in all twelve.
Mutant 2 differed at the ports in all twelve, so the probe sees a change where there is one.
Survivor 13's reset net was added to the probe after the release run at f8a0d69, and the probe was run again on that CI run's mutated netlist (3 min 39 s): all five verdicts passed, 13 with its reset net changed in 12 of 12 runs; given 13's gate net instead, the probe failed with "survivor 13 never changed its net (gate)".
No formal proof was made.

.. list-table::
   :header-rows: 1

   * - No.
     - Module, line
     - Change
     - Answer
   * - 21
     - ``tseq_clock_gate.sv:9`` (tile 5, pattern 4 mask, word 0)
     - the gate's clock inverted
     - (III): the word is stored at another edge, before stage 2 of any live group; probe run above
   * - 92 (control)
     - ``tseq_top.sv:275``
     - ``!core_rst_n`` inverted in ``tile_enable``
     - (II): the tile clocks open at more edges after the release; probe run above
   * - 94 (control)
     - ``tseq_ahb.sv:139``
     - ``transfer`` stuck at 1 in the address capture
     - (IV): the captured address differs only after the core has stopped using it; probe run above
   * - 1
     - ``tseq_record.sv:173``
     - ``held_after_removal[1]`` stuck at 1 in ``ahead_room_on_ready``
     - proved equivalent by the sign-off: the term it adds is already in ``ahead_room``
   * - 7
     - ``tseq_record_ram.sv:57``
     - ``ready_read`` stuck at 1, so a bank's chip enable rises on ``rec_ready`` during the BIST
     - set aside by the sign-off as idle RAM pins
   * - 13
     - ``tseq_tile_input.sv:27`` (tile 6)
     - ``reset_n`` stuck at 1
     - set aside by the sign-off in this run; where it was run, it survived: (I); probe run above

Release 1.4's survivor 26 (``tseq_ahb.sv:67``) is caught here, as ``release_window`` catches it since the closure.

Coverage short of full
----------------------

Release 1.4 left two lines and two branches of the record access in ``tseq_regs.sv`` unreached.
``drain_backlog``'s ``REC_LO`` offsets now reach the wait for the head (line 230's else), and a watch of the access state in the simulator saw that wait at the offset 2 edges before the removal edge on seeds 1 to 5.
Lines 228 and 229 and their branch stay unreached.
They are ``if (!request_sync)`` in ``ACCESS_RECORD``, where the request falls while the access waits for the head, which needs ``hresetn`` within the one cycle of that wait, and no part places it there.
The lines stay at release 1.4's two short of full, and the derivative has 25 lines more.

Not checked, and weaknesses
---------------------------

* ``drain_backlog`` cannot show a read that meets the write, since nothing of it reaches the ports in AHB-Lite drain, and it passes on the queue without the read ahead. Its count of shared cycles shows that the banks were busy in one cycle, not that they met on one bank.
* The access counts of the bank model come from the model. Bank meetings in a netlist simulation are counted the same way, since the model stands for the macro there too, but the gate-level runs (``gatesim``) were not part of this sign-off run.
* ``drain_backlog``'s ``REC_LO`` sweep checks only the order of its outcomes, because the removal edge is predicted from the bench's clocks to about one edge.
* The rec_valid comparison is left out during free-running parts and across ``DRAIN`` writes, where the landing edge is not known.
* The BIST's length is checked within a window of the polls (1,534 to 1,581 cycles around 1,542); the sign-off bench measured 1,553.
* ``tseq_queue_compare_tb.sv``, the differential simulation against a 256-deep copy of release 1.4's queue, is not part of this bench and was not run here.

Worst paths, causes and options
===============================

These notes read the whole sign-off of the layouts of commit e62f9fe, before the change that their first section led to.
That change took one hold buffer off the SRAM's read enable (``runs/top_hold_trim.rst``), and ``runs/worst_paths.rst`` now lists the worst paths of the recorded sign-off of the layouts after it.
The setup path below keeps its terms with four hold buffers in place of five, and the hold classes are unchanged.

The figures here are from the whole sign-off of the layouts of commit e62f9fe, as ``scripts/worst_paths.py`` read them.
Where a term is not in the path reports, we took it from the same run's per-endpoint lists (``sta.tsv`` beside each report, which give each register's clock arrival midway between early and late) or from the flow's clock report of the same top layout (``build/tseq_top/reports/final_clock_balance_SS.txt`` and ``_FF.txt``).
All times are in ps.

Setup at SS on the top
----------------------

The top's +39.7 ps in func and twotile is the path from the record stream's ``rec_ready`` input to the read enable of the record SRAM (``u_record_ram.u_sram/ren_in``).
The queue's prefetch takes ``rec_ready`` into the read enable through its last gate, so the path holds an input buffer and three gates (``_5019_``, ``_5021_``, ``_5022_``) and no register.

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - Period
     - +909.0
   * - SRAM clock arrival (early)
     - +355.8
   * - Reference register ``u_record.lost_count[10]`` (late), which the budget counts from
     - -360.4
   * - Input budget (50% of the period)
     - -454.5
   * - Gates and wires
     - -132.8
   * - Six hold buffers
     - -197.4
   * - Clock uncertainty
     - -30.0
   * - SRAM setup time
     - -50.0
   * - Slack
     - +39.7

The hold buffers make the path long.
One sits on ``rec_ready`` (``hold7526``) and five form a chain in front of the SRAM pin (``hold7002`` to ``hold7006``), and together they are 60% of the 330.2 ps behind the port.
The SRAM's Liberty gives ``ren_in`` a hold time of 50 ps against ``rclk``, equal to its setup time, and since the kit has only a typical view of the macro that 50 ps applies at FF too.
The port's hold budget is 0 from the reference register, and the SRAM's clock pins hang on a register leaf behind a buffer of their own (``sram_clock6812``), so they arrive 23.1 ps after the register mean at FF and 44.5 ps at SS in the flow's clock report.
Hold at FF therefore asks the path for the 50 ps hold time, the 8 ps uncertainty and the SRAM's later clock, and each ps of delay added at FF costs about two at SS.
The run's FF endpoint list still leaves ``ren_in`` 35.3 ps of hold slack, 25 ps above the flow's 10 ps hold margin, so the chain is about one buffer longer than the margin needs.
We did not trace why repair stopped there.

The SRAM's clock arrival costs this path only 4.6 ps in the report, where its early arrival stands just before the late arrival of the reference register.
Note that the report gives this path no common-path credit, although the reference register and the SRAM share the tree down to ``clkbuf_5_3_0_clk``, whose late and early arrivals differ by 30.9 ps.
All 171 port path listings in the run's reports show a credit of 0, while every path between two registers shows some, so this is how the sign-off times a budget referenced to a register, and we take it as given.

Hold at FF
----------

Both levels end just under 10 ps, on short paths whose launch and capture clocks come down different branches of the tree.

.. list-table::
   :header-rows: 1

   * - Term
     - Tile (+9.2)
     - Top (+8.6)
   * - Path
     - scan hop from ``u_code_table.gen_word[7].word[22]`` (QN) to ``gen_word[15].word[22]`` (SI)
     - ``smp_data[249]`` to ``last_sample[25]`` (D)
   * - Launch clock (early)
     - 93.1
     - 191.3, at the reference register ``u_timestamp.high[9]``
   * - Capture clock (late)
     - 108.5
     - 222.3
   * - Skew in the report
     - +15.4
     - +31.0
   * - Skew midway between early and late
     - -1.4
     - +4.4
   * - CRPR credit
     - 3.4
     - 0
   * - Uncertainty and library hold time
     - 8.0 and 5.9
     - 8.0 and 6.1
   * - Data path
     - 35.1, clock to Q and the wire
     - 53.7, with two hold buffers (19.6)

In both, the real skew is a few ps and most of the reported skew is the 5% early and late derate on the clock paths.
The tile's worst is a scan hop in the code table, whose scan input is timed for hold in func mode as well.
It has no logic, and the two words sit behind different row clock gates (``gen_code_row[7]`` and ``[15]``), so their clocks part right after the root buffer and only the root earns the 3.4 ps credit.
The hop carries no hold buffer, so the flow's timing presumably put it at or above the margin, and the sign-off reads it 0.8 ps lower.
The tile's next endpoints are a sample input (``smp_data[109]``, +9.3) and another code-table hop (+9.7).

The top's worst are sample inputs into the previous-sample register ``last_sample``, and the next three endpoints are of the same kind (+8.8, +8.8, +10.5).
Their budget counts from the mean clock arrival at the top's registers (Kintail-TSEQ specification, section "Clock tree"), which the constraints take at the register nearest that mean, ``u_timestamp.high[9]`` at FF.
``last_sample[25]`` arrives 4.4 ps after it, and the rest of the 31.0 ps is derate.
14.5 ps of that derate lies on the trunk down to ``clkbuf_4_0_0_clk``, which both clocks share, and as with the setup path the report gives no credit for it.

The level of both results is set by the hold margin of 10 ps in ``flow/tile/settings.tcl`` and ``flow/top/settings.tcl``, which repair works to in the flow's own timing, and a gap of about 1 ps to the sign-off's timing.
The run's FF endpoint lists (func) show the pile-up just above that margin.

.. list-table::
   :header-rows: 1

   * - Hold slack at FF
     - Tile endpoints
     - Top endpoints
   * - under 10 ps
     - 3
     - 3
   * - 10 to 11 ps
     - 17
     - 2
   * - 11 to 12 ps
     - 70
     - 18
   * - 12 to 15 ps
     - 514
     - 273
   * - all
     - 7,516
     - 4,969

What could be removed
---------------------

This was our assessment from the reports, before any of it was tried.
No limit of the specification would change in any of these.
The first was then made, and the margin was tried at 20 ps (``runs/top_hold_trim.rst``).

The SRAM enable chain could lose one buffer.
At FF a chain buffer is about 15 ps on the hold path, so ``ren_in`` would keep about 20 ps of hold, still above the margin, and the top's setup at SS would rise by about 32 ps to near +71 ps.
The next top setup path, ``rec_ready`` to ``u_record.rec_data[24]``, stands at +88.4 ps and would not be touched.
The cost is an ECO on the routed top, one net rerouted, and a new sign-off.
The other terms of that path are not the layout's to move.
The input budget and the uncertainty are the specification's, the 50 ps is the macro's, and the missing common-path credit is how the sign-off times the budget.
An earlier SRAM clock trades setup for hold at the same pin, close to one for one once the hold buffers follow, and registering ``rec_ready`` would change the queue's prefetch, which is outside the layout.
A buffer on a long wire would not help either, because the path has no long wire (2.0 ps into the SRAM pin, and no slew above 45 ps).

For hold, a margin of 12 ps instead of 10 would lift both levels' worst above 10 ps in the sign-off.
It would touch about 90 tile and 23 top endpoints (about 600 and 300 at 15 ps), mostly with one small buffer each.
Setup has room on these classes (the scan inputs in func mode, and ``last_sample[25]`` at +107.2 ps at SS), and the SRAM enable is already above such a margin.
The price is some area and power, a re-run of repair and routing at both levels, and a new sign-off of each.
Moving ``last_sample`` onto an earlier leaf would gain only its 4.4 ps of real skew, and our flow has no per-register skew target, so a hold buffer is the simpler fix there.
In the tile, a scan order that keeps each hop within one row's clock gate would earn credit on more of the branch, where most of the 15.4 ps lies, but it can lengthen the chains and is untried.
The trunk that the port paths share without credit (14.5 ps here, and 30.9 ps on the setup path above) cannot be removed from the layout.

The buffer delays in these estimates came from the FF and SS path reports, scaled by hand.
The flow's own figure for ``ren_in`` was read afterwards: 41.5 ps of hold slack at FF on the global route, after the repair.
Why the repair left that much was not traced.

Top: hold buffers on the SRAM's read enable
============================================

Commit ee3e8a2, top only. The tile is unchanged.

The top's worst setup path at the whole sign-off of the layouts of commit e62f9fe was ``rec_ready`` into the SRAM's read enable (``u_record_ram.u_sram/ren_in``), +39.7 ps at SS.
Five hold buffers in front of the pin (``hold7002`` to ``hold7006``) made up most of its delay, and ``runs/worst_paths_notes.rst`` gives the terms.
On the global route the pin kept 41.5 ps of hold slack at FF, 30 ps more than the flow's hold margin of 10 ps, so one or two of those buffers did nothing for hold.
The SRAM's other inputs carried the same surplus (30 to 43 ps), but their setup slack is 190 ps or more.

The global-route stage now takes hold buffers off an SRAM input whose setup slack is under 100 ps, one at a time, while the pin's hold slack at both repair corners stays at 16 ps or more, and puts back the one whose removal leaves less (``flow/top/hold_trim.tcl``).
The floor of 16 ps allows for the 6 ps by which sign-off read this pin below the flow's global-route figure in the second trial below.
On this layout one buffer came off and the second was put back.

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers off
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst hold endpoint
   * - Whole sign-off, layouts of e62f9fe
     - 0
     - +39.7, ``ren_in``
     - +8.6
     - ``last_sample[25]``
   * - Trial, no floor: stop below the 10 ps margin, then repair
     - 3, one repaired back
     - +88.3, ``rec_data[27]``
     - +7.6
     - ``ren_in``
   * - Trial, predicted floor of 12 ps
     - 2
     - +89.6, ``rec_data[24]``
     - +8.5
     - ``ren_in`` (14.7 in the flow)
   * - Adopted, floor of 16 ps with put-back
     - 1
     - +68.7, ``ren_in``
     - +10.6
     - ``cfg_spine_data[4]``

The trials' figures come from ``signoff run signoff/tseq_top.toml --only slack,electrical`` on each trial layout, and the adopted layout's from the same run, before the whole sign-off.
The second trial made the SRAM's read enable the worst hold endpoint of the design, on a view that is typical only, so it was not kept.
Flow figures of the adopted layout: SS setup WNS +64.8 ps and FF hold WNS +10.6 ps, against +35.8 and +11.2 before.

A wider hold margin
-------------------

We also tried a hold margin of 20 ps at both levels instead of 10, to see whether the thin FF hold could be bought back in the flow.
The flow's own figures after fill:

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers
     - FF hold WNS (ps)
     - SS setup WNS (ps)
   * - tile, margin 10
     - 1,583
     - +9.3
     - +84.1
   * - tile, margin 20
     - 3,456
     - +15.4
     - +81.2
   * - top, margin 10
     - 2,412
     - +11.2
     - +35.8
   * - top, margin 20
     - 3,632
     - +15.7
     - +19.8

The tile gained 6 ps of hold for 1,873 more buffers (12% of its synthesized cells), and the top 4.5 ps for 1,220 buffers and 16 ps of setup.
The sign-off's hold limit already holds 8 ps of clock uncertainty, and most of the reported skew on these paths is the 5% derate (``runs/worst_paths_notes.rst``), so the margin stays at 10 ps.
No sign-off was run on the 20 ps layouts.

Power with glitches: the 1.25 GHz grade and release 1.1
=======================================================

The same runs as in ``power_glitch.rst`` (full load, idle and two-tile at TT, each with and without
the final layouts' cell and wire delays, by the method described there), on the grade's levels and on
release 1.1's.

Both were run by ``make check-power-glitch`` with ``scripts/power_glitch.py`` of commit 69c0b15 on the
databases of the clean-clone release run of commit 463f943 (``make_signoff_1.2.txt``), whose GDS equal
the recorded layouts of commit 15bbbe1 for the grade and release 1.1's checksums for its top.
Release 1.1's run was ``make check-power-glitch SHIPPED_TOP=tseq_top_eco1``.

Port wires below the simulation's precision
-------------------------------------------

The first run on the grade, at commit 463f943, failed the check's rule that every delay be taken: the
simulator applied 679,287 of the delay file's 679,292 wires, with no wire unresolved and every cell
matched. Probes by hand on the same delay file, each a start of the same simulation with one change
to the file, found the five (``tools/logs/power_glitch.txt``):

* Taking out the wires from the five untimed inputs (``clk``, ``hclk``, ``rst_n``, ``scan_en``,
  ``test_mode``) still left five wires out, so they were elsewhere.
* Halving the file's wires until one was left gave ``output1221/Y`` to ``xtr_state[0]``, 0.060 ps.
  The five are the wires of ``xtr_state[3:0]`` (0.060, 0.066, 0.395, 0.237 ps) and ``xtr_trig``
  (0.475 ps), from output buffers under their pins, since the grade's cross-trigger output registers
  stand in the north margin.
* With those five at 0.600 ps, every wire was taken. With ``xtr_trig`` at 0.499 ps it was still left
  out, and at a typical 0.501 ps it was taken. One bit of ``xtr_state`` at 0.500 or 0.501 ps made all
  four bits count as taken, and ``xtr_trig_pos[0]`` at 0.060 or 0.300 ps counted as taken while the
  other bits of that port had more.

So the simulator counts a port's wires as not applied when every one of them rounds to 0 ps at the
runs' 1 ps precision. Such a delay is zero in the simulation either way. In release 1.0 and 1.1 these
outputs came from the spine, with wires of 0.6 ps and more.

The check now lists, from the delay file, the ports whose every wire has a typical delay below
0.5 ps, and requires every wire but those, no more and no fewer, to be taken. Two annotation listings
in ``tests/cases`` (one wire short, and every wire taken) must fail that rule, and both were seen to
fail (``make check-faults``).

Results
-------

Standard-cell power at TT in mW, the top's own cells and the eight tiles, the SRAM left out. Each run
has its own window.

.. list-table::
   :header-rows: 1

   * - Run
     - Grade: without delays
     - Grade: with delays
     - Change
   * - Full load (``+test=workload``)
     - 79.079
     - 84.917
     - +7.4%
   * - of which the eight tiles
     - 64.036
     - 69.086
     - +7.9%
   * - of which the top's own cells
     - 15.043
     - 15.831
     - +5.2%
   * - Idle (``+test=idle``)
     - 9.815
     - 9.817
     - 0.0%
   * - Two-tile (``+test=twotile``)
     - 22.938
     - 24.509
     - +6.8%
   * - Idle to full load
     - 12.4%
     - 11.6%
     - limit 15%
   * - Two-tile to full load
     - 29.0%
     - 28.9%
     - limit 35%

The verdict was ``PASS power_glitch: idle 11.6% with delays (12.4% without), twotile 28.9% with
delays (29.0% without) of full load 84.92 mW (79.08 mW)``.
The zero-delay figures equal those of the power check (``power_g125.rst``), which runs at the kit
models' 10 ps precision; at 800 ps the clock is a whole number of those steps, unlike 909 ps.

Annotation of the grade's runs: 164,837 of 164,837 cells, 679,287 of 679,292 wires with the five
below the precision left out, 1,103 inputs with the clock arrival added (``clk`` 262.7 ps, ``hclk``
54.9 ps). Timing-check violations: none at full load and idle, and one in the two-tile run, a setup
violation by 2 ps on the first stage of ``u_ahb.u_acknowledge_sync``, the synchronizer that brings the
core's acknowledge into the bus clock's domain, where it is expected. The full-load run with delays
wrote 2,374 records against 2,403 without, and the two-tile run 2,402 against 2,415; all passed
against the model.

The whole run took about 31 minutes on three threads. The full-load runs with delays took 398 s
(bench), 654 s (dump, 6.7 GB) and 832 s (power session).

Release 1.1
-----------

Release 1.1's top (``tseq_top_eco1``) with release 1.0's tile, whose power with delays had not been
measured before (``power_glitch.rst`` is release 1.0's top). Its delay file has no port wire below
the precision, and every one of its 688,765 wires and 172,160 cells took its delay.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1: without delays
     - Release 1.1: with delays
     - Change
   * - Full load (``+test=workload``)
     - 68.530
     - 73.781
     - +7.7%
   * - of which the eight tiles
     - 55.288
     - 59.812
     - +8.2%
   * - of which the top's own cells
     - 13.242
     - 13.970
     - +5.5%
   * - Idle (``+test=idle``)
     - 8.755
     - 8.756
     - 0.0%
   * - Two-tile (``+test=twotile``)
     - 20.003
     - 21.411
     - +7.0%
   * - Idle to full load
     - 12.8%
     - 11.9%
     - limit 15%
   * - Two-tile to full load
     - 29.2%
     - 29.0%
     - limit 35%

The verdict was ``PASS power_glitch: idle 11.9% with delays (12.8% without), twotile 29.0% with
delays (29.2% without) of full load 73.78 mW (68.53 mW)``.
The zero-delay figures run at 1 ps with a 909 ps clock, and so differ slightly from the power check's
68.45 mW at the kit's 10 ps (``power_glitch.rst``, Method).
The timing-check violations, 19 or 20 in each run with delays, are all setup violations on the first
stage of ``u_regs.u_request_sync``, the synchronizer of the bus side's request, where they are
expected. The mean clock arrivals were 266.2 ps (``clk``) and 65.5 ps (``hclk``).

Limits
------

The limits of ``power_glitch.rst`` hold here too: TT only, one seed and one window, the simulator's
pulse filtering and full-swing counting, and records that fall differently with delays.

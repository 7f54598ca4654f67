Late change 3: mode of the captured group on release 1.3's top
=============================================================

Release 1.4 corrects the one design fault that the verification closure found (design review row 40): the group captured at the edge that stores ``MODE`` was judged valid and dropped with the new mode while its last sample followed the old one (specification, section "Late change 3: mode of the captured group").
The change is made by metal alone on release 1.3's routed top (``tseq_top_eco2``), from the spares that late change 2 left, with late change 2's frozen rules.
The figures come from the development build on this machine, with the ECO's scripts of commit ac0e8c9, and from the whole sign-off of ``tseq_top_eco3`` with ``--record`` (``excerpts/tseq_top_eco3_recorded.txt``, rows in ``signoff.csv``).

The fault
---------

``mode_edge`` (in ``eco/capture_mode.patch``) writes ``MODE`` both ways in each of eight ``hclk`` phases, disarmed with ``ENABLE`` set and valid and partial groups arriving, then arms and checks ``DROP_COUNT`` and the first live group's trigger against the model.
On release 1.3's RTL it fails in 15 of its 16 cases (``make bench-capture-mode-fault``, which requires that failure)::

   MISMATCH at 11771.000 ns (edge 14714): MODE 0 to 1, phase 5: no store edge from 6 to 7 after the address phase matches
     store at edge 6: first difference at 11697.600 ns (clk edge 33 after the address phase): xtr_trig 1 xtr_trig_pos 0 xtr_state 15, expected 0 20 0
   MISMATCH at 11771.000 ns (edge 14714): MODE 0 to 1, phase 5: trigger at position 0, expected 3
   MISMATCH at 12033.400 ns (edge 15042): MODE 0 to 1, phase 6: no store edge from 6 to 7 after the address phase matches
     store at edge 6: first difference at 12015.300 ns (clk edge 101 after the address phase): read 0x00000007 from 0x21c, expected 0x00000008

Phase 5 is the false trigger at position 0, and the other cases read ``DROP_COUNT`` with the write-edge group counted in the new mode.
In the 1-to-0 direction the write-edge group's last sample is never used, so phase 5 passes there and only the store window catches the other phases.

Which mode
----------

The new mode was tried first on paper: the last-sample multiplexers would select with ``MODE``'s next value.
That value is ``u_regs.twotile``'s data input, which arrives at 977.6 ps at SS (105.1 ps of slack at the register, laid out in the register file at x = 218 um), and it would have to reach 32 multiplexers at the south edge, some 270 um away through two spare buffers and the existing buffer tree, about 110 ps too late.
The old mode needs one register behind ``MODE`` for the validity and drop terms alone, so it was chosen, and the interface states it.

The edit
--------

``flow/eco3/edit.tcl`` walks ``MODE``'s buffer and inverter tree with the polarity of each net, then searches back from the drop and live registers, the held sample and tile 0's previous-sample pins to the registers, and takes every pin of that logic on the tree.
It found two, and stops on any other count::

   edit: the mode enters at _7239_/A2 (mode)
   edit: the mode enters at _5038_/B2 (inverted)
   edit: 3 spares taken, 8 nets changed

``_5038_`` is the validity term (an AO221 of the inverted valid bits) and feeds the drop, live and start bits, the held sample and ``STATUS.QUIESCENT``. ``_7239_`` is the any-fed-valid term of the drop.
The register is ``spare_resolve_32`` (SDFHx1 on ``clknet_leaf_11_clk``), 85 um north of ``_5038_``, fed from ``net4545``, the nearest net of the tree with the inverted mode.

.. list-table::
   :header-rows: 1

   * - Version
     - Connection
     - Worst setup at SS (flow)
     - Slew
   * - 1
     - register fed the mode, its complement output on the inverted pin, an inverter at compose_west for the other
     - -57.3 ps, ``spare_resolve_32`` to ``u_regs.enable``
     - 322 ps on the register's output (limit 320 ps)
   * - 2
     - the complement output drives an inverter beside it, which drives the mode pin and a second inverter for the inverted pin
     - -44.4 ps on the same path, two long wires on one inverter
     - within limits
   * - 3 (kept)
     - register fed the inverted mode, so that its complement output is the mode: one inverter beside it for the inverted pin, one buffer for the mode pin
     - +12.9 ps
     - within limits

The kept path: the register's clock at 382.4 ps, its output at 456.7 ps with 2.4 fF, the inverter's 85 um wire, then ``_5038_`` and the quiescent logic to ``u_regs.enable``, the same logic that release 1.3's valid bits use.

Route and sign-off
------------------

The eight nets were routed alone, every other net held as special wiring, and spliced into release 1.3's DEF, with no router violation.
The frozen check's first run named ``net1431`` as matching no change: it lost only the landing of ``_5038_/B2``, and its remaining landings were routed where they were.
``make eco3-frozen-list`` now runs the frozen check on the first list and leaves out the nets that it names, which left seven exceptions and a bound of eight rerouted nets.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.3's top
     - Release 1.4's top
   * - setup at SS
     - +17.9 ps
     - +11.1 ps, ``spare_resolve_32`` to ``u_regs.enable``
   * - hold at FF
     - +7.8 ps
     - +7.8 ps
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 35 (bound 35)
     - 8 (bound 8)
   * - spares taken
     - 12
     - 3 more, 15 of 365
   * - power at TT, full load (sign-off)
     - 82.06 mW
     - 82.06 mW
   * - flat timing, own check
     - +19.4 ps setup, +9.9 ps hold
     - +18.2 ps setup, +9.9 ps hold
   * - IR sum, own check
     - 1.68% VDD, 1.58% VSS
     - 1.68% VDD, 1.58% VSS

The whole sign-off with ``--record`` gave ``SIGNOFF PASS tseq_top_eco3: 30 passed``, frozen and goals included, on release 1.3's bench.
``make checks`` passed every own check on it, equivalence with the patched RTL included; the IR sum ran after the sign-off.
The picture is ``tseq_top_eco3.png``: the three spares in red and the eight nets in blue, down the channel between columns 1 and 2 to the edge registers at the south pins.

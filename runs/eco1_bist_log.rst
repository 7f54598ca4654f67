ECO 1: the memory BIST's failure log on release 1.0's top
=========================================================

Commit 8f53ed8, top only. The tile and release 1.0's top are rebuilt unchanged, and their GDS
equal release 1.0's checksums (``release_gds`` in make checks).

The change adds the failure log of the Kintail-TSEQ specification, section "Late change 1: memory
BIST failure log": 82 flops behind four clock gates, their capture logic, and three more words in
the register file's read multiplexer. ``eco/bist_log.patch`` makes it in the RTL and the bench, and
the flow of ``flow/eco1`` adds it to release 1.0's routed top in ``build/tseq_top_eco1``.

The difference
--------------

A first try compared the two synthesized netlists gate by gate, with register names as the
anchors. Synthesis of the patched top did not keep release 1.0's gates even in the kept composer
stages, so 1,399 register inputs differed by structure (1,449 with release 1.0's operator choices
given to synthesis). ``scripts/eco_diff.py`` therefore compares each register input by its
function: equal random values on both sides first, then a SAT proof for each input whose structure
differs. That leaves exactly the 32 bits of the response register and its error bit, besides the
new registers. The logic behind them is copied from the patched netlist, except where a net is
proved equal to a net of the routed top (1,451 nets). A second version of the difference let the
sweep remove 29 cells whose outputs the new logic still took, which the edit stage caught as
undriven nets; the sweep now counts every connection of the edits.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - Log flops (as scan flops) and clock gates
     - 82 and 4
   * - Logic copied from the patched netlist
     - 476
   * - Released gates removed, left without loads by the moved inputs
     - 108, all of them synthesis gates
   * - Repair buffers on new and touched nets
     - 17
   * - Register inputs moved to new logic
     - 33, and one scan input for the new chain link

Layout
------

The edit stage takes out the fill, removes and adds the cells, and places the new cells with
every released cell locked: 4.4 um on average from the places that the difference gave, 14.8 um
at most. Each gate hangs on a leaf of its own. In the first layout all four hung on one leaf,
whose clock slew then doubled at TT (19.9 to 37.1 ps) and whose late arrival took 4.3 ps off a
released hold path at FF (a scan input of ``u_record.build_timestamp[24]``); the difference now gives each gate the nearest leaf not taken, and
gathers its flops beside that leaf's buffer.

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops
     - Leaf
     - Farthest flop from the gate
     - Gate from the leaf's buffer
   * - ``gen_gate[0]``
     - 18
     - ``clknet_leaf_39_clk``
     - 9.8 um
     - 5.4 um
   * - ``gen_gate[1]``
     - 22
     - ``clknet_leaf_38_clk``
     - 11.8 um
     - 5.4 um
   * - ``gen_gate[2]``
     - 21
     - ``clknet_leaf_48_clk``
     - 9.1 um
     - 8.0 um
   * - ``gen_gate[3]``
     - 21
     - ``clknet_leaf_49_clk``
     - 5.2 um
     - 2.2 um

Distances are Manhattan, between cell centres, as the edit and repair stages print them.
The log's flops join scan chain 15 beside the BIST's flops, which grows from 146 to 228 own flops
(2,083 in all with its tile chain).

Repair works on the 909 new and touched nets alone. The released cells and nets are held and
locked, since held alone the repair's legalization shifted 500 released cells by a site. Slew and
load are repaired on placement estimates, because on global routes the repair added 519 buffers,
most of them against switching neighbours, which no limit asks for. The route stage routes
the 925 nets without a wire; the router changed the wire length of 170 other nets, and ended with
no violation.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing)
     - SS setup WNS (ps)
     - FF hold WNS (ps)
   * - Release 1.0, final
     - +64.81
     - +10.63
   * - After the edits, before repair (global routes)
     - -287.21
     - -3.92
   * - After repair (global routes)
     - +50.02
     - +11.50
   * - Final, extracted
     - +61.33
     - +10.42

Before repair, released nets that took up to 46 new loads each (the log's inputs) missed setup by
287 ps. Repair closed it by sizing and buffering on the new nets alone.

Sign-off
--------

The ECO's top gave SIGNOFF PASS in a whole run with ``--record`` (30 checks passed), against
release 1.0's top in its last whole run (``runs/signoff.csv`` holds both). The frozen check's lines:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
         ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes; placement 0 changes
         listed: 0 frozen.except names that match no change
         note: placement: frozen.except allows 108 changes
   PASS  goals        cells_added 579 (at most 1000); cells_removed 108 (at most 400);
                      cells_moved 0 (at most 0); nets_rerouted 1252 (at most 3000)

The 579 added cells are the 562 of the difference and the 17 of repair. No released cell was
resized. The frozen check does not count fill.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0's top
     - ECO's top
   * - Setup slack, SS (all modes)
     - +68.7 ps, ``rec_ready`` to the SRAM's ``ren_in``
     - +62.9 ps, the same path
   * - Hold slack, FF
     - +10.6 ps, ``cfg_spine_data[4]``
     - +10.0 ps, the scan input of ``u_record.build_timestamp[24]``
   * - Clock slew at the registers, TT
     - 22.7 ps
     - 37.1 ps, at a log flop behind its gate (limit 60 ps)
   * - Worst data slew, SS
     - within the limit
     - 277 ps at a new gate's input (limit 320 ps)
   * - Static IR drop, VDD and VSS
     - 1.04% and 1.07%
     - 1.04% and 1.07%
   * - Power, whole block at TT (estimate)
     - 71.03 mW
     - 71.06 mW
   * - Synthesized cells
     - 14,493
     - 14,855, the patched synthesis
   * - Placed cells of the top
     - 22,248
     - 22,719
   * - Coverage, lines and branches
     - 99.5% and 98.9%
     - 99.6% and 99.0%
   * - Mutants caught
     - 27 of 30, 18 of 20
     - 28 of 30 (one set aside), 18 of 20; 27 of 30 in release 1.1's run

The own checks on the ECO's top (make checks, the same layout) passed: scan shift through all 17
chains, the four-state start of the patched RTL and of the netlists, equivalence of the ECO's
netlist with the patched RTL, flat timing (+66.4 ps setup, +10.4 ps hold), the SLVT share, the IR
sum (1.405% and 1.472% against 2.4%) and the reproducible GDS. Power on the ECO's netlists from
the patched bench, standard cells at TT:

.. list-table::
   :header-rows: 1

   * - Workload
     - Release 1.0 (mW)
     - ECO's top (mW)
     - Ratio
   * - full load
     - 68.41
     - 68.45
     - 100%
   * - idle
     - 8.73
     - 8.75
     - 12.8%
   * - two-tile
     - 19.98
     - 20.01
     - 29.2%

Idle rises by 0.02 mW, all of it in the top's own cells, where the four gates and the new cells
are, and both ratios stay as they were. The worst path of every mode and
corner of the ECO's top is in ``runs/worst_paths_tseq_top_eco1.rst``.

.. image:: tseq_top_eco1.png
   :alt: The top after the ECO, new cells in red and removed cells in blue, with a close view of the east end
   :width: 480

The picture (``make eco1-picture``, ``scripts/eco_picture.py``) draws the top from the ECO's final DEF.
Repair placed four slew buffers near far drivers of touched nets, on the spine at x = 154 to 244 um,
so the close view takes the middle 90% of the new cells.

Not checked
-----------

* The bench does not check ``DONE`` while ``BUSY`` is set, a core reset in mid-BIST, or a BIST
  start that meets ``hresetn``.
* The bench reaches elements 3 to 5 only with a fault switched on part-way through a run, and
  checks that the logged element and count agree with each other, not an exact element.
* The SAT proofs of the difference cover the logic between registers. The ECO's netlist as a
  whole is proved against the patched RTL by the sign-off's equivalence and rtl checks and by the
  own equivalence check.

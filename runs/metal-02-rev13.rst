Release 1.3: the training disable bit on the metal layers of the 1.2 top
========================================================================

Release 1.3 adds ``ctrl`` bit 2 ``train_dis`` and raises both revision fields to 2 (id
0x4D445502, IDCODE 0x20AC5001). The RTL change is ``eco/rtl13.patch``, applied after
release 1.1's patch to a copy of the sources and synthesized only as the reference for
equivalence. The layout change is ``metal/rev13_mdu_top.tcl``, made by the release 1.2
metal-only stage on a copy of the finished 1.2 top (``make rev13``, outputs in
``build/rev13``). No cell is added, removed, sized or moved, fill included, and only the
touched nets are routed again. The slice is release 1.2's and is not rebuilt.

The change list
---------------

The list is written by endpoint. Each cone was read off the 1.2 netlist and mapped by hand
onto the spare kinds; every group of the list names the RTL change it implements. Before
the list was run, the IDCODE cone was evaluated over every TAP state, instruction and reset
value by a throwaway script that is not kept; the proof of the whole list is sign-off's
``equiv`` against the 1.3 reference.

.. list-table::
   :header-rows: 1

   * - endpoint
     - RTL change
     - spares
   * - ``spare_c12_ff2/D`` (the bit)
     - ``train_dis`` written from ``ahb_wdata[2]`` in a ``ctrl`` write, reset 0, else held
     - c01 ``buf0`` as the port buffer; c12 ``buf0``, ``buf1``, ``xor2``, ``nand3``,
       ``nor2_0``, ``xnor2`` (hold padding and the complement), ``aoi22`` (the write
       mux, with the flop's QN recirculated), ``oa21`` (reset)
   * - ``ahb_rdata[0]``
     - ``id`` no longer sets bit 0; ``ctrl`` still returns ``pred_en``
     - c12 ``nand2_0`` on both A pins of ``_21952_``
   * - ``ahb_rdata[1]``
     - ``id`` sets bit 1
     - c12 ``oai22`` ahead of ``rebuffer7214``
   * - ``ahb_rdata[2]``
     - a read of ``ctrl`` returns ``train_dis``
     - c12 ``nor3`` and ``ao21`` ahead of ``rebuffer7217``
   * - ``spare_c13_ff0/D``, ``spare_c13_ff1/D``
     - the two synchronizer stages on the core reset, reset value 0
     - c13 ``nor2_0``, ``nor2_1``
   * - tail pointer, count, slot gate enables
     - the queue sees ``push & ~train_dis`` only; the violation event and ``unit_idle``
       keep ``push``
     - c13 ``nand2_0``, ``inv0``; five pins moved (``_24064_/A1``, ``_24069_/A1``,
       ``_35694_/A``, ``_24066_/A``, ``_24099_/A2``)
   * - TAP capture of bits 28 and 29
     - IDCODE 0x20AC5001: bit 28 now 0, bit 29 now 1 in Capture-DR with IDCODE
     - c21 ``nor3`` (the capture out of reset), ``ao21`` (bit 28's clear term),
       ``nand2_0``, ``nand2_1`` (bit 29's D)
   * - scan chains
     - the three flops join the chains of their clocks
     - ``spare_c12_ff2`` in chain 15 between the AHB-Lite error flops, with c12 ``inv1``
       after it for the chain's polarity; ``spare_c13_ff0`` then ``spare_c13_ff1`` in
       chain 11 between ``u_ssit.written[0]`` and ``written[64]``

The list moves 92 pins, makes 25 nets and routes 56 nets again. It uses 25 spares: one of
c01, 14 of c12, six of c13 and four of c21.

Runs of the stage
-----------------

Three faults of the stage itself came out before the first prediction, and each was fixed
in the stage (commit a773083):

* The flow constraints time ``scan_en`` against ``clk``, so a hold report into an ``hclk``
  flop's scan enable stopped on two clocks without a common period. The scan enable is
  static in every mode but shift, where one tester clock drives all three, so the stage
  lists a used flop's SE pin and leaves it to sign-off's shift mode.
* ``ahb_wdata[2]`` had no load and no wires, and the copy of the parasitics kept its
  pin-only net, which then had no path to the new port buffer. The copy now drops a
  touched net without wires too.
* The stage's keys stood in ``build/metal`` for every build folder, so release 1.3 and the
  trial redid each other's stages. Each folder keeps its own keys now.

The first list, with one inverter for the write data's complement, was refused:

::

    metal: refused: spare_c12_ff2/D (flop spare_c12_ff2) hold slack -28.4 ps at FF predicted, margin 10.0 ps for a hop of 22.7 um

The port's hold budget is 0 ps and ``hclk`` reaches c12 early (136 ps at SS). Five more
spare cells of c12 beside the flop pad the path, and the second list was made:

::

    metal: 92 pins moved, 25 new nets, 56 nets to route again
    metal: 420547 cells, none added, removed or moved
    finish: 0 design rule markers

Predicted and extracted
-----------------------

``build/rev13/mdu_top/metal_pins.tsv`` holds every pin of the change, 114 in all, and
``metal_delays.tsv`` the worst of each group. The pins that the list moved and the used
flops' pins (ps; setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - pin
     - delay predicted / extracted
     - setup predicted / extracted
     - hold predicted / extracted
   * - ``_21952_/A1``, ``A2`` (rdata 0)
     - 165.4 / 158.5, 161.2 / 146.9
     - 574.0 / 581.6, 560.8 / 578.3
     - 191.2 / 184.6, 192.8 / 183.3
   * - ``rebuffer7214/A`` (rdata 1)
     - 130.2 / 128.8
     - 470.6 / 473.5
     - 122.1 / 123.9
   * - ``rebuffer7217/A`` (rdata 2)
     - 126.8 / 119.9
     - 494.7 / 498.5
     - 113.3 / 117.0
   * - ``_24064_/A1``, ``_24069_/A1`` (slot gates 0, 2)
     - 103.9 / 102.7, 103.9 / 102.6
     - 90.1 / 90.8, 90.7 / 91.4
     - 108.1 / 107.6, 109.8 / 109.3
   * - ``_35694_/A`` (count)
     - 103.9 / 102.6
     - 81.8 / 82.7
     - 71.3 / 70.7
   * - ``_24066_/A``, ``_24099_/A2`` (tail pointer)
     - 22.3 / 20.4, -33.5 / -30.8
     - 143.9 / 145.8, 258.1 / 254.6
     - 35.5 / 34.5, 43.8 / 44.9
   * - ``_34288_/A2`` (IDCODE bit 28)
     - 73.7 / 74.8
     - 302.8 / 302.3
     - 64.6 / 64.9
   * - ``dr_shift[29]/D`` (IDCODE bit 29)
     - 57.7 / 47.8
     - 289.4 / 302.5
     - 59.6 / 54.4
   * - ``spare_c12_ff2/D``, ``SI``
     - 
     - 507.0 / 518.3, 2336.6 / 2337.6
     - 28.6 / 19.8, 24.3 / 23.9
   * - ``spare_c12_ff2/QN`` (launch)
     - 
     - 939.6 / 923.0
     - 66.5 / 71.7
   * - ``spare_c13_ff0/D``, ``SI``
     - 
     - 463.2 / 464.5, 970.6 / 968.9
     - 80.3 / 79.4, 23.0 / 23.7
   * - ``spare_c13_ff0/QN`` (launch)
     - 
     - 974.3 / 969.2
     - 26.3 / 28.3
   * - ``spare_c13_ff1/D``, ``SI``
     - 
     - 458.9 / 461.2, 1006.9 / 1001.7
     - 41.3 / 43.5, 26.3 / 28.3
   * - ``spare_c13_ff1/QN`` (launch)
     - 
     - 693.5 / 690.0
     - 16.2 / 17.0

The 94 other loads of the live nets moved by under 5 ps; their worst extracted setup is
61.7 ps (``_23029_/A``, on the core reset) and their worst hold 22.9 ps (``_37595_/A``,
the violation event). The paths that start at the three used flops' outputs are the first
launches from a spare flop that the stage has extracted; they came within 17 ps of setup
and 5.2 ps of hold of their predictions. ``spare_c12_ff2/D``'s hold came 8.8 ps under
its prediction, the most of any pin. Its padded data path runs 55 um from the port buffer
in c01 to c12, a long wire that the estimate overrates, while the stage's margin follows
the hop from the live net to the first spare (22.7 um, the write enable's), so the margin
did not grow for it. It still met the 10 ps margin extracted.

Sign-off
--------

The whole run of ``mdu_top_rev13`` with ``--record`` (commit a04260e; excerpt in
``runs/excerpts/rev13-signoff-top.txt``) reads the 1.3 constraints in all four modes, the
1.3 RTL, bench and reference, and the slice's release 1.2 views and sign-off report:

::

    PASS  equiv        6 of 6 items passed, 209 s
    PASS  crossings    19 of 19 items passed, 504 s
    PASS  slack        84 of 84 items passed, 673 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       8 of 8 items passed, 257 s
    SIGNOFF PASS mdu_top_rev13: 31 passed; not applicable: antenna, rebuilt, record

``frozen`` found no change to base layers, pins, pin order or outline, and no cell
added, removed, resized or moved; 61 nets were rerouted, five more than the stage
routed, because the router moved neighbours. Against release 1.2's whole run:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (``mdu_top_spares``)
     - 1.3 (``mdu_top_rev13``)
   * - worst setup, SS
     - +34.9 ps, ``check_expect`` to ``bist_fail`` of ``u_ssit.g_copy[2]``
     - +35.0 ps, the same path
   * - worst hold, FF
     - +8.3 ps, ``flush_tag[5]`` into ``g_cluster[3].u_spine_out``
     - +7.3 ps, the same path
   * - cell area
     - 4,520.7 um2
     - 4,520.7 um2
   * - power on the workload at TT
     - 93.92 mW
     - 93.92 mW
   * - timed endpoints, exceptions
     - 59,169, 25
     - 59,196, 27

The hold path's capture clock came 0.3 ps earlier, and its data 1.3 ps earlier. The data
counts from the port budget's reference register, the register nearest the core clock's
mean at every corner: in 1.2 that was ``u_lookup.d3_tag[26]`` (192.0 ps at FF), in 1.3
``u_steer.u_lfst.entry_valid[65]`` (190.8 ps), after the rerouted neighbours changed the
clock root's load by 0.3 fF (18.07 to 17.80 fF). The two exceptions more are the 1.3
crossing's bound and its hold exclusion.

Own checks of 1.3 (``make own-checks-1.3``) on these outputs: scan shift through the 32
chains traced in the netlists, BIST with 28 planted faults on the five final netlists
(IDCODE 0x20AC5001 read before each run), the four-state reset check on the 1.3 RTL,
flat timing with the 1.3 constraints (worst +9.8 ps, hold, capture, FF), SLVT 0.58%, IR at
1.25 times peak 2.63%, floorplan and chain balance, and the chain check all pass; the
spare check is open on c10's two listed flops alone. Flat timing with the 1.2 constraints
on the same netlist fails at -98.5 ps of setup, on the new crossing, as DR-30 expects.

Spares after the change
-----------------------

The spare list of 1.3 (``build/rev13/spare_cells.tsv``, ``make rev13``) marks each used
spare with its group of the list and the net it drives, and counts what is left:

::

    # left in mdu_top c01: 19 of 20 (ao21, aoi22, buf1, inv0, inv1, inv2, inv3, nand2_0, nand2_1, nand3, nor2_0, nor2_1, nor3, oa21, oai22, tiehi, tielo, xnor2, xor2)
    # left in mdu_top c12: 10 of 24 (ff0, ff1, ff3, inv0, inv2, inv3, nand2_1, nor2_1, tiehi, tielo)
    # left in mdu_top c13: 18 of 24 (ao21, aoi22, buf0, buf1, ff2, ff3, inv1, inv2, inv3, nand2_1, nand3, nor3, oa21, oai22, tiehi, tielo, xnor2, xor2)
    # left in mdu_top c21: 22 of 26 (aoi22, buf0, buf1, ff0, ff1, ff2, ff3, ff4, ff5, inv0, inv1, inv2, inv3, nand3, nor2_0, nor2_1, oa21, oai22, tiehi, tielo, xnor2, xor2)

The spare check with the change list as input accepts every used spare as the list
connects it and reports the reach that the 46 complete clusters still give:

::

    after the change, reported only: mdu_top 25 spares in use, 46 clusters complete, no longer complete c01 c12 c13 c21, worst reach 30.19 um, 892 cells out of reach

The 892 cells are those about c01, c12, c13 and c21 that no complete cluster reaches within
25 um; the spares left in those four clusters still serve them for the kinds that remain.
The check stays open on c10's two listed flops alone, as in 1.2.

Not checked here
----------------

* The stage's margin does not follow a long wire between two spares of one chain, as on
  the bit's padded data path above; the prediction there was 8.8 ps optimistic.
* The mutant draws of the 1.3 bench placed no mutant on a changed line, so the new lines
  rest on the bench's directed tests and the equivalence proof alone.

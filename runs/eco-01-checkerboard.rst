Release 1.1 as a functional ECO
================================

Release 1.1 adds the checkerboard pass to memory BIST (specification, "Memory BIST") as a
functional ECO on the routed and finished databases of release 1.0, the slice first and
the top on the slice's new views. The RTL and the bench change only as the patches
``eco/rtl.patch`` and ``eco/bench.patch``; ``rtl/``, ``tb/``, ``models/``, the
constraints and the flow of release 1.0 are as they were, and ``make`` still builds
release 1.0 under ``build/``. Everything of release 1.1 is built under ``build/eco/``.

How the ECO works
-----------------

``make eco`` runs these steps for each level (``eco/eco.mk``):

1. The patched RTL is synthesized with the synthesis script and constraints of 1.0. The
   result is the reference: the ECO copies logic from it, and sign-off's ``equiv`` check
   proves the ECO's netlist equal to it.
2. ``eco/mdu_slice.tcl`` or ``eco/mdu_top.tcl``, run on the level's finished 1.0 database,
   names the endpoints whose fan-in the RTL change touches and calls ``eco_run``
   (``eco/eco.tcl``).
3. ``scripts/eco_patch.py`` matches the reference into the 1.0 netlist. Registers, macros
   and ports match by name, and a register also matches across the suffix that synthesis
   gives for its kind of flop (the spine's write register became a flop with a reset).
   A reference gate matches a 1.0 gate of the same function that reads the same matched
   nets. Buffers, inverters and cloned gates of the 1.0 netlist are looked through, and
   AND, OR, AND-OR and OR-AND cells compare as sums of products, because the layout's
   repair swaps one for another. For each named endpoint whose matched driver differs,
   the reference's fan-in cone is copied: matched nets are reused, choosing of the nets
   that carry a value (the net, its buffered copies, its clones' outputs) the one driven
   nearest to the new logic, and every other gate is added. New registers become scan
   flops on the clock net and scan enable of the nearest flop of their clock, and follow
   it in its chain. 1.0 gates that drive nothing any more are removed.
4. The change list is applied to the database: the new cells go to the middle of the
   cells on their nets, and the legaliser takes them to the nearest free sites with every
   other cell locked. As the flow does, M5 is kept off the macros' signal pins while the
   router works.
5. Only the touched nets lose their wires, and the router wires them again. The layout is
   extracted and, while any corner misses or a slew or capacitance limit is broken, a
   repair round on extracted wires follows (as the flow's own ECO stage does it), at most
   three.
6. The flow's own ECO stage, finishing stage, GDS merge, views and constraints follow, as
   in 1.0.

Every register other than those named keeps its 1.0 logic. The level scripts do not
claim that; sign-off's ``equiv`` and ``rtl`` checks prove it on the result.

What the ECO changed
--------------------

.. list-table::
   :header-rows: 1

   * - 
     - ``mdu_slice``
     - ``mdu_top``
   * - endpoints named, of which different
     - 132, 132 (both wrappers' 64 write-data pins, expected value and fail bit)
     - 330, 325 (every controller register, the four spine write registers, the four
       SSIT wrappers' write data, expected value and fail bit)
   * - reference gates matched into the 1.0 netlist, inverters included
     - 3,925 of 10,430
     - 5,976 of 15,960
   * - new registers
     - the background select, an odd-bit expected value in each wrapper
     - the controller's select, an odd-bit expected value in each SSIT wrapper
   * - cells in the change list, added and removed
     - 336, 296
     - 784, 904
   * - nets whose wires were removed
     - 643
     - 1,447
   * - repair rounds on extracted wires
     - 1
     - 2
   * - router markers after the ECO, after finishing
     - 0, 0
     - 0, 0

The synthesis of the patched RTL is no small step from 1.0's: little more than a third
of its gates match the 1.0 netlist, because the synthesizer restructures far beyond the
changed logic. Copying every differing endpoint's cone would have rebuilt 1,343
endpoints of the slice. That is why each level script names the endpoints that the RTL
change touches, and why the equivalence check carries the proof for the rest.

The ``frozen`` figures of the release run's sign-off (``release-1.1``), with the 1.0
finished layout as the start:

.. list-table::
   :header-rows: 1

   * - figure
     - ``mdu_slice``
     - ``mdu_top``
     - target
   * - ``cells_added``
     - 558
     - 1,058
     - 800, 2,000
   * - ``cells_removed``
     - 296
     - 904
     - \-
   * - ``cells_resized``
     - 45
     - 70
     - \-
   * - ``cells_moved``
     - 0
     - 0
     - 150, 300
   * - ``nets_rerouted``
     - 1,447
     - 2,978
     - 1,500, 4,000

``cells_added`` counts the repair buffers and the fill cells that the finishing stage
places again, beside the change list. The removed cells are listed under
``except`` in ``signoff/mdu_slice_eco.frozen.toml`` and ``signoff/mdu_top_eco.frozen.toml``,
which ``make frozen-tables`` writes from the ECO's summary and the two layouts; no 1.0
cell moved. The outline, pins, pin order and every other cell's place are held.

What failed on the way
----------------------

- The first match of the 1.0 netlist against its own synthesis found 25% of the gates.
  Repair had inserted buffers between inverters, cloned gates and swapped AND-OR cells
  for others; the match now looks through all three, and finds 84% of the gates of 1.0's
  own synthesis.
- Against the patched RTL's synthesis, 1,343 endpoints of the slice differed. The level
  scripts therefore name the endpoints, as above.
- The first trial on the slice left 75 router violations on M4 at the forward buffer's
  pin face: the finished database no longer has the obstructions that keep M5 off the
  macros' pins. The ECO now adds them while it routes, and the finishing stage removes
  them as in 1.0.
- The first routed trial missed setup by 271 ps at SS: every new load hung on the net at
  the root of a buffer tree (the slice's ``bist_run_q`` drove the write-data gates
  directly, through 613 ps), and the new 64-load terms were unbuffered. The ECO now takes
  the carrier net nearest to the new logic, and repairs on extracted wires. The slice
  then met timing before any repair (+60.4 ps, and hold +4.3 ps at FF, which the first
  round raised to +11.0 ps). The top's first extraction still missed setup by 175 ps at
  SS, on its unbuffered new logic, and the first repair round closed it.
- On the top, the spine's write register came out of synthesis with another suffix, and
  the match failed to pair it. Registers now also match on their names without the
  suffix.
- The slice's first whole sign-off run failed ``electrical``: the new select's logic hung
  on the ``rst_n`` port's own net, past its port buffer. A port's net now serves only where
  no cell drives a copy of it.
- The top's first whole sign-off run could not read its parasitics for ``power`` and
  ``ir``: the new SSIT flops had been created with their brackets unescaped, unlike every
  other name in the database. New registers now take the database's form of the name.
- That run also failed ``levels``, which found no report of the slice's own run (the
  configuration now names it), and ``faults``, whose BIST fault could not cut a read bit
  that the new compare reads through an XOR; the fault now holds a wrapper's fail flop low.
- After the first fix the top's reference was synthesized again against the slice's new
  views; its setup slack at SS fell from +49.2 ps to +14.0 ps in the flow's own timing
  (+34.7 ps at sign-off). The path is the SSIT wrappers' new compare, from the expected
  value to the fail flop, nine gates deep, with 71 ps of clock skew against it in the flow's
  report. It meets the target.

Before and after
----------------

Release 1.0's figures are those of its release run (``release-1.0``), release 1.1's those
of its release run (``release-1.1``).

.. list-table::
   :header-rows: 1

   * - figure
     - slice 1.0
     - slice 1.1
     - top 1.0
     - top 1.1
   * - cells of the final netlist
     - 12,831
     - 12,894
     - 20,706
     - 20,852
   * - placed cells, with clock tree, repair and taps
     - 16,334
     - 16,596
     - 29,110
     - 29,264
   * - cell area (um2)
     - 2,279.7
     - 2,304.0
     - 4,361.1
     - 4,383.1
   * - setup slack, SS (ps)
     - +61.8
     - +61.3
     - +64.4
     - +34.7
   * - hold slack, FF (ps)
     - +9.9
     - +10.8
     - +10.5
     - +12.1
   * - scan chain lengths (flops)
     - 151 to 152
     - 151 to 153
     - 897 to 902
     - 897 to 905
   * - static IR drop, VDD (estimate)
     - 0.55%
     - 0.55%
     - 1.54%
     - 1.54%
   * - power on the workload at TT (estimate)
     - 16.43 mW
     - 16.51 mW
     - 93.15 mW
     - 93.55 mW
   * - wire length (um)
     - 103,915
     - 111,262
     - 313,080
     - 322,305

Power and IR drop are estimates: the SRAMs are abstract models. Chain lengths are from
``make scan-report`` on the 1.0 and 1.1 layouts. The slice's wire grew by 7%: the router
rerouted 1,447 nets around the 643 touched ones, and some took longer ways.

BIST on the final netlists
--------------------------

``make check-bist`` runs memory BIST through the TAP and AHB-Lite on the final netlist of
the top with all four slices as their final netlist, with the memory models and planted
faults. Three runs, on the working build (whose layouts the release run rebuilt bit for
bit):

.. list-table::
   :header-rows: 1

   * - netlists and expectations
     - result
   * - 1.0 netlists, 1.0 expectations (``make check-bist``)
     - PASS, 8 runs, 4 planted faults, every run 2,586 cycles
   * - 1.1 netlists, 1.1 expectations (``make check-bist-1.1``)
     - PASS, 32 runs, 28 planted faults (a neighbouring-bit coupling in every macro on both
       routes, in opposite directions), every run 5,147 cycles
   * - 1.0 netlists, 1.1 expectations and the patched models
     - FAIL, as it must: every neighbouring-bit coupling went unseen (for example
       ``word_coupling:9:91:50:0:91:49:0: status 00000002, expected 02000006``) and every run
       took 2,586 cycles of 5,147 expected

The check's fault entry in the top's configuration holds the store-address bank's fail
flop low in the slice's final netlist; the release run's ``faults`` check saw the check
fail on it.

The fallback of a rebuild with the 1.0 floorplan scripts was not needed: the router
finished the touched nets clean on both levels and timing closed.

Release 1.4: the first AHB-Lite transfer after hresetn, on the metal layers of the 1.3 top
==========================================================================================

In releases 1.0 to 1.3 the AHB-Lite address-phase registers (``read_phase``,
``write_phase``, ``phase_reg``, ``error_first``, ``error_second`` in ``mdu_ahb_regs``) had
a synchronous reset on the synchronized AHB-Lite reset. That reset still acts at the second
``hclk`` edge after ``hresetn`` rises, which is where a manager's first address phase can
be sampled, so the transfer ended OKAY without effect. Release 1.4 takes the reset off
those five registers (``eco/rtl14.patch``, after the patches of 1.1 and 1.3). The manager
drives IDLE with HREADY high in reset, so they hold no transfer from the first edge in
reset on.

The fault did not show in the RTL bench because one of the two simulators evaluated the
reset synchronizer's two kit flops as one stage, so the block left reset an edge early
there, and no reset case counted edges from the reset port (DR-38). Both are answered in
the same release: behavioural models of the kit's sequential cells for that simulator,
checked by ``make check-cell-models``, and reset cases counted from each port
(``eco/bench14.patch``).

The change
----------

The cones were read off the 1.3 netlist (``build/rev13/mdu_top/final.v``). Each of the
five registers with an enable has an AO32 whose capture term is ``_17483_`` (``ahb_ready_in
& rst_n``) and whose hold term is ``_17484_`` (``~ahb_ready_in & rst_n``, a NOR2 of
``net6278`` and ``net3592``). ``error_first`` has an AND4 on ``_17483_``, and
``error_second`` an AND2 of ``error_first`` and ``rst_n``. ``_17483_`` also feeds two
gates of the write data phase, which must keep their reset, while ``_17484_`` feeds only
the five AO32s. So the list (``metal/rev14_mdu_top.tcl``) moves pins of design cells only:

.. list-table::
   :header-rows: 1

   * - pins
     - from
     - to
     - effect
   * - ``A1`` of ``_35826_``, ``_37575_``, ``_33333_``, ``_33334_``, ``_33335_``;
       ``A`` of ``_37641_``
     - ``_17483_``
     - ``net6278`` (``ahb_ready_in`` after its port buffer)
     - capture without reset
   * - ``B`` of ``_33332_``
     - ``net3592`` (``~rst_n``)
     - ``net6278``
     - the NOR2 gives ``~ahb_ready_in``: hold without reset
   * - ``B`` of ``_37644_``
     - ``_08702_`` (``rst_n``)
     - ``_21828_``
     - the AND2 gives ``error_first``

Two earlier lists were not made. The first took the hold term's reset input to the tie-low
of cluster c12. The stage stopped before the change: its prediction keeps the start's
parasitics of a tie net and has no wire to a new design load on it, so one load had no
parasitics. The second hung the five hold terms on a spare inverter of c12 and left the
NOR2 without loads; the stage stopped the same way on that unloaded net. Neither needed a
spare, so the third list uses none: the NOR2 and the AND2 take one signal on both inputs.

Prediction and extraction
-------------------------

``make rev14`` (``build/rev14/mdu_top/metal_pins.tsv``), in ps, at SS for setup and FF for
hold with the flow constraints of 1.3. The five AO32 pins lie within 0.3 ps of each other
and are shown as one row.

.. list-table::
   :header-rows: 1

   * - pin
     - delay predicted / extracted
     - setup predicted / extracted
     - hold predicted / extracted
   * - ``_35826_/A1`` and the four other AO32s
     - -42.7 / -44.0
     - 994.4 / 995.8
     - 41.2 / 40.2
   * - ``_37641_/A``
     - -54.9 / -52.1
     - 956.4 / 953.5
     - 43.5 / 46.3
   * - ``_33332_/B``
     - 823.4 / 817.9
     - 942.8 / 951.6
     - 43.0 / 39.5
   * - ``_37644_/B``
     - -343.5 / -343.2
     - 2209.0 / 2208.7
     - 67.6 / 66.9

The capture pins lose the AND2, so their hold at the registers falls from about 61 ps to
40 ps, above the stage's margin of 17.8 ps for the 31.3 um hop. The worst setup and hold of
the whole top in the flow constraints are as before the change (SS setup +14.4 ps, FF hold
+10.2 ps). The log's summary::

   metal: 8 pins moved, 0 new nets, 5 nets to route again
   metal after SS: setup wns 14.4 tns 0.0, hold wns 33.6 tns 0.0 (ps)
   metal after FF: setup wns 309.5 tns 0.0, hold wns 10.2 tns 0.0 (ps)
   metal: 420547 cells, none added, removed or moved

Spares
------

None is used, so the spares left per cluster and the reach after the change are those of
1.3 (``runs/metal-02-rev13.rst``).

Bench
-----

The reset cases of ``eco/bench14.patch``, counted from each reset port (edge 1 is the first
rising edge of the domain's clock after the port rises):

.. list-table::
   :header-rows: 1

   * - run
     - 1.4 RTL, two stages
     - 1.4 RTL, synchronizer as one stage
     - 1.3 RTL, two stages
   * - ``test=resets``
     - pass
     - fail (readies high at edge 3, the TAP leaves Test-Logic-Reset after one edge)
     - fail (``ctrl`` reads 0x00000001 after a write of 0, ``id`` reads 0 with OKAY)
   * - all twelve
     - pass (``make sim-1.4``: both simulators)
     - every run fails at power-up
     - only ``resets`` fails

Two checks cannot fail on either of those inputs: the TAP sequence that tells a three-edge
hold and the exact sixth-edge check. Each was seen to fail on a throwaway RTL copy with one
or two more synchronizer stages, not kept. In the two-stage runs ``disp_ready`` and
``trn_ready`` are first high at edge 4 and the cluster readies at edge 5, and with
``train_dis`` set the event at edge 4 is applied and those at edges 5 and 6 are dropped, as
the interface states. The twelve runs take 77 s in the sign-off command's simulator,
against the 40 s that the bench aims at, with or without the new cases; the two BIST runs
take most of it.

Not covered: no store is offered through a core reset, the edge 1 to 3 check covers
``disp_ready`` and ``trn_ready`` only, and the block never inserts a wait state, so the
bench's wait-state path is not exercised.

Sign-off
--------

Whole runs on the build of commit 49c9346, one after the other as far as memory allowed
(the slice's and the start of the top's overlapped):

* ``mdu_slice_spares``: SIGNOFF PASS, 30 passed (34 min), for the top's ``levels`` check.
* ``mdu_top_rev14`` with ``--record``: 30 checks passed, among them ``equiv`` (the changed
  top against the synthesized 1.4 RTL), ``frozen`` 4 of 4 against the 1.3 top, ``goals``
  (0 cells added or moved, 5 nets rerouted), ``crossings`` 19 of 19, ``bench`` 17 of 17,
  ``coverage`` (98.7% of lines, 95.0% of branches) and ``mutants`` (30 of 30, 18 of 20 of
  the control draw, the survivors 101 and 108 of earlier releases). Setup +35.0 ps and
  hold +7.3 ps, as in 1.3. ``faults`` failed 7 of 8: release 1.3's ``reset_lost`` fault
  takes the reset off ``error_first``, which 1.4 does by design, so its patch no longer
  applies after ``eco/rtl14.patch``. The configuration now plants ``rpl_reset_lost``
  instead (the verdict FIFOs' output valid without reset), which the reset check was seen
  to fail on (48 cycles with unknown control outputs), and ``--only faults`` was run again
  on the same build.

::

   FAIL  faults       7 of 8 items passed, 430 s
           fail reset_lost: the command exited with 2 and did not print 'reset - - FAIL'
   figures: ... synth_cells=20902 die_area_um2=43594 ... setup_slack_ns=0.034963 hold_slack_ns=0.007303 ...
   SIGNOFF FAIL mdu_top_rev14 (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, record

Every own check passes on the 1.4 outputs (``make check-NAME-1.4``): scan through 32
chains traced in the netlists, SLVT 0.58%, flat timing worst +9.8 ps (hold, capture, FF),
floorplans, the four-state reset check, BIST (32 runs, 28 planted faults), chains (897 to
905 flops, no polarity change), IR at 1.25 times peak 2.63% VDD, and the spare check,
which is open on the two c10 rows of 1.2 alone and reports 25 spares in use, as after 1.3.

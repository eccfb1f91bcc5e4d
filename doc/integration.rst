Integration notes
=================

The memory-dependence unit (``mdu_top``) is one hard block per core. It contains four
hardened slices (``mdu_slice``) in a row along its north edge, slice 0 to the west, and a
strip of top logic with the four SSIT macros along its south edge. The die is
245.754 x 177.39 um. Its function, floorplan and clocking are described in
"Memory-dependence unit specification", and its ports and registers in "Interface of the
memory-dependence unit". Scan and BIST access are in "Test access" and "Scan chains".

Figures that come from a run name it. The runs are listed in the run table ("Runs"), and
a later clean run will replace their figures.

Release 1.4
-----------

Release 1.4 is a metal-only change of the unit's top, made on the finished release 1.3
layout. The slices are release 1.2's, unchanged. For the chip:

* The AHB-Lite block takes the first transfer after ``hresetn`` rises. A manager may start
  it in the first cycle after it sees ``hresetn`` high, so its address phase is at the
  second rising ``hclk`` edge after the rise, and it is carried out with zero wait
  states. This needs ``hresetn`` released after a rising ``hclk`` edge, as AMBA 3
  AHB-Lite has it. A release near the first edge can leave the block in reset for one more
  edge, and the first transfer is then safe only from the third edge on. On 1.0 to 1.3 dies
  a transfer at the second edge ends OKAY without effect, so their software or manager must
  wait one more cycle.
* The revision fields are those of 1.3 (``id`` 0x4D445502, IDCODE 0x20AC5001), so software
  cannot tell a 1.4 die from a 1.3 die by them.
* The outline, pins, pin order, base layers, port budgets, scan chains and constraints are
  those of 1.3. Only metal and via layers of the unit's top differ: eight pins of design
  cells moved, no cell added, moved or resized, and no spare used, so the spare list and
  the spares left are those of 1.3.
* The hand-off views (``make handoff``) are the changed top's with the slice's release 1.2
  views. ``make handoff-1.3`` still gathers release 1.3's.

Release 1.3
-----------

Release 1.3 is a metal-only change of the unit's top, made on the finished release 1.2
layout from its spare cells. The slices are release 1.2's, unchanged. For the chip:

* The outline, the pins and their order, the base layers and the port budgets are those of
  1.2. Only metal and via layers of the unit's top differ, so a 1.3 die shares every base
  mask with 1.2.
* ``ctrl`` bit 2 is ``train_dis``. Software that writes ``ctrl`` must keep bit 2 at 0
  unless it means to stop training; software written for 1.2 that wrote ones into the
  upper bits of ``ctrl`` now stops training. Its function and reset cycles are given in
  "Interface of the memory-dependence unit" under Training and AHB-Lite registers.
* The revision fields read 2: ``id`` is 0x4D445502 and IDCODE 0x20AC5001. A 1.2 die reads
  0x4D445501 and 0x10AC5001, so either field tells the two apart.
* Three spare flops join the top's scan chains: the ``hclk`` register bit joins chain 15
  with a spare inverter after it, and the two ``clk`` synchronizer stages join chain 11,
  so no chain changes polarity. Both chains are longer than in 1.2 (chain 15 by one flop,
  chain 11 by two), so 1.2 and 1.3 dies need patterns of their own. "Scan chains" gives
  the lengths and polarities of 1.3.
* The 1.3 constraints are those of 1.2 with one more crossing into ``clk``, the spare first
  stage ``spare_c13_ff0``. The hand-off constraints of each mode carry it.
* The hand-off list of 1.3 (``spare_cells.tsv``) marks each of the 25 used spares with the
  part of the change it serves and the net it drives, and counts what is left in each of
  the four clusters used (c01, c12, c13 and c21). 46 of the top's 50 clusters are still
  complete, and the spare check reports a worst reach of 30.2 um from them after the
  change (``runs/metal-02-rev13.rst``).
* The hand-off views (``make handoff``) are the changed top's GDS, LEF, Liberty at SS, TT
  and FF, netlist, SPEF and constraints, with the slice's release 1.2 views. ``make
  handoff-1.2`` still gathers release 1.2's.

Release 1.2
-----------

Release 1.2 places clusters of spare cells in the base layers of both levels, on the
finished release 1.1 layouts, so that a logic fix found after tape-out can be made on the
metal and via layers alone. For the chip:

* The outline, pins, their layers and order, the floorplan, the power grid, the bumps and
  the scan chains are those of 1.1. The sign-off ``frozen`` check holds the outline, pins,
  pin order, the place of every 1.1 cell and the logic, with only the spare cells excepted.
* The function and the port budgets are those of 1.1. The spares add no function: their
  inputs are tied low, their outputs are open and their flops are on no chain.
* The slice holds 15 clusters (334 cells), the unit 50 of its own (1,108 cells) besides
  the slices' 60. The unit's 18 clusters in the north band, the side bands and at the
  strip's west edge, where only port buffers stand, are logic clusters without flops. The
  hand-off list ``spare_cells.tsv`` names every spare cell with its cluster, the cluster's
  class (its clock domains, or ``logic``), kind, master, place, orientation and, for a
  flop or a spare clock gate, its clock net; a flop behind a spare clock gate names the
  gate, and the gate's clock net is its tap. Every flop has its clock skew to the earliest
  and the latest register of its domain about its cluster, at SS and FF: what using it in
  place of a neighbour costs in hold and in setup. Each cell of a logic cluster also names
  the nearest spare flop of ``clk`` and its distance (31 to 125 um). Where the clusters
  stand is shown in the specification ("Spare clusters").
* A spare flop hangs on an ungated leaf, or, where the registers about its cluster are
  mostly gated, behind a spare clock gate of its cluster: 4 gates in the slice and 16 in
  the unit, each with its enable tied high and its test enable tied low by the cluster's
  ties, so it never stops the clock. Every spare flop arrives within 20 ps of its domain's
  mean, and all but two within 10 ps of the mean of the registers about their cluster;
  those two (``spare_c10_ff0`` and ``_ff1`` of the unit, in the south-east corner of the
  strip, where no design clock gate stands within reach to tap) arrive 12.1 ps after it
  at SS, listed (design review, DR-26). A fix that uses one of them is timed with that
  clock, as every use of a spare flop is.

A metal-only change
~~~~~~~~~~~~~~~~~~~

A later fix is made on the finished release 1.2 database of the level that it touches, and
changes metal and via layers alone:

1. Write the change as a list of ``metal_new_net``, ``metal_connect`` and
   ``metal_disconnect`` calls (``metal/metal.tcl``) that reconnects spare cells and
   existing nets; a spare's input leaves its tie net when it is connected. No cell may be
   added, removed, resized or moved.
2. Name the list as the level's ``METAL_CHANGE_<level>`` and run ``make metal-trial``
   (``metal/metal.mk``). The stage checks the list (one driver on every touched net, no
   open input, no cell changed) and predicts, from placement estimates of the touched nets
   over the start's extraction, the delay of each inserted spare and the setup and hold
   slack at its sinks and at the live net's other loads. A spare flop that the list uses
   is a path end of its own: setup at its D at SS, hold at FF, and paths launched from its
   output at its own clock arrival. Nothing is repaired afterwards, so the stage stops,
   with nothing changed, when a predicted slack is under the margin, and writes only
   ``metal_prediction.tsv``. Otherwise it applies the list, routes the touched nets again,
   extracts, and writes ``metal_delays.tsv`` with the extracted figures beside the
   predictions.

   The margin is 10 ps for a spare within 25 um of the live net's driver, where
   predictions came within 3 ps. A longer hop hangs on a long new wire, whose delay the
   estimate overstates, so hold at the far end comes out below the prediction by about
   0.25 ps per um: 7 to 35 ps on hops of 45 to 142 um into spare flops of the top
   (``make metal-long-hops``, ``runs/metal-01-trial.rst``). The margin of a hop over
   25 um is therefore 10 ps plus 0.25 ps per um of the hop. A fix in a port band reaches
   the nearest ``clk`` flop 31 to 125 um away (``spare_cells.tsv``), so it needs 18 to
   41 ps of predicted hold at that flop. On the rebuild with spare clock gates the nearest
   ungated ``clk`` flops stand 100 to 141 um from the north and side bands' port nets, and
   hold there came out 23 to 37 ps below the prediction, within margins of 35 to 45 ps.
   The router's timer gives a flop behind a tied-high spare gate no rising clock, so the
   stage opens that gate's enable in memory while it times a change that uses such a
   flop, and ties it again before the change is made (``make metal-gated``: a flop behind
   a spare gate of the south-east corner, hold at its D 3.7 ps under the prediction).
3. Sign off with the level's metal configuration (``signoff/mdu_slice_metal.toml``,
   ``signoff/mdu_top_metal.toml``): its ``[frozen]`` table keeps ``base_layers`` (every
   cell, fill included, in its place), ``pins``, ``pin_order`` and ``outline`` of the 1.2
   layout, its goals allow no added or moved cell, and ``equiv`` proves the result against
   the reference netlist of the intended logic. ``make signoff-metal-trial`` runs both.
4. A change in the slice needs the slice's views rebuilt from the changed layout before
   the top is signed off on them.

The trial of this stage (a function-preserving change in three clusters of each level, and
at the top a spare flop sampling a north-band net with its output open) is recorded in
``runs/metal-01-trial.rst``; it is a test of the base and is not released.

Release 1.1
-----------

Release 1.1 adds the checkerboard pass to memory BIST as a functional ECO on the routed
release 1.0 layouts. For the chip it changes little:

* The outline, the pins, their layers and order, and the bumps are those of 1.0; the
  sign-off ``frozen`` check holds them, with the place of every 1.0 cell that the ECO kept.
* The functional behaviour and the port budgets are those of 1.0. Only a BIST run is
  longer: 5,147 ``clk`` cycles of BIST mode in place of 2,586, so a test program waits
  6.1 us after the ``bist_ctrl`` write and 6.4 us after the TAP's Update-DR before the
  first status read ("Test access", "Release 1.1").
* The scan chains keep their ports and clocks. Six of the unit's sixteen chains hold one
  to four more flops, three of them through one more flop in each slice; the unit's
  chains are 897 to 905 flops long ("Scan chains", which is written from the release 1.1
  netlists).
* The hand-off views are rebuilt from the ECO layouts, and now include the unit's
  Liberty at SS, TT and FF. The slice's setup slack at SS is +61.3 ps and hold at FF
  +10.8 ps; the unit's +34.7 ps and +12.1 ps (``release-1.1``).
* Power and static IR drop moved by less than 1% (estimates).

Release 1.0's views are built by ``make handoff-1.0`` from the same tree.

Pins
----

Every signal pin sits on an edge of the die. The counts are those of the unit's abstract.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 68

   * - edge
     - pins
     - layers
     - ports
   * - north
     - 1,076
     - M3, M5
     - ``exe<k>_*`` and ``fwd<k>_*``, over slice *k*
   * - west
     - 289
     - M4, M6
     - ``fill_in_*``, in a band 91.5 to 113.5 um above the south edge
   * - east
     - 289
     - M4, M6
     - ``fill_out_*``, in the same band and order as ``fill_in_*``
   * - south
     - 693
     - M3, M5
     - everything else: ``disp``, ``steer``, ``rpl<k>``, ``cmt``, ``flush``, ``trn``,
       ``ahb``, the TAP, scan, ``test_mode``, clocks and resets

The unit routes signals on M1 to M7 (the slices on M1 to M6). M8 and M9 over the whole
unit carry only power, and chip signals must not be routed over it.

Clocks
------

The chip provides ``clk`` (1.176 ns), ``hclk`` (2.5 ns) and ``tck`` (20 ns). They may be
mutually asynchronous, and every crossing inside the unit goes through a synchronizer.
``tck`` may be stopped in the system. For scan shift all three are driven at 10 ns from
one tester source, as given in "Test access".

The port budgets count from the mean arrival of each clock at the unit's registers, which
lags the clock port by the insertion delays below. They are the mean arrivals that the
sign-off clock check of the release run gives in functional mode (``release-1.0``), where
the top's worst clock slew was 22.7 ps at TT.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - SS (ns)
     - TT (ns)
     - FF (ns)
   * - ``clk``
     - 0.379
     - 0.269
     - 0.207
   * - ``hclk``
     - 0.146
     - 0.101
     - 0.076
   * - ``tck``
     - 0.204
     - 0.147
     - 0.114

Inside the unit each slice is one clock sink whose latency is its own clock tree. The
slice's Liberty models give it as the clock-tree path of the ``clk`` pin. At an input
transition of 20 to 40 ps, which covers the top's clock slew, the models give these
rising-edge figures.

.. list-table::
   :header-rows: 1
   :widths: 25 37 38

   * - corner
     - earliest (ps)
     - latest (ps)
   * - SS
     - 192 to 197
     - 230 to 236
   * - TT
     - 136 to 140
     - 164 to 169
   * - FF
     - 104 to 106
     - 127 to 130

The top's clock tree reaches each slice's ``clk`` pin early by that latency, so that the
slice's registers see the core clock at the top's own mean arrival. A chip that times the
unit flat from both netlists sees the same arrivals, because the slice's tree is in the
slice's netlist.

Resets
------

``rst_n``, ``hresetn`` and ``trst_n`` are active low and may assert at any time.
``rst_n`` and ``trst_n`` may also release at any time, and ``hresetn`` releases after a
rising ``hclk`` edge, as AMBA 3 AHB-Lite has it. Each asserts asynchronously and is released through its own two-stage synchronizer
on its own clock, and each domain needs its reset before use. ``trst_n`` must be asserted
at power-up even where the TAP is never used. The TAP's BIST start request comes from
``tck`` flops, which hold any value until ``tck`` runs, and only the TAP reset masks it.
After ``trst_n`` rises the TAP stays in reset until ``tck`` has run two edges, so a TAP
whose clock is stopped can never start a run.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - reset alone
     - what it resets
     - what keeps running
   * - ``rst_n``
     - every core-clock table, the credits, the counters and the BIST controller (a run
       stops and its status is cleared). The ``clk`` readies are low until the core
       reset ends, at the latest at the sixth ``clk`` edge after ``rst_n`` rises.
     - the AHB-Lite side, which answers from its last copy, and a BIST start that was
       crossing, which is carried out after the reset
   * - ``hresetn``
     - the AHB-Lite registers, with ``pred_en`` back at 1. A BIST start written just
       before is carried out whole or not at all.
     - the core and a BIST run in progress
   * - ``trst_n``
     - the TAP to Test-Logic-Reset with IDCODE, without ``tck`` edges, and its BIST
       start request
     - the core and a BIST run in progress

The full rules are under "Clocks and resets" in the interface. With ``test_mode`` high
the synchronizers are bypassed and each reset port drives its domain directly, which only
the tester uses.

Port budgets
------------

The figures are the input and output delays of the constraints, counted from the mean
clock arrival above. For an input it is the latest arrival after the clock edge. For an
output it is the time that the receiving logic needs before its own register. The
minimum delays are 0 on every port. Every input is modelled as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 15 15

   * - ports
     - clock
     - source or sink
     - in (ns)
     - out (ns)
   * - ``disp_*``
     - ``clk``
     - rename
     - 0.640
     - 0.588
   * - ``steer_*``
     - ``clk``
     - dispatch
     - 0.588
     - 0.588
   * - ``exe<k>_*``, ``fwd<k>_*``
     - ``clk``
     - cluster *k*
     - 0.470
     - 0.470
   * - ``rpl<k>_*``
     - ``clk``
     - retire
     - 0.530
     - 0.530
   * - ``cmt_*``, ``flush_*``
     - ``clk``
     - retire
     - 0.588
     -
   * - ``trn_*``
     - ``clk``
     - core
     - 0.588
     - 0.588
   * - ``fill_in_*``, ``fill_out_*``
     - ``clk``
     - data cache to front end
     - 0.530
     - 0.530
   * - ``ahb_*``
     - ``hclk``
     - fabric
     - 1.25
     - 1.25
   * - ``tms``, ``tdi``
     - ``tck``
     - test controller
     - 10.0
     -
   * - ``tdo``
     - ``tck``, launched on the falling edge
     - test controller
     -
     - 5.0
   * - ``scan_en``, ``scan_in``, ``scan_out`` in shift
     - ``clk`` at 10 ns
     - tester
     - 4.0
     - 4.0
   * - ``scan_en``, ``rst_n`` where held static
     - ``clk``
     - tester or chip
     - 0.1
     -

``scan_en`` is held static outside shift, and ``rst_n`` is timed as a core-clock input
in shift and capture only. In the functional modes the three resets and the scan ports
are asynchronous, bounded by one core period to the registers they reach.

The fill bus passes through the unit in four cycles, one stage per slice, and has no
ready. ``flush_*`` and ``cmt_*`` have no ready either and act in every cycle.

The project's mode constraint files take the mean clock arrival from ``sdc.tcl`` of the
sign-off command's installation, which they source. The hand-off copies are written out
on the finished layout instead, so each budget there names the register clock pin that
carries its clock's mean arrival, and they need no procedure of the sign-off command.

What the chip provides
----------------------

* ``clk``, ``hclk`` and ``tck`` at their periods, and one tester source for all three and
  ``scan_en`` in shift.
* ``rst_n``, ``hresetn`` and ``trst_n`` asserted at power-up, ``trst_n`` whether or not
  ``tck`` ever runs in the system.
* ``test_mode`` = 0 and ``scan_en`` = 0 in the system, tied or driven by the chip's test
  controller, and ``scan_in`` and ``scan_out`` of all 16 chains taken to the tester.
* ``tms``, ``tdi``, ``tdo`` and ``trst_n`` from the chip's test controller, or ``tck``
  stopped with ``trst_n`` asserted at power-up.
* For a BIST run in the system, dispatch stopped and the unit drained first, because a
  start is accepted only when the unit is idle. The run leaves the unit as after a core
  reset, with all trained predictions lost. Its length is given in "Test access".
* A bump array over the unit as in `Bumps`_, because the IR results were computed with it.
* Real SRAMs of the same outline and pins in place of ``fakeram_256x64`` and
  ``fakeregfile_128x64``.

Bumps
-----

The unit has one supply pair, VDD and VSS. The slices carry straps up to M6, the top adds
M7 straps, and an M8 and M9 mesh at a 6.25 um pitch covers the unit. The mesh is fed from
20 bumps at a 50 um pitch with 16 um pads, five columns by four rows centred on the die,
each connected over its pad's footprint. Positions are pad centres in um from the die's
south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - y
     - x = 22.877
     - 72.877
     - 122.877
     - 172.877
     - 222.877
   * - 163.695
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 113.695
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 63.695
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 13.695
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The feed points under each pad, as the IR check used them, are generated from the top's
DEF into ``signoff/mdu_top.bumps.toml``.

Power and IR drop
-----------------

Every figure in this table is an estimate. The SRAMs are abstract models and count a
fixed 1.5 mW per ``fakeregfile_128x64`` and 2.5 mW per ``fakeram_256x64``, 22 mW for the
unit. Power is taken on the bench's workload over one full-rate load phase at TT. IR drop
is static and given as a share of the supply. The budgets and their split between the
levels are in the specification.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - figure
     - estimate
     - run
   * - power of the unit, slices included
     - 93.15 mW
     - ``release-1.0``
   * - power of one slice
     - 16.43 mW
     - ``release-1.0``
   * - IR drop of the top at the workload's power, VDD / VSS
     - 1.54% / 1.32%
     - ``release-1.0``
   * - IR drop of the slice at the workload's power, VDD / VSS
     - 0.55% / 0.51%
     - ``release-1.0``
   * - IR drop at 1.25 times peak power, both levels added, VDD
     - 2.61%
     - ``make check-ir-peak`` in ``release-1.0``

The workload's power is the peak at both levels, above scan shift.

Hand-off views
--------------

``make handoff`` builds the views below into ``build/handoff`` from a clean checkout.
They are built, not committed. The README names the commit and the sign-off runs that
they come from.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - use
   * - ``gds/mdu_top.gds``
     - layout of the unit with the four slices placed and their GDS merged in, for chip
       assembly, DRC and LVS
   * - ``gds/mdu_slice.gds``
     - layout of the slice alone
   * - ``lef/mdu_top.lef``
     - abstract of the unit for the chip floorplan and router (``build/mdu_top/mdu_top.lef``)
   * - ``lef/mdu_slice.lef``
     - abstract of the slice, with which the top was placed and routed
   * - ``lib/mdu_top_SS.lib``, ``_TT``, ``_FF``
     - timing models of the unit with its slices, for timing the core with the unit as a
       block. They keep the arcs that the unit's constraints leave untimed, such as those
       from ``test_mode`` and the resets to the readies and ``tdo``.
   * - ``lib/mdu_slice_SS.lib``, ``_TT``, ``_FF``
     - timing models of the slice, for timing the top's netlist with the slices as blocks
   * - ``netlist/mdu_top.v``, ``netlist/mdu_slice.v``
     - final netlists with scan, for flat timing, gate-level simulation, LVS and pattern
       generation
   * - ``spef/mdu_top_SS.spef``, ``_TT``, ``_FF``, and the same for ``mdu_slice``
     - extracted parasitics of each level. The kit has one set of extraction rules, so
       the three corners hold the same parasitics.
   * - ``sdc/mdu_top/``, ``sdc/mdu_slice/``
     - one constraint file per mode (``func``, ``shift``, ``capture``, ``mbist``) for each
       level, written on the finished layout with propagated clocks (``flow/export_sdc.tcl``)

Known limitations
-----------------

* The release 1.1 bench leaves three mutants of the slice's whole draw and two of the
  top's control draw alive, each argued in the bench records.
* The BIST fault runs plant two of the four 1.0 fault classes in each macro, each class in
  six macros, beside a neighbouring-bit coupling in every macro. Couplings between bits
  two apart and write-time couplings inside one word are outside what March C- with the
  solid and checkerboard backgrounds finds.
* The sign-off command's gate-level runs of the top simulate the slices as RTL, and the
  slice's runs put its netlist in the RTL top. The scan shift and BIST own checks run the
  final netlists of the top and all four slices together.
* Power and IR figures rest on the abstract SRAM models and are estimates.
* The macros have a typical timing view only, which is derated by 10%, and the kit has no
  layout or antenna data for them.


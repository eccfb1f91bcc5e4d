First sign-off of the top
=========================

We ran the layout part of sign-off first, on the second routed run of ``top-04-route``::

   signoff run signoff/mdu_top.toml --only placement,routing,macros,electrical,slack,clocks,
     sdc,constrained,exceptions,crossings --out build/signoff/mdu_top.partial

Placement, routing and macros passed. Three checks failed, and our own timing of the
sign-off modes showed a fourth fault. The ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` items had not reported after 35 minutes, and we stopped the run to start
the whole one on the corrected layout, which repeats them.

Findings of the partial run
---------------------------

``crossings``::

   fail unlisted/func: 5 crossings with no [[crossing]] entry: u_lockup_0 (hclk) to
   u_slice0.scan_in[0] (clk), u_lockup_11 (hclk) to u_slice0.scan_in[11] (clk), ...

Where a top scan segment ends on an AHB-Lite or TAP register, its lockup latch feeds slice
0's scan input. Inside the top the case analysis on SE removes the scan paths from the
search, but the slice's timing model cannot show that its SE pins are low. The hop
carries scan data only, so it is listed with scheme ``other`` and its reason. The same
check found nothing under the pending row for the TAP reset, and the row was removed.

``electrical``::

   fail port_buffers: 4 ports meet logic with no buffer or pad between: hresetn, rpl0_ready,
   rpl2_ready, rst_n

The repairs after the clock tree and global route had taken out these ports' buffers.
The top now sets ``keep_port_buffers``, and detailed placement marks the buffer on each
port as kept from then on (2,181 buffers, some of them placed by the timing-driven global
placement).

``slack``::

   fail hold/shift/FF: -0.000616 ns (at least 0), scan_in[3] to
   u_steer.u_lfst.g_entry[67].sid[4]$_SDFF_PP0_/SI

The flow had read 8.7 ps of hold there. A hold margin of 20 ps for every endpoint took
2,472 hold buffers and left setup at -14.5 ps after the clock tree, so we kept 10 ps and
have the flow pad the scan inputs alone by 20 ps more.

Our own timing of ``shift`` and ``capture`` found four unconstrained endpoints, the spine
registers that carry the core reset to the slices, which only ``rst_n`` reaches while
``test_mode`` is high. In those two modes ``rst_n`` now gets an arrival at the core clock's
mean, and the reset bound still sets its requirement.

One more stop came from the new constraints: with ``test_mode`` bounded to every endpoint
in the flow, its path through the reset logic to ``exe3_ld_ready`` missed by 20.9 ps once
the port buffers were kept. The sign-off modes hold ``test_mode`` or leave such paths
untimed, so the flow's bound now leaves out the output ports.

Third routed run
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - second routed run
     - third routed run
   * - setup WNS SS, flow (ps)
     - +45.9
     - +32.5
   * - hold WNS SS / FF, flow (ps)
     - +13.4 / +8.7
     - +36.6 / +10.2
   * - shift hold WNS SS / FF, own timing (ps)
     - +4.3 / +2.5
     - +36.7 / +9.6
   * - hold buffers
     - 1,144
     - 2,700
   * - ports without a buffer
     - 4
     - 0
   * - global route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - area with slices and SSITs (um2)
     - 29,499
     - 29,514

The third run's die is 245.8 x 177.4 um. Its placement-stage mode timing (``make
timing``, ideal clocks) shows one miss of 14.3 ps in ``func``, ``capture`` and ``mbist``,
``scan_en`` into slice 3: with ideal clocks the slice's pin is taken 162 ps early by its
insertion delay, which the built tree gives back. On the routed layout the same path
meets.

Whole sign-off run
------------------

The whole run (``signoff run signoff/mdu_top.toml --out build/signoff/mdu_top``) started on
the third routed run, with the bump sources written from its DEF (12 bumps, 54 feed points
on M9).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, design, placement, lvs, routing, power, grid
     - pass (power 26.75 mW at TT on the workload, an estimate on the SRAM and slice views)
   * - slack, electrical, corners, parasitics, macros
     - pass: setup +34.9 ps at SS (``fwd1_ready`` into slice 1), hold +8.3 ps at FF
       (``flush_tag[2]`` into a spine register), in all four modes
   * - crossings
     - 17 of 18: ``u_ctrl.u_ahb_snapshot.u_toggle_sync.sync_stage1`` feeds lockup latch
       ``u_lockup_1_2`` as well as its second stage
   * - equiv, rtl
     - 16 macro inputs differ, ``u_slice0/scan_in[0]`` to ``[15]``; rtl also leaves 7 next
       states undecided
   * - ir
     - VDD 3.80% (26.6 mV at SSIT 3), VSS 2.88% (20.2 mV at SSIT 0), limit 1.8%
   * - bench
     - 8 of 12 runs pass; resets, bist_tap, bist_ahb and same_cycle fail
   * - coverage
     - cannot run, test=resets of the testbench fails

Causes and what follows:

- The first stage of the AHB-Lite snapshot's toggle synchronizer was the only AHB-Lite
  flop in its scan segment, so the lockup latch at the change of clock domain took its
  data from it. The stitching now trades such a stage with a flop of its clock from
  another segment. A trial layout with it routes with no violation, setup +32.4 ps and
  hold +24.9 / +7.4 ps at SS / FF, and no first stage before a lockup latch.
- Slice 0's scan inputs come from the ``scan_in`` ports in the synthesized netlist and
  from the top's lockup latches after stitching. ``[[inserted]]`` now holds them at 0 in
  the comparisons, as it holds ``scan_en``.
- The drop map runs from about 4 mV at the lowest bump row (y = 38.7 um) to 18 to 27 mV
  along the south edge. The bump array is centred on the die with 4 columns and 3 rows,
  which leaves the strip, where most of the current is drawn, below the lowest row. Five
  columns and four rows of 16 um pads fit on the die, and the strip's own grid can be
  denser. Neither was tried in this run.

None of these was rerun through sign-off. At the time of writing, clocks, sdc,
constrained, exceptions, drc, antenna, gatesim, mutants and levels had not reported.

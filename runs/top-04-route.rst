Routed top and the shift-mode hold of the scan inputs
=====================================================

With the SSIT pairs under slices 0 and 3 (``top-03-ssit-pairs``) and the scan nets joined
before stitching, ``make picture LEVEL=mdu_top`` ran from synthesis to the GDS and its
picture without a stop. We then timed the finished layout ourselves in every mode, at SS
and FF, with the flow's extracted parasitics and the sign-off modes' constraints, before
the sign-off run.

First routed run
----------------

The die is 245.8 x 177.9 um, the strip 63.9 um high, the channels 5.67 um wide. Global
routing left no overflow and detailed routing went from 3,157 violations after the first
pass to none in the sixth::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   final SS: setup wns 41.1 tns 0.0, hold wns 33.0 tns 0.0 (ps)
   final FF: setup wns 300.7 tns 0.0, hold wns 8.0 tns 0.0 (ps)

``func``, ``capture`` and ``mbist`` met setup and hold at both corners. ``shift`` missed hold
on nine endpoints, by 35 ps at SS and 27 ps at FF::

   scan_in[0] -> u_lookup.d1_pc[20]$_DFF_P_/SI          -35.4 ps (SS)
   scan_en    -> u_ctrl.u_tap_snapshot.hold[16]$_DFFE_PP_/SE   -20.2 ps (SS)

Seven were the chains' first SI pins and two were SE pins of core-clock registers. The
flow bounded ``scan_in`` and ``scan_en`` like asynchronous inputs and left out their hold,
so it never padded them, while shift mode checks them against the core clock's mean
arrival, 59 ps ahead of these registers' clocks. The same run also showed the hold
checks of ``scan_en`` taken from the AHB-Lite and TAP clocks' references into core-clock
registers, -100 ps, which compare arrivals against the wrong tree.

Fix
---

- The flow now checks the hold of ``scan_in`` and ``scan_en`` into core-clock registers,
  and leaves it out only toward ``hclk`` and ``tck``, so the hold repair pads them.
- In shift mode the hold of ``scan_en`` is checked from each clock's reference into that
  clock's registers only.

Second routed run
-----------------

The repair after global routing padded 638 endpoints with 1,135 hold buffers. Global
routing still closed (5 edges at the adjusted capacity plus one, all with free tracks)
and detailed routing again reached no violation in the sixth pass.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup WNS SS, flow (ps)
     - +41.1
     - +45.9
   * - hold WNS SS / FF, flow (ps)
     - +33.0 / +8.0
     - +13.4 / +8.7
   * - shift hold WNS SS / FF, own timing (ps)
     - -35.4 / -27.4
     - +4.3 / +2.5
   * - shift hold failing endpoints
     - 9
     - 0
   * - global route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - cells of the top's own, with buffers
     - 29,627
     - 28,802
   * - area with slices and SSITs (um2)
     - 29,436
     - 29,499

Synthesis of the second run gave 20,712 cells where the first gave 22,215, because the
flow's constraints for the scan inputs changed. The finished top has 7,573 buffers,
4,692 scan flops and 22 lockup latches, and 6,515 taps.

Clock tree
----------

The slices' Liberty gives their clock pin an insertion delay of 205 to 263 ps at SS
(``max_clock_tree_path``), and the tree builder reaches their pins early by about that
much. At SS the slices' registers lie at 316 ps and the latest of the top's registers at
397 ps (81 ps of skew with the slices counted), at FF between 172 and 218 ps. The four
SSITs hang on register branches within 11 ps of the registers' mean arrival.

Not checked here
----------------

Our own timing used the flow's parasitics, not sign-off's extraction, and ``check_setup``
still finds four unconstrained endpoints in ``shift`` and ``capture``: the spine registers
that carry the core reset to the slices, which only ``rst_n`` reaches while ``test_mode``
is high. The sign-off records have the rest.

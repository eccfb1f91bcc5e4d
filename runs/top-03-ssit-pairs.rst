SSIT pairs and the last global-route overflow
=============================================

With the regions gone (``top-02-outline``), two make runs of the whole flow took the top
through placement and the clock tree. Both still overflowed in global routing, and each
stopped on a fault of its own before detailed routing.

Strip utilization and the inner SSITs
-------------------------------------

The pairs first stood under the channels between slices 0 and 1 and between slices 2
and 3, as the old macro script had them. In every route the overflow that remained sat
in one column against the inner SSIT of a pair (x = 156 um in the trial at 50%, 87 um in
both make runs), over the height of the strip above and beside the macro::

   [INFO GRT-9011] Tightest area (86.6, 34.2) (88.9, 36.5) um: 114% of what detailed
   routing can fill; 0.6% of the die is above 100%.

A macro closes M1 to M4 over 42 um of a strip about 60 um high, so every wire between
the middle of the strip and the outer slices' spine logic, the AHB-Lite corner and the
lookup logic of that pair had to pass above the inner SSIT or over it on M6.

We tried three changes, one after the other:

- 45% strip utilization in place of 50% (strip 63.9 um high in place of 57.5 um), for
  more height above the macros. Alone it did not help: the first make run came out
  worse than the trial at 50%, with a different synthesis on the slice's new timing
  views in between.
- A global placement density of 0.50 in place of 0.55, since the middle of the strip
  reached 0.80 in 4 um bins while the strip as a whole was at 0.47. This halved the
  overflow.
- The pairs moved under slices 0 and 3, centred on them, so that the spine logic of
  the outer slices lies above its pair and no wire between the middle and a slice has to
  pass a macro. This removed the column.

All three are kept. The lower utilization is margin for the buffers that the clock tree
and hold repair add.

.. list-table::
   :header-rows: 1

   * - run
     - strip utilization
     - density
     - SSIT pairs under
     - overflow (tracks)
   * - trial
     - 50%
     - 0.55
     - channels 0/1 and 2/3
     - 408 (trial route, 10 iterations)
   * - first make run
     - 45%
     - 0.55
     - channels 0/1 and 2/3
     - 3,343 (trial route, 30 iterations)
   * - second make run
     - 45%
     - 0.50
     - channels 0/1 and 2/3
     - 1,823 (flow's global route)
   * - trial
     - 45%
     - 0.50
     - slices 0 and 3
     - 3 (trial route, 10 iterations)

Faults on the way
-----------------

The first make run stopped after the clock tree on 163 unconstrained endpoints, the
input bits that nothing reads. Their budgets now count from the clock alone
(``top-01-constraints``).

The second stopped in the repairs after global routing::

   [ERROR RSZ-9360] Net net10069 is driven by rebuffer793/Y, which is never off, and by
   u_slice3/scan_out[0] too. Remove one of them.

All 16 scan outputs had it. The timing-driven global placement buffers the long nets
from slice 3's ``scan_out`` pins to the south edge. The stitching, which runs after it,
then moved each slice pin onto the port's net, leaving the buffer chain driving that net
from an undriven input. ``flow/scan_stitch.tcl`` now joins every net from a block's scan
output or a scan input port across the buffers that follow it before it rewires the
chains. The slice has no hardened block, so its stitching is unchanged: its placed DEF
from the new script is byte for byte the one from the old.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS SS (ps)
     - hold WNS SS / FF (ps)
     - overflow
     - area (um2)
   * - first make run
     - clock tree
     - +58.3
     - +26.0 / +10.0
     - 3,343 (trial)
     - 29,385
   * - second make run
     - global route
     - -12.5 (TNS -16.1)
     - +25.0 / +1.3
     - 1,823
     - 29,464

Both show the timing of the last stage that finished. The routed result of the third
arrangement is in ``top-04-route``.

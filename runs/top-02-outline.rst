Top outline and placement regions
=================================

An earlier trial of the top, with the slices flush against the north edge of the core,
5.67 um channels and a 62.9 um south strip, overflowed global routing by 224,000 tracks
on 62% of the die. The exe and fwd port buffers had been legalized into the channels, so
those nets ran back over the slices, where only M7 is free, and the fill bus's buffers
sat at the west edge.

New outline
-----------

We rebuilt the outline from the data flow (``flow/mdu_top/floorplan.tcl`` and
``macros.tcl``):

- A band of 16 rows above the slices holds the buffers of the cluster ports. Each slice
  has 269 north pins over a 27 um span, and their BUFx4 cells (0.378 um wide) need about
  100 um of row, four rows over that span at full density. Sixteen rows keep them near
  their pins at a low density and leave the vertical tracks free.
- A 6.5 um band at each end of the row holds the fill bus's 289 buffers beside the
  22 um pin band of slice 0 and slice 3, about 1.4 um of row width at full density.
- A soft blockage covers everything above the strip, so the global placer leaves the
  bands and channels to the port buffers.
- The strip height comes from the top's own cell area, with the scan flops, lockup
  latches and the buffers of the south ports, plus the SSIT macros with their halos, at
  the strip's target utilization.
- The channels stay at 5.67 um. Nothing crosses them but the fill bus, straight from
  pin to pin on M4 and M6, and the power straps.

Regions
-------

The first run of this outline still kept the placement regions of the old macro script:
a 4 um band of spine logic under each slice, a middle column for the LFST and steering
logic at 60% of its cells' area, and two corner squares for the AHB-Lite block and the
TAP. A global route of the placed design (20 iterations) gave::

   [INFO GRT-9038] Overflow: 218605 tracks on 85777 gcell edges, 53926 edges short of tracks.
   M2   291651   214706   73.62%
   M4   448628   280191   62.46%
   M6   357525   254441   71.17%

Almost all of it was horizontal, in the middle column and beside the inner SSITs. The
regions held the gates of each block (the flops leave their group at the scan swap) in
a quarter of the strip while the rest of it stayed thin. Taking out the middle column
alone still left 31,683 tracks, mostly in the spine bands. Without any region the same
outline routed to 408 tracks, with the wire length down from 898,000 to 375,000 um. The
macro script now places the slices, SSITs and blockages and leaves the cells to the
global placer.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS at placement (ps)
     - overflow (tracks)
     - wire length (um)
     - area (um2)
   * - all regions
     - -29.6
     - 218,605
     - 897,752
     - 30,205
   * - spine, AHB-Lite and TAP regions
     - +123.1
     - 31,683
     - 619,348
     - 30,064
   * - no region
     - +121.2
     - 408
     - 375,331
     - 29,628

The overflow figures come from a global route of the detail-placed design without the
clock tree, with 10 iterations (20 for the first row). Slack is by ideal clocks at SS.

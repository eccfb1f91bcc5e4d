Release 1.2: spare clusters in the base layers
==============================================

Release 1.2 places clusters of spare cells on the finished release 1.1 layouts of both
levels (architecture plan "Release 1.2", design review DR-17 to DR-22). ``make spares``
builds everything under ``build/spares/``; the stage is ``flow/spares.tcl`` with
``spares/spares.tcl`` and the plan ``scripts/spare_plan.py``. Figures are from the build of
commit 234ea9d, whose layouts the sign-off runs below judged, unless a line says otherwise.

How the stage works
-------------------

1. The finished 1.1 database is read with its extracted parasitics at SS and FF. Fill is
   taken out.
2. ``spare_export`` writes the rows, every cell with its pins, the keep-outs (the hold
   bands, found as the soft blockages of the band's width, and the channels between the
   slices; the halos have no rows) and every clock net that drives register clock pins,
   with its root, whether a clock gate stands above it, whether its loads are register
   clock pins only, and each register's arrival at SS and FF.
3. ``spare_plan.py`` takes as targets the logic cells (taps and fill aside) and, for each
   clock domain, the cells whose registers at both ends of their paths use it. It lays a
   diamond lattice over the level (13 um in the slice, 18 um in the top), moves each point
   up to 4 um to a place with room for a cluster outside the keep-outs, and of the
   lattice's offsets keeps the one that needs the fewest clusters; a greedy cover adds
   clusters where a target stays beyond 20 um (the check's 25 um less the cluster's
   spread). A channel takes a cluster only for a target that nothing else reaches.
   Clusters that reach ``hclk`` or ``tck`` targets get two flops of that clock beside
   their two ``clk`` flops.
4. For each cluster and domain the plan takes the nearest ungated leaf that drives
   registers only, a leaf of its own where one fits, whose registers' mean arrival plus
   0.23 ps per um of branch lies within 8 ps of the domain's mean at SS and FF. Where none
   fits it takes the leaf with the least estimated gap, and where that leaf is more than
   70 um away, a spare clock buffer (BUFx12f, as the tree's leaf drivers) beside the
   leaf's nearest register drives the flops.
5. The cells are created at their cluster's place, every input on the cluster's tie-low
   net, flops on their leaf, and legalized with every other cell locked and the keep-outs
   blocked. The spares are then locked and don't-touch.
6. Only the new tie nets, the touched leaves and the spare clock buffers' nets are routed,
   with M5 kept off the macro pins as in the flow. The layout is extracted, and the
   arrival at every sink of each touched leaf is written before and after
   (``spare_clocks_before.tsv``, ``spare_clocks_after.tsv``). A repair round would follow
   only where a corner missed; none did.
7. The flow's finishing stage, GDS merge, views and constraints follow as in 1.1.

What it placed
--------------

.. list-table::
   :header-rows: 1

   * -
     - ``mdu_slice``
     - ``mdu_top``
   * - clusters
     - 15 (14 lattice points, 1 added)
     - 48 (34 lattice points, 14 added, one in the channel between slices 0 and 1)
   * - spare cells
     - 330
     - 1,066 and 13 spare clock buffers
   * - spare flops
     - 30 on ``clk``
     - 96 on ``clk``, 6 on ``hclk``, 4 on ``tck``
   * - worst reach (spare check)
     - 20.32 um
     - 22.73 um
   * - leaves that gained flops
     - 15, none with a non-default rule before or after
     - 49, likewise
   * - existing sinks on them: arrival moved
     - 336 sinks, +0.5 to +6.4 ps at SS, +0.1 to +4.0 ps at FF
     - 856 sinks, +0.6 to +5.8 ps at SS, +0.3 to +3.7 ps at FF
   * - spare flop arrival against the ``clk`` mean
     - within 7.5 ps
     - 33 clusters within 10 ps; c07 +13.8 and c32 +10.6 ps at SS (east of the strip,
       where every leaf is late); the 13 clusters on spare clock buffers +37.9 to +48.6 ps
       at SS, +20.8 to +32.1 ps at FF (spare check, against its mean of 376.2 ps at SS)

Before and after
----------------

Release 1.1's figures are from its release run (``release-1.1``), release 1.2's from the
whole sign-off runs of ``mdu_slice_spares`` and ``mdu_top_spares`` on this build (figures
in ``runs/signoff.csv``) and from ``make own-checks-1.2``. Power and IR are estimates.

.. list-table::
   :header-rows: 1

   * -
     - slice 1.1
     - slice 1.2
     - top 1.1
     - top 1.2
   * - cells in the final netlist (standard cells, fill aside)
     - 17,680
     - 18,010
     - 35,779
     - 36,858
   * - cell area (sign-off)
     - 2,304.0 um2
     - 2,344.9 um2 (+1.8%)
     - 4,383.1 um2
     - 4,521.0 um2 (+3.1%)
   * - placement utilization (floorplan check)
     - 55.9%
     - 56.6%
     - 40.0%
     - 40.7%
   * - setup at SS (sign-off)
     - +61.3 ps
     - +60.2 ps
     - +34.7 ps
     - +28.9 ps
   * - hold at FF (sign-off)
     - +10.8 ps
     - +11.0 ps
     - +12.1 ps
     - +8.4 ps
   * - static IR drop, VDD and VSS
     - 0.55%, 0.51%
     - 0.55%, 0.51%
     - 1.54%, 1.32%
     - 1.55%, 1.33%
   * - power on the workload at TT
     - 16.51 mW
     - 16.56 mW
     - 93.55 mW
     - 94.05 mW
   * - ``frozen`` (outline, pins, pin order, placement, logic)
     - \-
     - pass; 30 changes (the spare registers) excepted
     - \-
     - pass; 106 changes (the spare registers) excepted

The top loses 5.8 ps of setup and 3.7 ps of hold: the leaves that gained branches of 20 to
62 um moved their own registers by up to 5.8 ps. Flat timing of the whole unit stays
positive (worst +10.2 ps, hold in capture mode at FF).

Rebuild from a clean clone
--------------------------

A fresh clone of commit c73ba3c with an empty build folder ran ``make build-1.0``, ``make
eco`` and ``make spares`` in 693 s. Its final DEFs of releases 1.0, 1.1 and 1.2 at both
levels, its release 1.2 GDS of both levels and its spare list equal those of the working
build that the sign-off runs judged, byte for byte. (The working build's 1.0 and 1.1 GDS
were merged before the merge dropped its timestamps, so only their DEFs were compared.) No
sign-off run was made on the clone.

What failed on the way
----------------------

* The first plan placed clusters by a greedy cover alone: 14 in the slice, some 3 um
  apart, covering 8 to 30 cells each. The lattice gave 10 at the same reach, and 15 at
  13 um, which brings the slice near 2% of its cell area.
* The first leaf choice used the Elmore delay of an M2 branch and overestimated long
  branches about threefold (58 ps predicted where the top's 110 um branches gave 15 to
  22 ps). The plan now uses 0.23 ps per um, fitted to the first routes (slice 43 um:
  +10 ps; top 110 um: +17 ps).
* One leaf took the flops of five clusters, which moved its registers by up to 9.6 ps at
  SS and cut the flow's hold at FF from 12.8 to 6.9 ps. The plan now gives each cluster
  a leaf of its own where one fits.
* The top's logic cells fed by ports only (the TAP's ``tdi`` buffer, 140 um from the TAP)
  counted for ``tck`` when domains followed the fan-out alone; no ``tck`` leaf lies within
  reach of them. Domains now follow registers at both ends of a path, so a port buffer or
  a cell that only carries a crossing takes none (DR-21's crossings keep flops of both
  clocks in the clusters that reach ``hclk`` and ``tck`` logic).
* A repair inverter of 1.1 stands in the channel between slices 0 and 1, 38 um from any
  place outside the keep-outs. The plan gives it a cluster in the channel, and the
  legalization leaves that channel open.
* The slice's farthest cluster (c10, 43 um from a fitting leaf) was tried on a spare clock
  buffer beside the leaf: its flops came out +49.5 ps late at SS, against +7.8 ps on the
  branch alone. Buffers are used only beyond 70 um.
* A trial sign-off of the top with direct branches of up to 138 um to the north band
  failed ``clocks``: slew 62.9 ps at ``spare_c38_ff1/CLK`` at TT against 60 ps. Those
  clusters now take spare clock buffers, which keep the slew and the leaves' own arrivals
  (flow hold at FF back to 11.1 ps) and make their flops later still (DR-22).
* The slice's first sign-off run failed ``goals``: 65 nets rerouted against a first bound
  of 40 (the router moves neighbours' wires too); the second, at 15 clusters, 315 cells
  added against 300, a bound set before the lattice was made denser. The bounds are now
  150 nets and 400 cells. The GDS merge wrote timestamps, so a rebuilt GDS differed from
  the one that the slice's run had judged; it now writes none.

Open
----

The top's north band and side bands hold no registers. Their flops cannot arrive within
10 ps of the ``clk`` mean from any leaf: the branch's own wire delay is 11 to 17 ps at FF
from 110 um, whatever the leaf's driver, and a spare clock buffer adds its own delay. The
spare check fails on those 13 clusters' flops and on c07 and c32 (DR-22), and release 1.2
is not released.

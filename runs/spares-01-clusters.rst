Release 1.2: spare clusters in the base layers
==============================================

Release 1.2 places clusters of spare cells on the finished release 1.1 layouts of both
levels (architecture plan "Release 1.2" with its subsections "Where no register stands" and
"Clusters among gated registers (DR-26)", design review DR-17 to DR-29). ``make spares``
builds everything under ``build/spares/``; the stage is ``flow/spares.tcl`` with
``spares/spares.tcl`` and the plan ``scripts/spare_plan.py``. Three builds were made. The
first (commit 234ea9d) followed the plan's first flop rules and is kept under "The first
build". The second (the spare stage of commit 00856b6) followed the rules of DR-22 to
DR-25 and failed the spare check on four flops of the top (DR-26). The build that stands
is the third, with spare clock gates (the spare stage of commit 97bc918, checked at commit
fc4ad16); its figures are those of the sections above "The first build" unless a line
names the second build.

How the stage works
-------------------

1. The finished 1.1 database is read with its extracted parasitics at SS and FF. Fill is
   taken out.
2. ``spare_export`` writes the rows, every cell with its pins, the keep-outs (the hold
   bands, found as the soft blockages of the band's width, and the channels between the
   slices; the halos have no rows) and every clock net that drives register clock pins,
   with its root, whether a clock gate stands above it, whether its loads are register
   clock pins only, and each register's arrival at SS and FF.
3. ``spare_plan.py`` gives every logic cell the clock domains of the registers at both
   ends of its paths (flops, latches and memory macros; a port or a hardened slice at
   either end gives none), so a cell on a crossing takes both. It lays a diamond lattice
   over the level (13 um in the slice, 18 um in the top), moves each point up to 4 um to a
   place with room for a cluster outside the keep-outs, and of the lattice's offsets keeps
   the one that needs the fewest clusters; a greedy cover adds clusters where a logic cell
   stays beyond 20 um (the check's 25 um less the cluster's spread). A channel takes a
   cluster only for a cell that nothing else reaches.
4. A place can hold a cluster only where, for every domain of a logic cell within 25 um of
   it, some ungated leaf driving registers only gives an estimated flop arrival within
   8 ps of the local mean (the domain's registers within 25 um of the place, or the eight
   nearest) and within 17 ps of the domain's mean, at SS and FF. The estimate is the
   leaf's mean arrival plus an offset and a slope on the branch's length, fitted on the
   first build's routed flops: 1.5 ps + 0.135 ps/um at SS and 0.8 ps + 0.095 ps/um at FF
   in the top, 0.6 + 0.2 and 0.4 + 0.145 in the slice, worst residual 1.8 ps. A cell that
   no such place reaches takes, one at a time, the place within 20 um whose estimate
   misses least (or within 0.25 of the tolerance of that and reaching more cells).
5. A cluster's class is the set of domains of the logic cells within 25 um of it; a
   point whose nearest cell of some domain lies within 1.5 um of that reach moves up to
   3 um to settle it. A cluster takes two flops of each domain of its class, on the
   nearest fitting leaf (a leaf of its own where one fits), and none where the class is
   empty (a logic cluster).
6. Where more than half of a domain's registers in a flop cluster's local set sit behind
   the design's clock gates, the flops of that domain may hang behind a spare clock gate
   (``ICGx1_ASAP7_75t_R``, the cell of the design's gate wrapper), its enable on the
   cluster's tie-high and its test enable on the tie-low, clocked from a tap: a net of the
   domain's tree that drives the clock pin of a design clock gate within 22 um of the
   cluster's point (25 um less the cluster's spread). A point with no such tap moves up to
   3 um towards one where its class stays the same. The estimate on a tap is the arrival
   at its nearest load plus 31.0 ps + 0.21 ps/um of branch at SS and 15.0 ps + 0.11 ps/um
   at FF, plus 3.0 and 1.4 ps for each spare gate already on that net. A tap that fits
   both bounds wins, nearest the local mean; else a leaf that fits; else whichever misses
   less. Every estimate on a leaf or tap carries the branches that earlier clusters hung
   on it, and of the fitting leaves one within 2.5 ps of the local mean wins over a nearer
   one.
7. The cells are created at their cluster's place, every input on the cluster's tie-low
   net, flops on their leaf or behind their gate, and legalized with every other cell locked and the keep-outs
   blocked. The spares are then locked and don't-touch. Only the new tie nets and the
   touched leaves are routed, with M5 kept off the macro pins as in the flow. The layout
   is extracted, and the arrival at every sink of each touched leaf is written before
   and after (``spare_clocks_before.tsv``, ``spare_clocks_after.tsv``), as is the
   arrival at every register behind each clock gate on a tap net, the spare gates' flops
   included (``spare_gated_before.tsv``, ``spare_gated_after.tsv``). From these
   ``scripts/spare_leaf_shift.py`` lists the leaves whose own registers moved by more than
   3 ps (``spare_leaf_shift.txt``) and the registers behind every design gate on a tap net
   before and after (``spare_gate_shift.txt``). A repair round would follow only where a
   corner missed; none did.
8. The flow's finishing stage, GDS merge, views and constraints follow as in 1.1. A last
   step (``flow/spare_skew.tcl``) times each spare flop on the finished layout against the
   registers of its domain within 25 um of its cluster's centre, for the spare list's
   skews.

The router's timer takes a clock gate whose enable is tied high as a constant and gives the
registers behind it no rising edge (``report_edges`` shows the gate's clock arc "Disabled
by constant"), though the gate always passes the clock; sign-off times them. The stage and the
skew step therefore open the spare gates' enables in memory around their own measurements
and read the extraction again afterwards, since a net that loses a pin loses its
parasitics; the spare check opens the enables of the gates it accepts before it times
anything. Nothing that is written keeps an enable open.

What it placed
--------------

.. list-table::
   :header-rows: 1

   * -
     - ``mdu_slice``
     - ``mdu_top``
   * - clusters
     - 15, all flop clusters
     - 50 (one in the channel between slices 0 and 1): 32 flop clusters and 18 logic
       clusters
   * - spare cells
     - 334
     - 1,108
   * - spare flops
     - 30 on ``clk``
     - 64 on ``clk``, 16 on ``hclk``, 12 on ``tck``
   * - spare clock gates (DR-26)
     - 4 (c09 to c12), 8 flops behind them
     - 16, on 16 tap nets, 32 ``clk`` flops behind them
   * - spare cells' share of the level's cell area (spare check)
     - 1.82%
     - 3.14%
   * - worst reach (spare check)
     - 20.32 um
     - 20.85 um
   * - ungated leaves that gained flops
     - 11
     - 27
   * - leaves whose own registers moved by more than 3 ps (``spare_leaf_shift.txt``)
     - 3 of 11: ``clknet_leaf_54_clk`` +6.7 ps at SS (+4.1 at FF), ``_18_`` +4.9, ``_19_``
       +3.6
     - 10 of 27, listed below
   * - registers behind design clock gates on tap nets (``spare_gate_shift.txt``)
     - 8 gates on 4 nets, moved by 4.2 ps at most at SS
     - 43 gates on 16 nets, moved by 4.5 ps at most at SS (2.1 at FF)
   * - spare flop arrival against the local mean, SS and FF (spare check)
     - within 7.6 ps
     - 90 flops within 10 ps; c10's two +12.1 ps at SS (listed, below)
   * - spare flop arrival against the domain's mean (spare check)
     - within 8.3 ps
     - within 8.6 ps

The top's leaves whose own registers the spare flops moved by more than 3 ps, at SS and
FF: ``clknet_leaf_4_tck`` +11.4/+4.9 ps (two registers), ``_0_hclk`` +11.0/+4.9 (two),
``_3_hclk`` +6.3/+3.0 (two), ``_3_tck`` +6.2/+2.9, ``_1_hclk`` +6.1/+3.2, ``_4_hclk``
+6.0/+3.1, ``_2_hclk`` +5.9/+2.9, ``_153_clk`` +5.2/+2.7, ``_6_tck`` +4.1/+2.0 and
``_7_tck`` +3.7/+2.0. The ``hclk`` and ``tck`` leaves are light (2 to 14 registers), and
their domains have few leaves to share among the clusters that need them.

The classes of the top's clusters:

.. list-table::
   :header-rows: 1

   * - class
     - clusters
   * - ``clk``
     - c02, c04, c05, c07 to c10, c14 to c17, c19, c20, c22, c25, c29 to c33, and c36 in
       the channel between slices 0 and 1 (21)
   * - ``clk`` and ``hclk``
     - c06, c12, c23, c26, c27 (5)
   * - ``clk`` and ``tck``
     - c13, c18, c28 (3)
   * - ``clk``, ``hclk`` and ``tck``
     - c03, c21, c24 (3)
   * - logic
     - c01 and c11 at the strip's west edge, c34, c35 and c37 to c50 in the north band and
       the side bands (18)

Where no register stands (DR-22)
--------------------------------

The first build hung the flops of the top's north band and side bands on spare clock
buffers, 37.9 to 48.6 ps after the ``clk`` mean, and two east-strip clusters came 10.6
and 13.8 ps after it (design review, DR-22). The plan's amendment changed the flop rules,
and the stage and the spare check follow it:

* Domains follow the registers at both ends of a cell's paths, memory macros included, so
  a cell on a crossing takes both domains and a port buffer none (DR-25). In the first
  build such cells took only the domains common to both ends, so four clusters then held
  no ``hclk`` flops and two no ``tck`` flops that the amended rule asks for.
* A cluster's class is the domains of the logic cells within 25 um of it; it holds two
  flops of each, and a cluster with none is a logic cluster. The top's 18 clusters in the
  north band, the side bands and at the strip's west edge are logic clusters now.
* Flops hang on ungated leaves directly; the 13 spare clock buffers are gone.
* Each flop is judged against the mean of its domain's registers about its cluster (the
  eight nearest where fewer than eight stand within 25 um, DR-24) as well as against the
  domain's mean, and the plan chooses places and leaves for both.

Arrival of the spare flops against both means, worst over SS and FF (spare check):

.. list-table::
   :header-rows: 1

   * -
     - first build, slice
     - rebuilt, slice
     - first build, top
     - rebuilt, top
   * - spare flops
     - 30
     - 30
     - 106
     - 94
   * - worst against the local mean (10 ps allowed)
     - 7.3 ps
     - 7.4 ps
     - 47.6 ps
     - 12.5 ps
   * - flops over 10 ps from the local mean
     - 0
     - 0
     - 30
     - 4
   * - worst against the domain's mean (20 ps allowed)
     - 7.5 ps
     - 11.0 ps
     - 48.6 ps
     - 11.3 ps
   * - flops over 20 ps from the domain's mean
     - 0
     - 0
     - 26
     - 0
   * - worst reach
     - 20.32 um
     - 20.32 um
     - 45.39 um
     - 20.85 um
   * - spare cells' share of cell area
     - 1.78%
     - 1.78%
     - 3.15%
     - 3.11%
   * - spare check
     - pass
     - pass
     - fail, 251 items
     - fail, 4 items (DR-26)

The first build's figures here come from the amended check, on the top of a clean build
of commit 234ea9d in a folder of its own and on a copy of the first build's slice; the
clean build's final DEFs equal the first build's byte for byte
(``runs/excerpts/spares-check-first-top.txt``). It fails the first top on all that the
amendment changed: the 13 spare clock buffers and the 26 flops they drive, flops in the
17 clusters that the amended rule makes logic clusters, the six clusters without their
crossing's second domain, and the arrivals::

   spares 45.39 25 FAIL mdu_top: 251 failed items (clock_buffer 39, flop_missing 6, logic_flop 34,
     flop_domain 34, clock 26, arrival_local 58, arrival_domain 52, reach 2), ...
   clock_buffer: spare_ckbuf_c36_clk (BUFx12f_ASAP7_75t_R) at (215.57, 62.51) is a spare clock buffer
   flop_missing: c03: 0 spare flops of hclk, 2 needed
   flop_domain: c31: spare_c31_ff0 is a flop of clk, which no logic cell within 25.0 um has
   arrival_local: spare_c07_ff0: SS arrival 390.0 ps, +17.7 ps from the mean of 53 clk registers near c07

On the second build the slice's clusters had not moved: every one reaches ``clk`` logic,
and that rebuild changed only the leaves of some of its flops, chosen then for the local
mean. On the second build's top the check failed on four flops alone::

   spares 20.85 25 FAIL mdu_top: 4 failed items (arrival_local 4), first spare_c11_ff0: SS arrival
     384.7 ps, +12.4 ps from the mean of 55 clk registers near c11; 51 clusters (51 complete,
     33 with flops), 94 spare flops, worst reach 20.85 um, ...
   arrival_local: spare_c18_ff0: SS arrival 385.9 ps, +10.8 ps from the mean of 76 clk registers near c18

Both clusters stand in the south-east corner of the strip, where 95% of the registers
within 25 um are behind clock gates and arrive at 362 to 385 ps at SS (372.3 ps mean about
c11), while every ungated leaf within 60 um arrives at 380 to 388 ps. The plan found 790
places with room in the top where no ``clk`` leaf fits both bounds, 602 of them east of
175 um in the strip and the rest at its west edge, and no place within 25 um of the corner's cells (207 to 212 um east, under 7 um
north) fits with any margin (the best estimate is 9.4 ps at exactly 25 um). The corner's
cells therefore took the places that miss least, c11 (339 cells) and c18 (168 cells),
estimated 14.1 and 9.3 ps and extracted 12.5 and 10.8 ps after their local means (DR-26).

``[[fault]] cluster_removed`` of ``mdu_top_spares`` still takes cluster c08 out of a copy
of the slice's DEF and expects the check to fail; on the third build's slice it fails at
28.01 um (29.24 um on the second).

Clusters among gated registers (DR-26)
--------------------------------------

The plan's amendment lets a flop cluster whose local registers are mostly gated hang its
flops behind a spare clock gate on the tree that feeds the gates about it (step 6 above).
The spare check was amended independently of the plan: it accepts a spare flop behind a
clock gate only where that gate is a spare of the same cluster, always open through the
cluster's ties, tapped from a net that drives a design clock gate within 25 um of the
cluster, with only its cluster's flops behind it; and it fails on a spare gate in a cluster
whose local set is not mostly gated, on a live or open enable or test enable, and on a
spare flop behind a design gate. This is the rule's third attempt, after the first build's
spare clock buffers and the second build's ungated leaves.

Run on the second build's top, the amended check fails as before, on c11 and c18
(``runs/excerpts/spares-check-00856b6-top.txt``)::

   spares 20.85 25 FAIL mdu_top: 4 failed items (arrival_local 4), first spare_c11_ff0: SS arrival
     384.7 ps, +12.4 ps from the mean of 55 clk registers near c11; ..., 0 spare clock gates, ...
     29 mostly gated local sets without a spare gate, ...

The measure of gating, the spare gates and their taps, and the arrivals of their flops
against both means at SS and FF are in the check's report
(``runs/excerpts/spares-gates-slice.txt`` and ``spares-gates-top.txt``). In short:

.. list-table::
   :header-rows: 1

   * -
     - ``mdu_slice``
     - ``mdu_top``
   * - local sets (flop cluster and domain)
     - 15
     - 47
   * - mostly gated (more than half behind design gates, spare check's count)
     - 8
     - 29
   * - with a spare gate
     - 4 (c09 to c12; 51% to 80% gated)
     - 16 (54% to 97% gated)
   * - mostly gated, on an ungated leaf
     - 4 (c03, c13 to c15)
     - 13
   * - spare gate flops against the local mean, SS / FF
     - -4.6 to +4.2 / -2.6 to +0.4 ps
     - -5.3 to +3.0 / -3.0 to +2.8 ps
   * - spare gate flops against the domain's mean, SS / FF
     - +0.5 to +8.3 / -0.8 to +2.3 ps
     - -3.0 to +6.4 / -2.9 to +4.9 ps

A mostly gated set keeps an ungated leaf where no tap stands within reach or where every
tap in reach would miss while a leaf fits. By the plan's own reading (its local set about
the cluster's point, which differs from the check's by a few registers), in the top the
nearest design gate of the domain is 25 to 41 um from c06, c10, c21 (``hclk``) and c26
(both domains), and the taps in reach of c03, c09, c12, c23 (both domains), c24 and c27
(``hclk``) would miss the local mean by 19 to 64 ps, as those of the slice's c03 and c13
to c15 would by 31 to 89 ps: the registers there sit behind a design gate and a tree of
buffers after it, so a spare gate with two flops on the same net arrives far earlier. The
check reports these sets and does not fail them.

The south-east corner of the top's strip, where the second build's c11 and c18 missed, is
now covered by c10 at (204.8, 10.6) and c17 at (204.8, 24.6). c17's set is 68 of 73 gated;
its gate taps ``clknet_leaf_71_clk``, and its flops arrive 1.2 ps before the local mean at
SS and on it at FF. c10's set is 54 of 58 gated, but no design clock gate stands within
25 um of it (27.1 um from its point to the nearest, on ``clknet_leaf_45_clk``, and more
from its legalized centroid), so no spare gate can tap there, and no move of 3 um reaches
one. Its flops take the ungated leaf that misses least, ``clknet_leaf_153_clk``, 55 um
away: +12.1 ps after the local mean at SS (bound 10 ps), +8.9 ps at FF, +8.6 and +7.2 ps
against the domain's mean. This is the third attempt's miss: the two flops are listed in
``signoff/pending`` under the spare check's key (``spares:mdu_top:spare_c10_ff0`` and
``_ff1``) with the figure and the cause, and the check gives ``OPEN`` for them rather than
``FAIL``; any other failure, or a listed row under which nothing fails, still fails it.

The taps cost the live design little: the registers behind the 43 design gates on the
top's 16 tap nets moved by 4.5 ps at most at SS and 2.1 ps at FF, and behind the slice's 8
by 4.2 and 2.0 ps (``runs/excerpts/spare-gate-shift-top.txt`` and ``-slice.txt``: each
gate's registers' mean arrival before and after, and the largest shift of one register). The long branch that the second build hung on ``clknet_leaf_153_clk``
for c11 (56 um) is now c10's 55 um branch on the same leaf, whose ten registers moved by
5.2 ps at SS and 2.7 ps at FF. The worst hold path of the top, its capture leaf, and both
against release 1.1 and the second build are in "Before and after".

Each spare flop's skew to the earliest and the latest register of its local set, at SS
and FF, is in the spare list (``build/spares/spare_cells.tsv``, from ``spare_skew.tsv`` of
each level). In the top the largest skews to the earliest register are c10's, +23.0 ps at
SS and +14.9 ps at FF: a fix that moved that register's capture onto the spare would lose
that much hold, which the metal-only stage's prediction and margin judge.

Before and after
----------------

Release 1.1's figures are from its release run (``release-1.1``); the second build's from
its whole sign-off runs and own checks (commits 2bf1762 and b3e022f); the third build's
from the whole sign-off runs of ``mdu_slice_spares`` and ``mdu_top_spares`` with
``--record`` on it (figures in ``runs/signoff.csv``; ``runs/excerpts/spares-1.2-slice.txt``
and ``spares-1.2-top.txt``) and from ``make own-checks-1.2`` on it. Power and IR are
estimates.

.. list-table::
   :header-rows: 1

   * -
     - slice 1.1
     - slice 1.2, second
     - slice 1.2, third
     - top 1.1
     - top 1.2, second
     - top 1.2, third
   * - placed standard cells, taps and fill aside
     - 16,596
     - 16,926
     - 16,930
     - 29,264
     - 30,378
     - 30,372
   * - cell area (sign-off)
     - 2,304.0 um2
     - 2,344.9 um2
     - 2,345.9 um2 (+1.8%)
     - 4,383.1 um2
     - 4,519.2 um2
     - 4,520.7 um2 (+3.1%)
   * - setup at SS (sign-off)
     - +61.3 ps
     - +60.7 ps
     - +61.4 ps
     - +34.7 ps
     - +34.7 ps
     - +34.9 ps
   * - hold at FF (sign-off)
     - +10.8 ps
     - +11.0 ps
     - +11.0 ps
     - +12.1 ps
     - +8.1 ps
     - +8.3 ps
   * - static IR drop, VDD and VSS (sign-off)
     - 0.55%, 0.51%
     - 0.55%, 0.51%
     - 0.55%, 0.51%
     - 1.54%, 1.32%
     - 1.55%, 1.33%
     - 1.55%, 1.33%
   * - power on the workload at TT
     - 16.51 mW
     - 16.56 mW
     - 16.57 mW
     - 93.55 mW
     - 93.87 mW
     - 93.92 mW
   * - flat timing of the whole unit (own check)
     - \-
     - \-
     - \-
     - +10.9 ps
     - +9.2 ps
     - +9.9 ps
   * - ``frozen`` (outline, pins, pin order, placement, logic)
     - \-
     - pass, 30 changes excepted
     - pass, 30 changes excepted
     - \-
     - pass, 94 changes excepted
     - pass, 92 changes excepted

The top's worst hold path and its capture leaf (DR-29): on release 1.1 from ``u_lookup.held_ssid[2]`` to the scan input of ``u_lookup.held_ssid[6]`` (+12.1 ps at
FF), captured on ``clknet_leaf_0__06085_`` behind the clock gate ``u_lookup.u_held_gate``; on the
second build from the input ``flush_tag[5]`` to ``g_cluster[3].u_spine_out.sp_flush_tag[5]``
(+8.1 ps at FF), captured on ``clknet_leaf_153_clk``, whose 56 um branch to c11's flops had
made that register 4.9 ps later at SS and 2.4 ps later at FF; on the third build
the same path at +8.3 ps, captured on the same leaf, which now carries c10's
55 um branch and reached its registers 5.2 ps later at SS and 2.7 ps later at FF: c10 has
no tap in reach, so the long branch on that leaf stays (1.1's +12.1 ps was on another path). The other own checks pass on the third build's outputs: 32 scan chains as in
1.1, 32 BIST runs with 28 planted faults, SLVT 0.58%, floorplan and chain balance, reset,
and IR at 1.25 times peak power 2.63% of VDD.

Rebuild from a clean clone
--------------------------

The release run of commit 8127d8a (``release-1.2``), a fresh clone with an empty build
folder, rebuilt releases 1.0, 1.1 and the third 1.2 build of both levels: its final DEFs
of all three releases, the 1.2 GDS and timing views, the spare list and both spare skew
tables equal those of the working build that the record runs judged, byte for byte.

For the second build, a fresh clone of commit b3e022f with an empty build folder ran ``make build-1.0``, ``make
eco``, ``make spares``, ``make metal-trial`` and ``make metal-long-hops`` in 690 s. Its
final DEFs of releases 1.0, 1.1 and 1.2 at both levels, its release 1.2 GDS of both levels,
its spare list, the metal trial's DEFs and GDS of both levels and the long hops' delay
table equal those of the working build that the sign-off runs judged, byte for byte. No
sign-off run was made on the clone.

What failed on the way
----------------------

With spare clock gates (third build):

* The first spare gate of the slice stopped the stage: the database refuses to disconnect a
  pin of a don't-touch cell, so the gates' protection is lifted for the measurement alone.
  The next stopped at the run's end with four wired nets without parasitics, the tie-high
  nets that had lost and regained the enable; the extraction is now read again.
* The first gate estimate (23 ps at SS and 10.5 ps at FF past the tap's nearest load, from
  the gate's clock arc alone) came 5 to 19 ps early: the gated flops of the top arrived up
  to +17.3 ps after their local means. A fit on the 18 gated flops of both levels gave
  31 ps + 0.21 ps/um at SS and 15 ps + 0.11 ps/um at FF, with 3.0 and 1.4 ps more for each
  earlier gate on the same net (worst residual 4.8 and 2.2 ps). Three clusters on one tap
  had moved its design gates' registers by 11 ps; a tap now serves one cluster where
  another fits.
* The same build hung three clusters' ``hclk`` flops on ``clknet_leaf_0_hclk`` (branches
  of 12 to 36 um), which moved its two registers by 16.9 ps and put the flops 10.8 ps after
  their local mean. Estimates now carry the branches that earlier clusters hung on a net.
* Two taps stood 24.1 and 24.8 um from their clusters' points. The spare check measures
  from the legalized cluster, whose centroid lies up to 3 um from the point in the crowded
  corner, so taps are now taken within 22 um, and a point may move 3 um to reach one.
  That left c10 without a tap (27.1 um), and it is listed.
* The slice's c07 took the nearest fitting leaf, estimated 7.5 ps after the local mean,
  and came 10.4 ps after it; leaves within 0.3 ps of the mean stood 8.4 um away. A fitting
  leaf within 2.5 ps of the local mean now wins over a nearer one (c07 then came +0.0 ps at SS on ``clknet_leaf_53_clk``).

On the amended rules (second build):

* The first amended plan kept the first build's estimate of 0.23 ps per um of branch. On
  the first build's 80 routed flops of the top a fit gave 1.47 ps + 0.132 ps/um at SS
  (worst residual 1.8 ps) and the slice's 30 gave 0.58 + 0.195, so the plan now takes an
  offset and a slope per corner and level.
* The first amended plan of the top put a flop cluster in the south-east corner at
  (205.8, 7.6), where its best leaf was estimated 15.3 ps after the local mean: the
  registers about it are gated and early. Places are now judged by the estimate before
  the cover takes them.
* Covering the corner from fitting places up to 23 um away then added seven clusters 1 um
  apart, each reaching 1 to 32 cells, and hung the flops of all seven on one leaf. Such
  cells now take, one at a time, the place within 20 um that misses least.
* The next top failed ``flop_domain`` on c27: its nearest ``hclk`` cell stood 24.9 um from
  the planned point and 25.06 um from the legalized cluster's centroid. A point with a
  domain's nearest cell within 1.5 um of the reach now moves up to 3 um (four did on the
  final top).
* A point inside the channel between slices 2 and 3 counted as a place with room, because
  the sites beside the channel had room, and the legalization opened that channel for a
  logic cluster. Channel places are now taken only where nothing else reaches.
* The spare list was left from the layout before one rebuild of the top, because the DEFs
  are side outputs of the finishing stage; the list now waits on its database.
* Light leaves move most: ``clknet_leaf_0_hclk`` has two registers, and two spare flops on
  a 30 um branch moved them by 10.9 ps at SS, against 1.5 + 0.135 x 30 = 5.6 ps estimated
  for the flops themselves. The estimate does not weigh a leaf's load, and the list of
  moved leaves names every such leaf; sign-off timing judges their registers.

On the first build:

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

Checks seen to fail
-------------------

The amended spare check fails on the first 1.2 top and on the second (above), and on
planted faults:

* ``[[fault]] cluster_removed`` in the top's sign-off run: the slice without c08,
  ``spares 28.01 25 FAIL mdu_slice``.
* ``make check-spares-mutants`` on a copy of the third build's slice: a flop taken out of
  c07, a third flop added to c09, c10's second flop moved behind a design clock gate, c03's
  NAND3 taken out, a flop clocked from the input ``sp_bist_write`` (which the copied
  constraints make a clock ``aux`` with no registers), a correctly tied spare gate added to
  c08 (local set mostly ungated), the slice's own spare gates given a live enable (c09), an
  open enable (c11) and a test enable tied high (c12), a gate of the wrong cell on a far
  tap with nothing behind it in c13, and a gate in c03 that also clocks a flop of c01::

     spares 25.89 25 FAIL mdu_slice: 36 failed items (flop_gated 2, kinds 1, gate_load 1, flop_missing 2,
       gate_unneeded 1, flop_extra 1, gate_live 1, gate_open 1, clock 2, flop_domain 1, gate_tie 1,
       gate_cell 1, gate_tap 1, gate_empty 1, parasitics 7, arrival 8, registers 3, reach 1), ...
     spare mutants: PASS, the check failed on every planted class (kinds flop_missing flop_extra clock
       flop_domain registers flop_gated gate_unneeded gate_live gate_open gate_tie gate_cell gate_tap
       gate_empty gate_load)

  The ``parasitics`` items are the edited nets, which the copied SPEF no longer matches.
  Run by the same target, the second build's check stopped on the empty register set of
  ``aux`` and failed the target.
* ``scripts/spares_verdict.py``, which reads the listed misses, on the third build's check
  reports with four pending lists: none (``FAIL``, two failed items not listed), both of
  c10's flops (``OPEN``), both and a row for a slice flop that does not fail (``FAIL``,
  the row lists nothing that fails), and one row without a figure and cause (``FAIL``).
* Never provoked: a spare outside any cluster (``stray``), a register whose clock reaches
  no port, a spare named as a cluster's member that drives a clock net, a second spare
  gate of one domain in a cluster (``gate_extra``), a tap behind a design gate, and an
  enable on a port; the check's code for these was read, not run.

Readings that the plan and the check share, and that a reviewer may see otherwise:

* Scan connections are data paths, so a buffer between a lockup latch and a scan input
  takes the domains of both ends; left out, 644 of the top's cells would lose ``clk``.
* A hardened slice's pin ends a path like a port, since its registers lie inside the
  slice's own tree; the SSIT macros count as ``clk`` registers at their clock pins.
* The check does not judge that a cluster stands in a channel only for a cell that nothing
  else reaches; the plan takes channel places last.

The first build
---------------

The first build (commit 234ea9d) followed the first flop rules: every cluster had two
``clk`` flops, and those reaching ``hclk`` or ``tck`` logic two more. Its 48 clusters of
the top (1,066 cells and 13 spare clock buffers, 96 flops on ``clk``, 6 on ``hclk`` and 4
on ``tck``) reached every logic cell within 22.73 um, and 15 clusters of the slice (330
cells) within 20.32 um. The flops of 33 of the top's clusters came within 10 ps of the
``clk`` mean; c07 and c32 came 13.8 and 10.6 ps after it, and the 13 clusters on spare
clock buffers 37.9 to 48.6 ps after it at SS. Its whole sign-off runs gave SIGNOFF PASS on
both configurations: the slice at +60.2 ps of setup and +11.0 ps of hold, 2,344.9 um2 of
cells (+1.8%); the top at +28.9 ps and +8.4 ps, 4,521.0 um2 (+3.1%) and 94.05 mW. A clean
clone of commit c73ba3c rebuilt all its final DEFs and its GDS byte for byte in 693 s.

Open
----

* c10's two flops in the top's south-east corner come 12.1 ps after their local mean at SS
  against the 10 ps allowed, listed in ``signoff/pending`` as the third attempt's miss: no
  design clock gate stands within 25 um of c10, and no ungated leaf comes closer.
* The light ``hclk`` and ``tck`` leaves move most (up to 11.4 ps at SS on two-register
  leaves); the estimate weighs the branches on a leaf but not the leaf's own load, and
  sign-off timing judges their registers.
* The tie cells' fan-out and capacitance limits are not judged by the spare check; sign-off
  judges the electrical limits of every net.
* A launch from a spare flop's output was never extracted; the long hops were measured
  only into flops of the top.

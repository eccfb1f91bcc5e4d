Release 1.2
===========

Release 1.2 is commit 8127d8a (tag ``v1.2``). It places clusters of spare cells in the base
layers of both levels, on the finished release 1.1 layouts, with spare clock gates where a
cluster's registers are mostly gated, and adds the stage for metal-only changes
(``spares-01-clusters``, ``metal-01-trial``).

The release run
---------------

A fresh clone of commit 8127d8a in the project's parent folder, with ``build/`` a link to
an empty folder, ran::

   make signoff SIGNOFF_FLAGS=--release
   make handoff

``make signoff`` builds both levels of release 1.0 from synthesis to GDS, the ECO of both
levels (``make eco``), the spare stage of both levels (``make spares``), runs the sign-off
command on the release 1.2 configurations ``signoff/mdu_slice_spares.toml`` and
``signoff/mdu_top_spares.toml``, and runs the own checks on their outputs (``make
own-checks-1.2``). At a release the command runs every check, refuses any open item of
its own, compares the main figures with ``runs/signoff.csv`` and plants the faults that
are kept for releases. The run took 4,487 s to the last own check, and the hand-off 4 s more.

The build's final DEFs of releases 1.0, 1.1 and 1.2 at both levels, its release 1.2 GDS and
timing views, its spare list and both spare skew tables are byte for byte those of the
working build on which the record runs were made.

The figures of ``runs/signoff.csv`` were written by whole runs with ``--record`` on the
same design files in the working build (``spares-01-clusters``), because the command takes
``--record`` only without ``--release``.

A first release run of the same commit, from a clone outside the project's parent folder,
was stopped at the top's run: its ``lock`` check found no locked limits to compare there
and gave N/A. Its slice had passed (29 passed, ``lock`` not applicable). The run above
stood where the lock is found.

Verdicts
--------

::

   SIGNOFF PASS mdu_slice_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mdu_top_spares: 32 passed; not applicable: antenna, rebuilt

Both runs passed their ``record`` check, so every main figure lies within 2% of the
recorded one (21 figures of the slice and 22 of the top), and their ``lock`` check found
the locked limits unchanged. Both passed ``frozen`` against the release 1.1 layouts of the
same build, with only the spare cells excepted. The top's ``levels`` check read the
slice's passing report of the same run, and its ``faults`` check caught all eight planted
faults, the release-only scan fault and the removed spare cluster included (``spares 28.01
25 FAIL mdu_slice``). Short excerpts of both runs are in
``excerpts/release-1.2-slice.txt`` and ``excerpts/release-1.2-top.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mdu_slice``
     - ``mdu_top``
   * - setup slack, all modes, SS
     - +61.4 ps
     - +34.9 ps
   * - hold slack, all modes, FF
     - +11.0 ps
     - +8.3 ps (``flush_tag[5]`` into ``g_cluster[3].u_spine_out``, captured on
       ``clknet_leaf_153_clk``)
   * - logic cells of the netlist (sign-off ``size``)
     - 12,894
     - 20,852 (the top's own logic), 72,428 with four slices
   * - cell area
     - 2,345.9 um2 (1.1: 2,304.0)
     - 4,520.7 um2 (1.1: 4,383.1)
   * - spare clusters, spare clock gates, spare cells
     - 15, 4, 334
     - 50, 16, 1,108
   * - power on the workload at TT (estimate)
     - 16.57 mW
     - 93.92 mW with four slices
   * - static IR drop VDD (estimate)
     - 0.55%
     - 1.55%
   * - coverage, lines and branches
     - 100%, 97.9%
     - 98.7%, 95.0%
   * - mutants caught, whole draw and control
     - 90%, 100%
     - 100%, 90%

Own checks
----------

``make own-checks-1.2`` ran after both sign-off runs, on their outputs::

   bist 0 0 PASS 32 runs through the TAP and AHB-Lite on the final netlists, 28 planted faults, longest run 5147 cycles of 5147 expected
   flat_timing 9.8131 0 PASS ps, worst at hold capture FF, 8 of 8 runs, 0 nets without parasitics
   floorplan 0 0 PASS failed items over 2 of 2 levels, chain balance included
   ir_peak 2.626 3 PASS VDD estimate
   reset - - PASS no unknown control output after each reset, four-state simulation of the RTL
   scan 0 0 PASS 32 chains in mdu_slice mdu_top
   slvt 0.58 28 PASS
   spares 20.85 25 OPEN worst reach in um over 2 levels (mdu_slice PASS 20.32; mdu_top OPEN 20.85);
     2 listed misses: mdu_top arrival_local spare_c10_ff0, mdu_top arrival_local spare_c10_ff1

The spare-cluster check is open, not failed, on its one listed miss: the two flops of the
top's cluster c10 arrive 12.1 ps after the mean of the registers about them at SS against
10 ps, with no design clock gate within 25 um of c10 to tap and no ungated leaf closer
(design review, DR-26). The miss stands in ``signoff/pending`` under the check's key
(``spares:mdu_top:spare_c10_ff0`` and ``_ff1``) with its figure and cause; the sign-off
command does not read those rows, which are the project's own.

Hand-off
--------

``make handoff`` then gathered 27 files from the same build into ``build/handoff``: the
GDS, LEF, final netlist and SPEF at SS, TT and FF of both levels, the Liberty of both
levels at SS, TT and FF, each mode's constraints of both levels, and the list of spare
cells ``spare_cells.tsv`` with each spare gate's tap and each spare flop's skews.

CI
--

``.ci/run`` passed on a fresh clone of commit 8127d8a with an empty ``HOME`` in 941 s.
Later commits change records and documents only.

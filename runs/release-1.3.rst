Release 1.3
===========

Release 1.3 is commit 983d903 (tag ``v1.3``). It adds ``ctrl`` bit 2 ``train_dis`` and
raises both revision fields to 2, made on the metal and via layers of the finished release
1.2 top by reconnecting 25 spare cells (``metal-02-rev13``). The slice is release 1.2's.

The release run
---------------

A fresh clone of commit 983d903 in the project's parent folder, with ``build/`` a link to
an empty folder, ran::

   make signoff SIGNOFF_FLAGS=--release
   make handoff

``make signoff`` builds both levels of release 1.0 from synthesis to GDS, the ECO of both
levels (``make eco``), the spare stage of both levels (``make spares``) and the metal-only
change of the top (``make rev13``), runs the sign-off command on ``signoff/mdu_slice_spares.toml``
and ``signoff/mdu_top_rev13.toml``, and runs the own checks on the 1.3 outputs (``make
own-checks-1.3``). At a release the command runs every check, refuses any open item of its
own, compares the main figures with ``runs/signoff.csv`` and plants the faults that are kept
for releases. The run took 5,509 s to the last own check, and the hand-off 22 s more.

The figures of ``runs/signoff.csv`` were written by whole runs with ``--record`` on the
same design files in the working build (``metal-02-rev13`` for the top, and
``spares-01-clusters`` for the slice), because the command takes ``--record`` only without
``--release``.

The withdrawn declaration
-------------------------

Release 1.3 was first declared at commit b05e124. Its release run, from a fresh clone with
an empty build folder in the same way, gave SIGNOFF PASS on ``mdu_slice_spares`` (30
passed) and then failed the top's ``faults`` check on one item::

   FAIL  faults       8 of 9 items passed, 321 s
           fail scan_input_cut: the command exited with 2 and did not print '0 FAIL 32 chains'
   SIGNOFF FAIL mdu_top_rev13 (not signed off): 31 passed; failed: faults; not applicable: antenna, rebuilt

``scan_input_cut`` is planted only at a release, so the ``--record`` run had not planted
it. It ties one scan input of the slice's netlist low and expects the scan check to fail.
The check did fail (exit 2), but the 1.3 scan check traces every chain in the netlists
before it shifts, so it stopped at the cut (``chain 14 is open at net _00992_``, the net that
fed the cut input), while the fault still expected the 1.2 check's shift summary. Commit
71e82ea changes only that expected line, with a comment; planted by hand in a copy that
held only the fault's files, the check printed the new line and exited 2, and without the
cut the same copy passed on 32 chains. The README then declared the release again at
983d903. Every other check of that run passed, all 31 on the top; the closing lines are in
``excerpts/release-1.3-withdrawn-top.txt``. The make stopped at the failing run, so the own
checks were not run on that clone.

Both release clones and a rebuild of the working tree at commit b05e124 (whose build inputs
71e82ea and 983d903 do not change) gave the same build outputs byte for byte: 121 files,
every DEF, GDS, LEF, Liberty view, netlist and SPEF of releases 1.0, 1.1, 1.2 and 1.3 at
both levels and both spare lists. A release run of commit b05e124 stopped earlier by a
shutdown of the machine had found its 1.0 to 1.3 outputs the same as those of the working
build on which the record runs were made; that build and that run's logs were lost with the
machine, so the comparison cannot be shown here.

Verdicts
--------

::

   SIGNOFF PASS mdu_slice_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mdu_top_rev13: 32 passed; not applicable: antenna, rebuilt

Both runs passed their ``record`` check, so every main figure lies within 2% of the
recorded one (21 figures of the slice and 22 of the top), and their ``lock`` check found the
locked limits unchanged. ``mdu_slice_spares`` passed ``frozen`` against the release 1.1 slice
of the same build with only the spare cells excepted. ``mdu_top_rev13`` passed ``frozen``
against the finished 1.2 top of the same build, keeping base layers, pins, pin order and
outline (4 of 4), ``goals`` with no cell added and none moved, ``equiv`` against the
synthesized 1.3 RTL, ``crossings`` with the new synchronizer row (19 of 19), ``levels`` on
the slice's passing report of the same run, and ``faults`` with all nine planted faults
caught, the release-only scan fault among them. Short excerpts of both runs are in
``excerpts/release-1.3-slice.txt`` and ``excerpts/release-1.3-top.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mdu_slice`` (release 1.2's)
     - ``mdu_top`` (release 1.3)
   * - setup slack, all modes, SS
     - +61.4 ps
     - +35.0 ps
   * - hold slack, all modes, FF
     - +11.0 ps
     - +7.3 ps
   * - logic cells of the synthesized reference (sign-off ``synth_cells``)
     - 12,911
     - 20,894
   * - cell area
     - 2,345.9 um2
     - 4,520.7 um2 (as 1.2: no cell added or moved)
   * - timed endpoints, exceptions
     - 24,352, 7
     - 59,196, 27
   * - power on the workload at TT (estimate)
     - 16.57 mW
     - 93.92 mW with four slices
   * - coverage, lines and branches
     - 100%, 97.9%
     - 98.7%, 95.0%
   * - mutants caught, whole draw and control
     - 90%, 100%
     - 100% (30 of 30), 90% (18 of 20)

The top's two control survivors are those of the 1.3 record run and of releases 1.0 and
1.1: ``~lookup_busy`` stuck at 1 in the logic of ``unit_idle`` (101), and one bit of
``u_steer.u_lfst.scrub_group`` inverted (108), argued in ``bench-01-mutants.rst``. The
slice's whole draw leaves three, as in release 1.2.

Own checks
----------

``make own-checks-1.3`` ran after both sign-off runs, on their outputs::

   scan 0 0 PASS 32 chains in mdu_slice mdu_top, traced in the netlists
   slvt 0.58 28 PASS
   ir_peak 2.626 3 PASS VDD estimate
   flat_timing 9.8131 0 PASS ps, worst at hold capture FF, 8 of 8 runs, 0 nets without parasitics
   floorplan 0 0 PASS failed items over 2 of 2 levels, chain balance included
   reset - - PASS no unknown control output after each reset, four-state simulation of the RTL
   bist 0 0 PASS 32 runs through the TAP and AHB-Lite on the final netlists, 28 planted faults, longest run 5147 cycles of 5147 expected
   chains 0.88 5 PASS 16 chains of 897 to 905 flops, inverted: 0 2 3 4 6 7 8 9 11 12 13 14, chain 11 holds spare_c13_ff0 spare_c13_ff1, chain 15 holds spare_c12_ff2, polarity changed on no chain
   spares 20.85 25 OPEN worst reach in um over 2 levels (mdu_slice PASS 20.32; mdu_top OPEN 20.85); 2 listed misses: mdu_top arrival_local spare_c10_ff0, mdu_top arrival_local spare_c10_ff1; after the change, reported only: mdu_top 25 spares in use, 46 clusters complete, no longer complete c01 c12 c13 c21, worst reach 30.19 um, 892 cells out of reach

Every line equals that of the own checks on the working build
(``excerpts/rev13-own-checks.txt``). The spare check is open, not failed, on the listed miss
of release 1.2 alone: the two flops of the top's cluster c10 arrive 12.1 ps after the mean
of the registers about them at SS against 10 ps (design review, DR-26), in
``signoff/pending`` under the check's key. After the change it reports, and does not fail
on, the four clusters that are no longer complete and the 892 cells out of reach of a
complete one.

Hand-off
--------

``make handoff`` then gathered 27 files from the same build into ``build/handoff``: the GDS,
LEF, final netlist and SPEF at SS, TT and FF of the changed top and of the release 1.2
slice, the Liberty of both levels at SS, TT and FF, each mode's 1.3 constraints of the top
and the slice's constraints, and the 1.3 spare list ``spare_cells.tsv`` with each used
spare's group and net and the spares left in each cluster.

CI
--

``.ci/run`` passed on a fresh clone of commit 983d903 with an empty ``HOME`` in 1,158 s.
Later commits change records and documents only.

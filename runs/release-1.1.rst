Release 1.1
===========

Release 1.1 is commit 56e2378 (tag ``v1.1``). It adds the checkerboard background pass to memory
BIST as a functional ECO on the routed release 1.0 databases (``eco-01-checkerboard``).

The release run
---------------

A fresh clone of commit 7bb784f, with ``build/`` an empty folder beside the clone, ran::

   make signoff SIGNOFF_FLAGS=--release
   make handoff

``make signoff`` builds both levels of release 1.0 from synthesis to GDS, then the ECO of
the slice and of the top (``make eco``), runs the sign-off command on the release 1.1
configurations ``signoff/mdu_slice_eco.toml`` and ``signoff/mdu_top_eco.toml``, and runs the
own checks on their outputs (``make own-checks-1.1``). At a release the command runs every
check, refuses any open item, compares the main figures with ``runs/signoff.csv`` and
plants the faults that are kept for releases.

The release 1.0 and release 1.1 layouts of this build are bit for bit those of the
working build on which the ECO was developed (the same SHA-256 of all four final DEFs).

The figures of ``runs/signoff.csv`` were written by whole runs with ``--record`` on the
same design files in that working build (``eco-01-checkerboard``), because the command
takes ``--record`` only without ``--release``. The top's record run did not find the
slice's own report, and so counted the top's own 27.5 mW as its power. Its power was
therefore recorded again from a run of the ``levels`` and ``power`` checks alone, with
``--record``, on this clean build after its slice run had passed (93.55 mW, with each slice
at its own run's 16.51 mW). That run changed only that figure, in commit 56e2378, which
the clone took in before its top run reached the ``record`` check.

An earlier release run of commit 35f4090 stopped at the slice: ``make eco`` did not write
the patched bench and models, which the slice's bench reads. ``make eco`` writes them since
7bb784f.

Verdicts
--------

::

   SIGNOFF PASS mdu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mdu_top_eco: 32 passed; not applicable: antenna, rebuilt

Both runs passed their ``record`` check, so every main figure lies within 2% of the
recorded one (21 figures of the slice and 22 of the top). Both passed ``frozen`` against
the release 1.0 layouts of the same build and their targets on the size of the change.
The top's ``levels`` check read the slice's passing report of the same run, and its
``faults`` check caught all seven planted faults, the release-only scan fault included.
Short excerpts of both runs are in ``excerpts/release-1.1-slice.txt`` and
``excerpts/release-1.1-top.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mdu_slice``
     - ``mdu_top``
   * - setup slack, all modes, SS
     - +61.3 ps
     - +34.7 ps
   * - hold slack, all modes, FF
     - +10.8 ps
     - +12.1 ps
   * - cells of the final netlist
     - 12,894
     - 20,852 (the top's own logic), 72,428 with four slices
   * - die, core
     - 5,544 um2, 5,207.5 um2
     - 43,594 um2, 42,609 um2
   * - ECO: cells added, removed, resized, moved; nets rerouted
     - 558, 296, 45, 0; 1,447
     - 1,058, 904, 70, 0; 2,978
   * - power on the workload at TT (estimate)
     - 16.51 mW
     - 93.55 mW with four slices
   * - static IR drop VDD / VSS (estimate)
     - 0.55% / 0.51%
     - 1.54% / 1.32%
   * - coverage, lines and branches
     - 100%, 97.9%
     - 98.7%, 95.0%
   * - mutants caught, whole draw and control
     - 27 of 30, 20 of 20
     - 30 of 30, 18 of 20
   * - BIST run, ``clk`` cycles of BIST mode
     - 5,147
     - 5,147

The mutants are drawn from the patched RTL. The top's whole draw and the slice's control
draw were caught in full; the survivors (slice 0, 7 and 15, top control 101 and 108) carry
the same changes as survivors of release 1.0, which ``bench-01-mutants`` argues.

Own checks
----------

``make own-checks-1.1`` ran after both sign-off runs, on their outputs::

   bist 0 0 PASS 32 runs through the TAP and AHB-Lite on the final netlists, 28 planted faults, longest run 5147 cycles of 5147 expected
   flat_timing 10.8516 0 PASS ps, worst at hold capture FF, 8 of 8 runs, 0 nets without parasitics
   floorplan 0 0 PASS failed items over 2 of 2 levels, chain balance included
   ir_peak 2.619 3 PASS VDD estimate
   reset - - PASS no unknown control output after each reset, four-state simulation of the RTL
   scan 0 0 PASS 32 chains in mdu_slice mdu_top
   slvt 0.59 28 PASS

The BIST check planted the four 1.0 classes in four macros and a neighbouring-bit coupling
in every one of the twelve macros through each interface, in opposite directions, on the
final netlists of the top and the four slices together, and each set ``fail`` and exactly
its macro's ``fail_map`` bit. Flat timing read both levels' final netlists and parasitics
at SS and FF in all four modes: setup +29.5 ps at SS and hold +10.9 ps at FF, in the
functional, capture and BIST modes alike. The floorplan check judged each ECO layout at its
placement, without the cells that release 1.0's clock tree and repairs added after
placement.

Hand-off
--------

``make handoff`` then gathered 26 files from the same build into ``build/handoff``: the
GDS, LEF, final netlist and SPEF at SS, TT and FF of both levels, the Liberty of both
levels at SS, TT and FF, and each mode's constraints of both levels. Release 1.0's views
are gathered by ``make handoff-1.0``, which this run did not do.

CI
--

``.ci/run`` (``make ci``, which now also runs the release 1.1 bench under the sign-off
command) passed on a fresh clone of commit f29e000 with an empty ``HOME`` in 1,128 s.
Later commits change records and documents only.

Release 1.0
===========

Release 1.0 is commit 1f4c613. It was built from a clean checkout, with ``build/`` an
empty folder, and run through sign-off and the own checks in one command::

   make signoff SIGNOFF_FLAGS=--release
   make handoff

``make signoff`` builds each level from synthesis to GDS, runs the sign-off command on the
slice and then on the top, and runs the own checks on what they leave. At a release the
command runs every check, refuses any open item, compares the main figures with
``runs/signoff.csv`` and plants the faults that are kept for releases.

The figures of ``runs/signoff.csv`` were written by whole runs with ``--record`` on the same
design files (commit 246ac7a, which differs from 1f4c613 only in ``runs/signoff.csv``,
``tools/README.rst`` and the scan reports that ``release.mk`` now builds). The top's record
run failed on its fault check alone, because a clean build then had no scan reports for
the floorplan check's fault runs to read; ``make signoff`` has written them since. The slice's figures came out unchanged from ``slice-03-signoff``, and the
top's moved with ``top-08-scan-en``.

Verdicts
--------

::

   SIGNOFF PASS mdu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdu_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both runs passed their ``record`` check, so every main figure lies within 2% of the
recorded one (18 figures of the slice and 19 of the top). The top's ``levels`` check read
the slice's passing report of the same run, and its ``faults`` check caught all six
planted faults.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mdu_slice``
     - ``mdu_top``
   * - setup slack, all modes, SS
     - +61.8 ps
     - +64.4 ps
   * - hold slack, all modes, FF
     - +9.9 ps
     - +10.5 ps
   * - synthesized cells
     - 12,848
     - 20,708 (the top's own logic)
   * - die, core
     - 5,544 um2, 5,207.5 um2
     - 43,594 um2, 42,609 um2
   * - power on the workload at TT (estimate)
     - 16.43 mW
     - 93.15 mW with four slices
   * - static IR drop VDD / VSS (estimate)
     - 0.55% / 0.51%
     - 1.54% / 1.32%
   * - coverage, lines and branches
     - 100%, 97.8%
     - 98.8%, 94.9%
   * - mutants caught, whole draw and control
     - 27 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - gate-level runs passing
     - 24 of 24
     - 24 of 24

The full report lines are in ``runs/excerpts/release-1.0-slice.txt`` and
``runs/excerpts/release-1.0-top.txt``.

Exit criteria
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - criterion
     - result in this run
     - where
   * - 1. sign-off in all four modes
     - SIGNOFF PASS at ``mdu_slice`` and ``mdu_top``; the timing checks cover the modes
       ``func``, ``shift``, ``capture`` and ``mbist`` at SS, TT and FF
     - sign-off, both levels
   * - 2. scan shift through every chain on the final netlists
     - all 16 chains of the unit (the top's netlist with the four slices' netlists) and
       the 16 chains of the slice alone shift a pattern with no mismatch and no unknown
     - ``make check-scan``
   * - 3. BIST of all twelve macros, good and with planted faults, through the TAP and
       AHB-Lite, on the final netlists
     - runs ``test=bist_tap`` and ``test=bist_ahb`` pass on the synthesized and final
       netlists from three random starts and from all ones: good memories, then one run
       per macro with a planted fault, each read through MBIST_STATUS and ``bist_status``,
       then a clean run. The top's netlist runs with the slices' RTL, and the slice's
       netlist inside the RTL top
     - sign-off ``gatesim``, items ``final/test=bist_tap`` and ``final/test=bist_ahb`` at
       each level
   * - 4. power and IR marked as estimates
     - every power and IR figure in the README, the integration notes and this record is
       marked as an estimate, because the SRAMs are abstract models
     - README, "Integration notes"

Own checks
----------

``make own-checks`` ran on the two runs' outputs and wrote::

   flat_timing 9.9696 0 PASS ps, worst at hold capture FF, 8 of 8 runs, 0 nets without parasitics
   floorplan 0 0 PASS failed items over 2 of 2 levels, chain balance included
   ir_peak 2.609 3 PASS VDD estimate
   reset - - PASS no unknown control output after each reset, four-state simulation of the RTL
   scan 0 0 PASS 32 chains in mdu_slice mdu_top
   slvt 0.52 28 PASS

Flat timing covered the four modes at SS and FF, with worst setup +60.3 ps (SS) and worst
hold +10.0 ps (FF). The chain table in "Scan chains", regenerated from this run's netlists
with ``make chain-table``, is the committed one.

Faults
------

Every own check but IR at peak has a planted fault in the top's configuration, which the
sign-off command applies to a copy of the project at this run: a lost reset of the
AHB-Lite error flag (reset check), every cell of the top made SLVT (SLVT share), a slice
macro moved off its place (floorplan check), an open scan chain in the slice (chain
check), a core clock cut to 900 ps (flat timing) and a cut scan input in the slice's
netlist (scan shift, at releases only). The run printed ``PASS  faults  6 of 6 items passed``. IR at 1.25 times peak reads the
top's own sign-off report, which the run is still writing when its faults are planted,
so it has no entry; it was seen to fail on a report edited to give the top 2.54%.

Hand-off views
--------------

``make handoff`` then wrote 23 files into ``build/handoff`` from the same build: both GDS,
the LEF of both levels, the slice's Liberty at SS, TT and FF, both final netlists, SPEF of
both levels at the three corners, and the constraints of the four modes for both levels.

What was not run
----------------

- No silicon or tester was involved. Power and IR rest on the abstract SRAM models.
- The BIST fault runs plant two fault classes in each macro, each class in six macros,
  and no intra-word coupling fault (``bench-03-bist-faults``).
- No gate-level run simulates the top's and the slices' final netlists together, apart
  from the scan shift simulation.
- The mutants that survive are argued in ``bench-01-mutants``.

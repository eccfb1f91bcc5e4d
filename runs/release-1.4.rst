Release 1.4
===========

Release 1.4 is commit 8297c1b (tag ``v1.4``). It carries out the first AHB-Lite transfer
after ``hresetn`` rises, made on the metal and via layers of the finished release 1.3 top
by moving eight pins of design cells (``metal-03-rev14``). The slice is release 1.2's.

The release run
---------------

A fresh clone of commit 8297c1b under ``/var/cache``, with an empty ``build/`` folder, ran::

   make signoff SIGNOFF_FLAGS=--release
   make handoff

``make signoff`` builds both levels of release 1.0 from synthesis to GDS, the ECO of both
levels, the spare stage of both levels, the metal-only changes of the top of releases 1.3
and 1.4, runs the sign-off command on ``signoff/mdu_slice_spares.toml`` and
``signoff/mdu_top_rev14.toml``, and runs the own checks on the 1.4 outputs (``make
own-checks-1.4``). At a release the command runs every check, refuses any open item of its
own, compares the main figures with ``runs/signoff.csv`` and plants the faults that are
kept for releases. The run took 8,620 s to the last own check, and the hand-off
54 s more.

The clone did not stand beside the project's lock folder, so the ``lock`` check of both
runs had nothing to compare and was not applicable. ``signoff lock`` in the working tree of
the same commit printed ``LOCK PASS`` (0 of 2 locked files missing or changed).

The figures of ``runs/signoff.csv`` were written by the whole ``--record`` run of
``mdu_top_rev14`` on the same design files in the working build (``metal-03-rev14``). Its
``faults`` check then failed on release 1.3's reset fault, which 1.4 makes obsolete, and
the configuration of this commit plants ``rpl_reset_lost`` in its place. The one fault
planted only at a release, ``scan_input_cut``, was planted by hand on the 1.4 outputs before
this run and gave its expected line (``chain 14 is open at net _00992_``, exit 2).

Results
-------

The release clone rebuilt releases 1.0 to 1.4. Its 85 build outputs (every DEF, GDS, LEF,
Liberty view, netlist and SPEF of both levels of every release, the reference netlists and
both spare lists) are byte for byte those of the working build on which the record runs
were made.

* ``mdu_slice_spares``: SIGNOFF PASS, 29 passed; ``lock``, ``antenna``, ``rebuilt``,
  ``levels`` and ``faults`` not applicable (``excerpts/release-1.4-slice.txt``).

* ``mdu_top_rev14``: SIGNOFF PASS, 31 passed; ``lock``, ``antenna`` and ``rebuilt`` not
  applicable. Among them ``equiv`` against the synthesized 1.4 RTL, ``frozen`` 4 of 4
  against the 1.3 top, ``goals`` (no cell added or moved, 5 nets rerouted), ``crossings``
  19 of 19, ``faults`` 9 of 9 with ``rpl_reset_lost`` and the release-only
  ``scan_input_cut``, and ``record`` 22 of 22 (``excerpts/release-1.4-top.txt``)::

     PASS  faults       9 of 9 items passed, 597 s
     PASS  record       22 of 22 items passed, 0 s
     SIGNOFF PASS mdu_top_rev14: 31 passed; not applicable: lock, antenna, rebuilt

  Setup +35.0 ps and hold +7.3 ps (FF), as in the record run and in release 1.3.

* ``make own-checks-1.4``: every check passed, the spare check open on its two listed
  rows::

     scan 0 0 PASS 32 chains in mdu_slice mdu_top, traced in the netlists
     slvt 0.58 28 PASS
     ir_peak 2.626 3 PASS VDD estimate
     flat_timing 9.8131 0 PASS ps, worst at hold capture FF, 8 of 8 runs, 0 nets without parasitics
     floorplan 0 0 PASS failed items over 2 of 2 levels, chain balance included
     reset - - PASS no unknown control output after each reset, four-state simulation of the RTL
     bist 0 0 PASS 32 runs through the TAP and AHB-Lite on the final netlists, 28 planted faults, longest run 5147 cycles of 5147 expected
     chains 0.88 5 PASS 16 chains of 897 to 905 flops, ..., polarity changed on no chain
     spares 20.85 25 OPEN worst reach in um over 2 levels (mdu_slice PASS 20.32; mdu_top OPEN 20.85); 2 listed misses: mdu_top arrival_local spare_c10_ff0, mdu_top arrival_local spare_c10_ff1; after the change, reported only: mdu_top 25 spares in use, ...

The hand-off (``build/handoff``) holds 27 files: the changed top's GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and each mode's constraints, the slice's release 1.2
views, and the spare list, which marks the 25 spares of release 1.3 (1.4 uses none).

Not run or not covered
----------------------

* The ``lock`` check had nothing to compare in the clone (above).
* CI (``.ci/run`` on a fresh clone with an empty ``HOME``) passed on commit 49c9346, with
  the 1.4 bench and the cell-model checks, in 2,251 s while two sign-off runs shared the
  machine. It was not run by hand on 8297c1b, whose later changes are the record figures,
  documents and the reset check's fault.

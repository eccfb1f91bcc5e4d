Runs
====

One row for each run that decided something. Times are ps at the SS corner for setup
and at FF for hold, from the flow's own timing unless a row says sign-off. Overflow is
in tracks. Areas are placed cell area with the macros, in um2. Each run has its own record beside this
table.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``01-first-synthesis``
     - both
     - synthesis
     - estimate only
     - \-
     - \-
     - \-
     - \-
     - 2,297 slice, 17,177 top
   * - ``slice-01-signoff``
     - slice
     - whole sign-off, FAIL on the function checks and the missing record
     - +49.6
     - 0
     - +9.6
     - 0
     - 0
     - core 5,207.5, cells 2,247.9
   * - ``slice-02-record``
     - slice
     - whole sign-off, OPEN, figures recorded
     - +49.6
     - 0
     - +9.6
     - 0
     - 0
     - core 5,207.5, cells 2,247.9
   * - ``top-01-constraints``
     - top
     - detailed placement, stopped on constraint messages
     - +90.7 (placement)
     - 0
     - \-
     - \-
     - \-
     - 29,962
   * - ``top-02-outline``
     - top
     - placement and trial route, all regions
     - -29.6
     - -29.6
     - \-
     - 218,605
     - \-
     - 30,205
   * - ``top-02-outline``
     - top
     - placement and trial route, without regions
     - +121.2
     - 0
     - \-
     - 408
     - \-
     - 29,628
   * - ``top-03-ssit-pairs``
     - top
     - placement and trial route, SSIT pairs under slices 0 and 3
     - +116.0
     - 0
     - \-
     - 3
     - \-
     - 29,608
   * - ``top-04-route``
     - top
     - first routed top and GDS
     - +41.1
     - 0
     - +8.0
     - 0
     - 0
     - 29,436
   * - ``top-05-signoff``
     - top
     - routed top, whole sign-off started; slack check passed
     - +34.9 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 29,514
   * - ``bench-01-mutants``
     - both
     - coverage and mutants on the final RTL; the top's mutation runs repaired
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``top-06-ir``
     - top
     - IR check with a 5 x 4 bump array, then a 6.25 um M8 and M9 mesh
     - +46.2 (sign-off)
     - 0
     - +10.5 (sign-off)
     - 0
     - 0
     - \-
   * - ``bench-02-bist-start``
     - both
     - refused BIST starts against work in flight; three RTL faults fixed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``slice-03-signoff``
     - slice
     - whole sign-off on the frozen RTL, SIGNOFF PASS
     - +61.8 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0
     - core 5,207.5, cells 2,279.7
   * - ``top-07-signoff``
     - top
     - whole sign-off on the frozen RTL: all checks but one exception item (a pending tool row); figures recorded
     - +48.6 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0
     - core 42,609; the top's own cells 4,362.3
   * - ``bench-03-bist-faults``
     - both
     - BIST runs with a planted fault in each of the twelve macros, RTL and gate level
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``top-08-scan-en``
     - top
     - ``scan_en`` with one arrival in shift, top rebuilt; timing group of sign-off passed
     - +64.4 (sign-off)
     - 0
     - +10.5 (sign-off)
     - 0
     - 0
     - core 42,609; the top's own cells 4,361.1
   * - ``release-1.0``
     - both
     - clean build and release run of both levels, SIGNOFF PASS, own checks pass
     - slice +61.8, top +64.4 (sign-off)
     - 0
     - slice +9.9, top +10.5 (sign-off)
     - 0
     - 0
     - slice core 5,207.5; top core 42,609
   * - ``bench-04-bist-checkerboard``
     - both
     - release 1.1 bench on the patched RTL: neighbouring-bit couplings in all twelve
       macros, March monitor, four broken variants seen to fail
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``eco-01-checkerboard``
     - both
     - release 1.1 as a functional ECO on the finished 1.0 databases; whole sign-off with
       ``--record`` of both ECO configurations
     - slice +61.3, top +34.7 (sign-off)
     - 0
     - slice +10.8, top +12.1 (sign-off)
     - 0
     - 0
     - as 1.0; slice cells 2,304.0
   * - ``release-1.1``
     - both
     - clean build of 1.0, ECO of both levels and release run of the ECO configurations
     - slice +61.3, top +34.7 (sign-off)
     - 0
     - slice +10.8, top +12.1 (sign-off)
     - 0
     - 0
     - slice core 5,207.5; top core 42,609
   * - ``spares-01-clusters``
     - both
     - release 1.2 spare clusters on the finished 1.1 databases; the first build failed
       the spare check in the top's port bands (DR-22); rebuilt on the amended rules,
       whole sign-off with ``--record`` of both release 1.2 configurations, SIGNOFF PASS;
       the spare check fails on two clusters of the top's south-east corner (DR-26)
     - slice +60.7, top +34.7 (sign-off)
     - 0
     - slice +11.0, top +8.1 (sign-off)
     - 0
     - 0
     - as 1.1; slice cells 2,344.9, top cells 4,519.2
   * - ``release-1.2``
     - both
     - clean build of 1.0, ECO and spare stage of both levels, release run of the spare
       configurations (SIGNOFF PASS, 30 and 32 passed); own checks pass, the spare check
       open on its one listed miss
     - slice +61.4, top +34.9 (sign-off)
     - 0
     - slice +11.0, top +8.3 (sign-off)
     - 0
     - 0
     - as 1.2; slice cells 2,345.9, top cells 4,520.7
   * - ``spares-01-clusters`` (third build)
     - both
     - release 1.2 rebuilt with spare clock gates where a cluster's registers are mostly
       gated (DR-26): slice 4 gates, top 16; the spare check passes on the slice and is
       open on the top's c10 alone (listed miss); whole sign-off with ``--record`` of both
       release 1.2 configurations, SIGNOFF PASS
     - slice +61.4, top +34.9 (sign-off)
     - 0
     - slice +11.0, top +8.3 (sign-off)
     - 0
     - 0
     - as 1.1; slice cells 2,345.9, top cells 4,520.7
   * - ``metal-01-trial``
     - both
     - release 1.2 metal-only trial on the rebuilt 1.2 databases: three spare insertions at
       each level and a spare flop on a north-band net at the top, seven long hops and a
       refused change; whole sign-off with ``--record`` of both metal configurations,
       SIGNOFF PASS
     - slice +60.7, top +34.7 (sign-off)
     - 0
     - slice +11.0, top +8.1 (sign-off)
     - \-
     - 0 (router)
     - as 1.2; no cell added or moved
   * - ``metal-01-trial`` (third trial)
     - both
     - the trial's lists written again on the third 1.2 databases and made; six long hops
       re-measured; three refused changes; a flop behind a spare clock gate predicted and
       extracted; whole sign-off with ``--record`` of both metal configurations, SIGNOFF
       PASS
     - slice +61.4, top +34.9 (sign-off)
     - 0
     - slice +11.0, top +8.3 (sign-off)
     - \-
     - 0 (router)
     - as 1.2; no cell added or moved
   * - ``metal-02-rev13``
     - top
     - release 1.3 made on the metal layers of the third 1.2 top: 25 spares of c01, c12,
       c13 and c21 reconnected by a list written by endpoint; one refusal on the register
       bit's hold answered with spare padding; whole sign-off of ``mdu_top_rev13`` with
       ``--record``, SIGNOFF PASS, equivalence with the 1.3 RTL proved
     - +35.0 (sign-off)
     - 0
     - +7.3 (sign-off)
     - \-
     - 0 (router)
     - as 1.2; no cell added or moved
   * - ``release-1.3``
     - both
     - clean build of 1.0, ECO, spare stage and the 1.3 metal-only change; release run of
       ``mdu_slice_spares`` and ``mdu_top_rev13`` (SIGNOFF PASS, 30 and 32 passed, faults 9
       of 9); own checks pass, the spare check open on the c10 miss of 1.2. A first
       declaration at b05e124 failed the release-only scan fault's expected line
     - slice +61.4, top +35.0 (sign-off)
     - 0
     - slice +11.0, top +7.3 (sign-off)
     - \-
     - 0
     - as 1.2; no cell added or moved
   * - ``metal-03-rev14``
     - top
     - release 1.4 made on the metal layers of the 1.3 top: eight pins of design cells
       moved on five nets, no spare used; whole sign-off of ``mdu_top_rev14`` with
       ``--record`` (30 passed, ``faults`` failed on 1.3's reset fault, replaced and passed
       alone) and of ``mdu_slice_spares`` (SIGNOFF PASS), equivalence with the 1.4 RTL
       proved
     - +35.0 (sign-off)
     - 0
     - +7.3 (sign-off)
     - \-
     - 0 (router)
     - as 1.2; no cell added or moved
   * - ``release-1.4``
     - both
     - clean build of 1.0, ECO, spare stage and the metal-only changes of 1.3 and 1.4;
       release run of ``mdu_slice_spares`` and ``mdu_top_rev14`` (SIGNOFF PASS, 29 and 31
       passed, faults 9 of 9); own checks pass, the spare check open on the c10 miss of 1.2
     - slice +61.4, top +35.0 (sign-off)
     - 0
     - slice +11.0, top +7.3 (sign-off)
     - \-
     - 0
     - as 1.2; no cell added or moved
   * - ``bench-05-flush-stall``
     - top
     - a flush with the dispatch pipeline full back to D1 added to ``test=flush``; fails on
       D1 left valid by such a flush, passes in the 1.0, 1.1, 1.3 and 1.4 benches
     - \-
     - \-
     - \-
     - \-
     - \-
     - no layout change

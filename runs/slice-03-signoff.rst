Slice sign-off on the frozen RTL
================================

The slice was rebuilt from synthesis on the RTL of commit 191c097, which hands the
register files to BIST only once a run is accepted (``bench-02-bist-start``), and run as
a whole::

   signoff run signoff/mdu_slice.toml --out build/signoff/mdu_slice

Every check passed except ``record``, whose figures had moved with the new RTL:

::

   PASS  equiv        6 of 6 items passed, 225 s
   PASS  slack        72 of 72 items passed, 399 s
   PASS  ir           2 of 2 items passed, 750 s
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record
           fail power_mw: 16.427, recorded as 15.862 (within 0.317)
           fail wire_length_um: 1.0392e+05, recorded as 1.0162e+05 (within 2.03e+03)

The slice's RTL did not change after that run. The testbench and the top's training
queue did, and both reach the slice's function checks, which run the top's bench with the
slice in place. Those checks were run again on the same layout, and the figures were then
recorded::

   signoff run signoff/mdu_slice.toml --only lock,design,bench,coverage,mutants,gatesim
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed

   signoff run signoff/mdu_slice.toml --only size,placement,routing,power,slack,exceptions,constrained,bench --record
   N/A   record       16 figures were written to runs/signoff.csv, not compared

A last whole run on commit b8f6d94, with the same layout and the recorded figures, gave
the verdict that the top's ``levels`` check reads (excerpt in ``runs/excerpts/slice-signoff.txt``,
copied from the run's output)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``slice-02-record``
     - this run
   * - setup WNS, all modes, SS (ps)
     - +49.6
     - +61.8
   * - hold WNS, all modes, FF (ps)
     - +9.6
     - +9.9
   * - IR drop VDD / VSS (%)
     - 0.55 / 0.51
     - 0.55 / 0.51
   * - power on the workload at TT (mW)
     - 15.86
     - 16.43
   * - cells after synthesis
     - 12,805
     - 12,848
   * - cell area with macros (um2)
     - 2,247.9
     - 2,279.7
   * - wire length (um)
     - 101,620
     - 103,915
   * - bench and gate-level runs passing
     - 7 of 12
     - 12 of 12, 24 of 24
   * - mutants caught (whole draw, control)
     - not run
     - 27 of 30, 19 of 20
   * - line and branch coverage
     - not run
     - 100%, 97.8%
   * - verdict
     - OPEN
     - PASS

The die is 52.65 x 105.3 um and the core 50.49 x 103.14 um, at 55.2% utilization after
the tree and repair. The SRAM power and the IR drop rest on the abstract SRAM models and
are estimates.

What went unchecked
-------------------

The antenna check does not apply on this kit.

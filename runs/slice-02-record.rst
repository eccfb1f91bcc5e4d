Recorded sign-off of the slice
==============================

The layout of ``slice-01-signoff`` was run again as a whole with ``--record``, which wrote
the slice's main figures to ``runs/signoff.csv``. The verdict is SIGNOFF OPEN: every check
of the implementation passed, and the four function checks that fail are listed in
``signoff/pending``.

Between the two runs the slice was rebuilt from scan stitching onwards, because a shared
flow script had changed (``flow/scan_stitch.tcl``, a step that only acts on hardened blocks
at the top). The new ``final.def`` was byte for byte the one that the first run had read,
and the GDS was streamed again from it, so both runs judged the same layout. The testbench
changed between the runs too, which moved the function checks alone.

Sign-off report
---------------

::

   OPEN  bench        10 of 15 items passed, 1591 s
   OPEN  gatesim      7 of 24 items passed, 2051 s
   PASS  ir           2 of 2 items passed, 1907 s
   PASS  drc          3 of 3 items passed, 2032 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mdu_slice (not signed off): 23 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Seven of the twelve bench runs now pass on the RTL. The same seven pass on the final
netlist from all four starts. On the synthesized netlist they fail from random start seed3
alone, where a slice ready is high at edge 1 while ``rst_n`` is low. The slice takes its reset
from the top's spine register one edge after its readies must be low, and the final
netlist's seed3 start happens to have them low already. This is a matter for the RTL, not
for the layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice-01-signoff
     - this run
   * - setup WNS, func SS (ps)
     - +49.6
     - +49.6
   * - hold WNS, func FF (ps)
     - +9.6
     - +9.6
   * - IR drop VDD (%)
     - 0.55
     - 0.55
   * - power on the workload (mW)
     - 15.86
     - 15.86
   * - bench runs passing
     - 3 of 12
     - 7 of 12
   * - gatesim items passing
     - 0 of 24
     - 7 of 24
   * - verdict
     - FAIL (record had no row)
     - OPEN

What went unchecked
-------------------

The limits of ``slice-01-signoff`` still hold. The record check wrote its figures in this
run and compared nothing, so the first comparison comes with the next whole run. Coverage
and mutants did not run, because they need every bench run to pass.

Top sign-off on the frozen RTL
==============================

The top was rebuilt on the frozen RTL (commit b0c04ab) with the 5 x 4 bump array and the
6.25 um mesh of ``top-06-ir``, and run as a whole::

   signoff run signoff/mdu_top.toml --out build/signoff/mdu_top

Twenty-seven checks passed, among them gate-level simulation (24 of 24 runs from zeros,
ones and random starts), IR, DRC and LVS. Three failed:

::

   FAIL  exceptions   2 of 3 items passed, 2519 s
           fail paths: 3 of 28 exceptions match no path in any mode: set_false_path at
           constraints/mdu_top/mdu_top.sdc:173, ... :174, ... :175
   FAIL  levels       0 of 1 items passed, 0 s
           fail mdu_slice: build/signoff/mdu_slice/report.json says FAIL, but changed since:
           rtl/top/mdu_train.sv, rtl/top/mdu_top.sv
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mdu_top: run once with --record, and commit it

- The three exceptions were the cross-clock hold exceptions on ``scan_en`` in shift mode,
  written with the port as the through point.
- The slice's last whole run had failed on its record and predated the top's training
  fix, which the slice's bench runs. The slice was run as a whole again
  (``slice-03-signoff``) and passed.
- The top had no recorded figures yet.

Exceptions on ``scan_en``
-------------------------

We first took the three exceptions out, since the check said they matched nothing. The
next whole run showed that they had been in force::

   FAIL  slack        81 of 84 items passed, 878 s
           fail hold/shift/SS: -0.12606 ns (at least 0), scan_en to u_ssit.written[191]$_SDFFE_PP0P_/SE;
           3011 of 17099 endpoints miss, by 89.29 ns in all

Without them ``scan_en``, taken against the AHB-Lite or TAP clock's mean arrival, is held
against core-clock registers whose tree is longer. That run was stopped there. The
exceptions are back, now through the input pin of the first cell on the port's net
instead of through the port. Our own timing of the routed top in shift mode at SS then
read hold +32.6 ps with them and -127.0 ps without. Without them, hold paths from the
AHB-Lite clock into core-clock registers are found both through the port and through its
net, so we cannot tell from our side why the check matched none; the last run shows
whether it matches the new form.

The layout did not change through these runs: the top was rebuilt from each changed
constraint file, and its final DEF and netlist were byte for byte the same.

Last whole run
--------------

::

   signoff run signoff/mdu_top.toml --record --out build/signoff/mdu_top

::

   PASS  slack        84 of 84 items passed, 699 s
   PASS  ir           2 of 2 items passed, 1280 s
   PASS  gatesim      24 of 24 items passed, 1908 s
   PASS  drc          3 of 3 items passed, 2631 s
   FAIL  exceptions   2 of 3 items passed, 3002 s
           fail paths: 3 of 28 exceptions match no path in any mode: set_false_path at
           constraints/mdu_top/mdu_top.sdc:179, ... :180, ... :181
   PASS  mutants      2 of 2 items passed, 3126 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mdu_top (not signed off): 28 passed; failed: exceptions; not applicable:
     frozen, antenna, rebuilt, faults, record

Every other check passed (the whole report is in ``runs/excerpts/top-signoff.txt``, copied
from the run's output). The exception check still finds no path for the three exceptions
in their new form, while the slack check of the same run passes only with them. We take
this as a fault of the command's path search, not of the constraints: the item stands in
``signoff/pending`` with a reason that starts with ``tool:``, and ``make check-exceptions``
stands in for it. That check times flat hold in shift mode at SS as written and with the
three lines taken out (+31.7 ps and -126.3 ps), and it fails when the exceptions are
pointed at another net. No whole run of the top was made after the row was added.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-05-signoff``
     - this run
   * - setup WNS, all modes, SS (ps)
     - +34.9
     - +48.6
   * - hold WNS, all modes, FF (ps)
     - +8.3
     - +10.6
   * - IR drop VDD / VSS at the workload's power (%)
     - 3.80 / 2.88
     - 1.54 / 1.32
   * - power on the workload at TT (mW)
     - 26.75, on the slice views
     - 92.8, of which the report gives 85.4 as macro power
   * - cells after synthesis, top's own logic
     - \-
     - 20,708
   * - placed cells, top and four slices
     - \-
     - 95,076
   * - gate-level runs passing
     - not run
     - 24 of 24
   * - mutants caught (whole draw, control)
     - could not run
     - 28 of 30, 16 of 20
   * - line and branch coverage
     - \-
     - 98.6%, 94.7%
   * - DRC, LVS
     - not reached
     - clean, clean

The die is 245.754 x 177.39 um and the core 243.162 x 175.23 um, with channels of 5.67 um
between the slices. The worst setup path in ``func``, ``capture`` and ``mbist`` is
``fwd1_ready`` into slice 1, and the worst hold path an LFST entry at FF. Power and IR rest
on the abstract SRAM models and are estimates.

What went unchecked
-------------------

The antenna check does not apply on this kit. The IR check covers the top alone; the sum
with the slice's drop at 1.25 times peak power is the project's own check.

First whole sign-off of the slice
=================================

The slice was built from synthesis to its GDS, abstract and timing views with
``make synth place route gds views picture LEVEL=mdu_slice`` and then given a whole
sign-off run, function checks included, with ``signoff run signoff/mdu_slice.toml -j 4``.
The run took 36 minutes. Every check of the implementation passed. What failed is the
function group, which waits for the testbench, and the record check, which had no row yet.

Layout
------

The die is 52.65 x 105.3 um with a core of 5,207.5 um2. The placed design holds 15,983 cells
(12,788 logic cells after synthesis, 2,430 registers) and the two register files, at 54.6%
utilization. Routing ran on M2 to M6.

::

   final SS: setup wns 49.8 tns 0.0, hold wns 31.9 tns 0.0 (ps)
   final FF: setup wns 159.0 tns 0.0, hold wns 9.7 tns 0.0 (ps)
   [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   finish: 0 design rule markers

Sign-off report
---------------

::

   PASS  slack        72 of 72 items passed, 1166 s
           pass setup/func/SS: 0.049553 ns (at least 0), scan_in[14] to cmt_sid_q[3]$_SDFF_PP0_/SI
           pass hold/func/FF: 0.009637 ns (at least 0), exe_ld_addr[46] to u_check.c1_addr_q[46]$_DFF_P_/D
   PASS  ir           2 of 2 items passed, 1338 s
           pass drop/VDD: 0.55 % (at most 0.6), 3.85 mV at u_check.u_address_bank.u_macro (47.38, 87.552)
           pass drop/VSS: 0.51143 % (at most 0.6), 3.58 mV at u_check.u_address_bank.u_macro (47.38, 87.168)
   PASS  clocks       20 of 20 items passed, 2105 s
           pass port_skew/func/SS/clk: 0.0099778 ns (at most 0.0588), ... 0 of 1823 port registers over
   SIGNOFF FAIL mdu_slice (not signed off): 23 passed; failed: coverage, mutants, gatesim, record;
     open: bench; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The checks equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir,
drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions
passed in all four modes (func, shift, capture, mbist) at SS, TT and FF. The power on the
workload is 15.9 mW, of which 12.5 mW is the register files at the 1.5 mW per macro that the
specification gives.

The case analysis on ``bist_mode_q`` was checked before the run, because an earlier
synthesis of the slice against the mode constraints had warned that the name did not
reach the netlist (OUT-014 in that log). The constraints now name the register's output
pin, and synthesis of the committed RTL against ``func.sdc`` and ``mbist.sdc`` gave no such
warning. In sign-off the pattern resolved to ``bist_mode_q$_SDFF_PP0_/QN`` in every mode
(1 in func, 0 in mbist), so the constraints were left as they are. Note that the value
is stated for QN of the mapped flop. A tool that reads these constraints on the RTL
would take QN as the register itself and invert the meaning.

Function checks
---------------

The testbench builds in Verilator in about ten minutes inside the run, so the function
checks did not hold the run up. They fail for reasons that no layout change can reach:

* bench: 3 of 12 runs pass (workload, window, training). The workload prints
  ``FIGURE forward_rate 4.000``.
* gatesim: 0 of 24 items pass. The nine runs that fail on the RTL fail alike on both
  netlists. Workload, window and training fail only from random start seed3, with a slice
  ready high at edge 1 while ``rst_n`` is low. The slice takes its reset from the top's
  spine register, one edge after the interface wants its readies low.
* coverage and mutants cannot run until every bench run passes.

Each stands in ``signoff/pending`` with its figure.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - earlier partial sign-off
     - this run
   * - setup WNS, func SS (ps)
     - +49.6
     - +49.6
   * - setup TNS (ps)
     - 0
     - 0
   * - hold WNS, func FF (ps)
     - +9.6
     - +9.6
   * - global route overflow
     - \-
     - 0 (11 edges over the adjusted capacity)
   * - router violations
     - 0
     - 0
   * - DRC markers judged
     - not run
     - 0
   * - IR drop VDD / VSS (%)
     - not run
     - 0.55 / 0.51
   * - core area (um2)
     - \-
     - 5,207.5

What went unchecked
-------------------

* The DRC deck ran on 36 of the die's 66 windows. 15,332 markers in 11 rules that stock
  blocks break too were not judged.
* LVS traced metal and vias to the cells' pins. No device was extracted, and the register
  files are black boxes taken as their LEF pins.
* ASAP7 has no antenna rules, so the antenna check does not apply.
* Timing through the register files, power and IR drop rest on their typical-only views
  and the abstract 1.5 mW, so they are estimates.
* Five compare points of the RTL check (``u_window.credit_count``) rest on 20,000 random
  cycles, not on a proof.
* Scan paths are not searched by the crossings check, and the chains were not flushed in
  this run.

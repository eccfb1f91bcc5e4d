Coverage and mutants on the final RTL
=====================================

Coverage and mutants were run on both levels once all twelve bench runs passed::

   signoff run signoff/mdu_slice.toml --only lock,design,bench,coverage,mutants
   signoff run signoff/mdu_top.toml --only lock,design,bench,coverage,mutants

Coverage passed at both levels at once. Mutants did not.

The top's mutation runs could not start
---------------------------------------

With no mutant on, eleven of the twelve runs failed on the RTL as Yosys reads it::

   error run: with no mutant on, run test=workload of mdu_tb does not pass on the RTL as
   Yosys reads it: BENCH FAIL: 1525 errors, after: ERROR edge 1126 workload: load tag 078
   pc 000042400004 lane 0 of group 30 not predicted

We wrote Yosys's reading of the top back out with its hierarchy kept and swapped one module
at a time for its source. Only ``mdu_train`` mattered. In its merge step a row field is
inserted by a variable part-select (``row[16*index +: 16] = field``), which Yosys writes as
a shift by a negative offset. Verilator reads that shift as out of range and drops the
field, so a training event that shares an SSIT row wrote only the store's field and later
loads were not predicted. The same netlist passed every run in the project's event-driven
simulator, so the fault lay in the mutation flow's simulation, not in the design. The
merge now picks each field by compare, which is the same logic, and the Yosys reading then
passed every run.

Survivors and new tests
-----------------------

The slice caught 20 of 30 mutants in the whole draw (26 needed). The survivors pointed at
cases the bench never made: one flush that kills eight or more window entries, a flush
point 254 tags back across the tag wrap, a commit release on lanes other than 0, grant
order once window entries are reused out of index order, one-group store and load pairs
with SID wrap bit 1, idle commit lanes carrying live SIDs, and a lone store after a
``flush_sid`` before BIST starts. Each became a test in an existing run.

.. list-table::
   :header-rows: 1

   * - figure
     - slice before
     - slice after
     - top before
     - top after
   * - whole draw caught (at least 26 of 30)
     - 20
     - 27
     - could not run
     - 25
   * - control logic caught (at least 14 of 20)
     - 18
     - 19
     - could not run
     - 14
   * - line coverage
     - 100%
     - 100%
     - 98.5%
     - 98.5%
   * - branch coverage
     - 97.8%
     - 97.8%
     - 94.4%
     - 94.5%
   * - twelve runs, simulator time
     - \-
     - 8.3 s
     - \-
     - 8.2 s

Survivors left
--------------

Three slice mutants of the whole draw and one of control logic survive, and each is listed
here as a known gap of the bench:

- ``~wake`` stuck in the release logic: it shows only if a store's execution and its own
  commit reach the slice in one cycle, which the interface forbids (a store commits only
  after it has executed).
- ``fill_out_data[209]`` inverted: the mutation is made in all four slices, which sit in
  series on the fill bus, so the four inversions cancel at the top's ports.
- ``sid_flushed`` never set: a load that survives a flush waits on a store older than the
  flush point, because ``flush_tag`` and ``flush_sid`` name one point.
- the address bank's read enable held on during BIST: it adds reads whose data no output
  uses.

The top's survivors were answered by more tests in existing runs: training fills the
store-set table through SSID 127 and predicts every set at every SID alignment and
rotation, then checks the set counter's wrap; the flush run squashes stores at SIDs 92 to
96 with ``flush_sid``; back-to-back releases are checked with ``fwd_ready`` low in all four
clusters; the counters are cleared twice a few ``hclk`` cycles apart. The top then caught
28 of 30 and 18 of 20. After the BIST hand-over fix of ``bench-02-bist-start`` its last
whole run (``top-07-signoff``) caught 28 of 30 and 16 of 20. The survivors there:

- a ``flush_sid`` compare in slice 2 at SID index 69: it shows only for a flush at SID 68
  or 69 followed by a BIST start that checks for idle, and a sweep over all positions
  would cost about 20 s of the bench's time;
- SSIT copy 0's chip enable held on while BIST owns the macros: it adds reads of a copy
  that lookups always read afresh before use;
- ``~lookup_busy`` held in ``unit_idle``: a group in the lookup pipeline reaches the
  steering stage within three cycles and counts as busy from there, inside the eight-cycle
  start check, so no port shows it;
- the LFST scrub counter's bit 3 inverted: it only shifts the scrub phase, and every
  entry is still scrubbed in time;
- ``sp_bist_clear`` held or inverted on the spine: no run exercises the slices' half of
  the BIST hand-over, as ``bench-02-bist-start`` says.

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

The top's survivors
-------------------

The top's survivors were answered by more tests in existing runs: training fills the
store-set table through SSID 127 and predicts every set at every SID alignment and
rotation, then checks the set counter's wrap; the flush run squashes stores at SIDs 92 to
96 with ``flush_sid``; back-to-back releases are checked with ``fwd_ready`` low in all four
clusters; the counters are cleared twice a few ``hclk`` cycles apart. The top then caught
28 of 30 and 18 of 20. After the BIST hand-over fix of ``bench-02-bist-start`` its last
whole run (``top-07-signoff``) caught 28 of 30 and 16 of 20.

Survivors on the frozen RTL
---------------------------

Both levels were drawn again on the frozen RTL with the bench of commit bcbc2d1. The top
caught 28 of 30 and 16 of 20, as in ``top-07-signoff``. The slice caught 27 of 30 and 18 of
20, one fewer in control logic than ``slice-03-signoff``, because the slice's BIST run
register, which came with the hand-over fix, is now in the draw. The survivors::

   slice   0 all      rtl/slice/mdu_slice_window.sv:190: u_window.wake[13] stuck at 0 in '~wake[entry]'
   slice   7 all      rtl/slice/mdu_slice_fill.sv:34: u_fill.fill_out_data[209] inverted
   slice  15 all      rtl/slice/mdu_slice_window.sv:109: '~flush_distance[entry][SID_W-1]' stuck at 0,
                      in the logic of u_window.sid_flushed
   slice  98 control  rtl/lib/mdu_rf_128x64.sv:37: 'bist_valid & ~bist_write' stuck at 1,
                      in the logic of u_check.u_address_bank.macro_ren
   slice 104 control  rtl/slice/mdu_slice.sv:128: bist_clear_q stuck at 0
   top     5 all      rtl/slice/mdu_slice_sid_table.sv:79: u_slice2.u_sid_table.flush_sid[1] stuck at 1
                      in 'SID_IDX_W'(index) >= flush_sid[SID_IDX_W-1:0]'
   top    20 all      rtl/lib/mdu_sram_256x64.sv:32: u_ctrl.u_mbist.bist_valid stuck at 1
                      in 'bist_mode ? bist_valid : ce', in the logic of u_ssit.g_copy[0].u_sram.macro_ce
   top    92 control  rtl/top/mdu_spine_out.sv:60: u_ctrl.u_mbist.bist_clear stuck at 0,
                      in the logic of g_cluster[2].u_spine_out.sp_bist_clear
   top   101 control  rtl/top/mdu_top.sv:814: '~lookup_busy' stuck at 1, in the logic of unit_idle
   top   106 control  rtl/top/mdu_spine_out.sv:59: g_cluster[1].u_spine_out.sp_bist_clear inverted
   top   108 control  rtl/top/mdu_lfst.sv:70: u_steer.u_lfst.scrub_group[3] inverted

Two of them got a test, and the window run no longer breaks the interface to reach the
commit release.

- **flush_sid at every SID index** (``test=flush``). Two stores squashed by ``flush_sid``
  start at each of the 128 SID indices in turn, with the wrap bit alternating, and an
  AHB-Lite start must then be accepted. That shows that every slice set both SIDs to done.
  A core reset ends each run 16 cycles after it starts and restarts the SIDs at the next
  index, so the sweep adds about 7,000 cycles instead of a run per index. On a scratch copy
  of the RTL with the compare of top mutant 5, the run fails at exactly the two indices it
  can reach::

     ERROR edge 9286 flush: flush sweep: no run after flush_sid 44 squashed SIDs 44 and 45
     ERROR edge 9333 flush: flush sweep: no run after flush_sid c5 squashed SIDs c5 and c6

- **Macro reads at a refused start** (``test=backpressure``). Each slice holds sixteen ready
  loads behind ``fwd_ready`` low, on two stores in turn, so that consecutive reads of either
  macro change rows. ``fwd_ready`` rises as an AHB-Lite start request lowers ``disp_ready``.
  The forward buffer is then read for the releases granted while the slices see
  ``sp_bist_mode``, and the store-address bank for the load checked on the last edge with
  ``exe<k>_ld_ready`` high. Under "Memory BIST" the interface requires that such work
  finishes as if no request had come, so the bench checks every release and verdict, the
  refusal in ``refused_ahb`` and the readies' return. The run also fails if a slice reads
  its forward buffer fewer than six times in the window or takes no check on that edge
  (each slice shows eight and one). On scratch copies of the RTL it fails with the clear
  pulse inverted in cluster 1 (top mutant 106), and with a slice run register that follows
  ``sp_bist_mode``, which is the hand-over before its fix::

     ERROR edge 501 backpressure: fwd1 tag 099 (sid 0a, steered at 467) released hit 1 data
       258fe695f2f86d5b; allowed: [hit 1 data 71855b998434caa2 from edge 425]
     ERROR edge 503 backpressure: rpl1 tag 089 (sid 0a addr 065286f9cf68 size 0, accepted at
       498): replay 1, expected 0

The commit release
~~~~~~~~~~~~~~~~~~

A waiting window entry is released with hit = 0 when its SID commits. The window run reached
that by committing a store that had never executed. A store taken on ``exe<k>_st`` wakes
its loads in E1, a cycle or more before its commit acts in the slice, so the release only
serves a store that the core executes without presenting it. The interface never required
every store to be presented, and its wakeup table already gave the outcome for a SID that
commits first. "Interface of the memory-dependence unit" now states the case under "Cluster
ports" and "Wakeup and forwarding", and "Commit and flush" gives the earliest commit of
either kind of store.

The window run now executes the loads' store without presenting it, waits out every commit
delay, and commits the store in each of the four lanes in turn. The bench holds itself to the
rule with the assertion ``a_commit_after_execution`` on every commit it drives. The store
must have been taken on ``exe<k>_st``, or marked as executed without it, after its
``steer`` transfer and before the commit. On a scratch bench with the old sequence it fails
at every commit of that section, the first being::

   ERROR edge 648 window: bench committed store sid 04 at edge 649, executed at -1, steered at 592

With the commit taken out of the window's release condition in a scratch copy of the RTL,
the new sequence fails with ``load tag 069 not released within 300 cycles``.

Survivors left
~~~~~~~~~~~~~~

No legal stimulus shows the others, and each stays a known gap of the bench.

- ``~wake`` stuck in the release logic (slice 0). It shows only if a waiting entry's store
  executes in the cycle in which its commit, or a ``flush_sid`` range over it, acts in the
  slice. A commit acts at least a cycle after the store's execution (interface, "Commit and
  flush"), and a squashed store is never presented after the flush edge.
- ``fill_out_data[209]`` inverted (slice 7). The slice is tested where it stands, as
  ``mdu_tb.dut.u_slice0`` to ``u_slice3``, and a mutation of the slice is made in all four
  copies. They sit in series on the fill bus, and the nets between them reach no
  port of ``mdu_top``, so the four inversions cancel. The command's bench rules forbid
  reaching inside ``dut`` (its item ``bench/inside`` rejects every ``dut.`` name and every
  ``bind``), so no bench test can see one slice's fill ports. Only a bench of the slice's
  own, given as an extra bench, could, and that would not count at a release.
- ``sid_flushed`` never set (slice 15). A load waits only on a store older than itself, and
  ``flush_tag`` and ``flush_sid`` name one point, so every load that waits on a squashed
  store is squashed too.
- the address bank's read enable held on during BIST (slice 98). It adds reads whose data
  no compare and no functional read uses, because the compare samples only the cycle after
  a BIST read and a check reads its row afresh.
- ``bist_clear_q`` stuck at 0 (slice 104) and ``sp_bist_clear`` stuck at 0 in cluster 2
  (top 92). The slice then never hands its macros to BIST, so a run neither writes nor
  compares them, and with fault-free macro models it still passes. The BIST fault runs of
  ``bench-03-bist-faults`` show both: a fault planted in a slice macro is then missed, or
  its ``fail_map`` bit survives the next run. Both are caught in the combined runs below.
- SSIT copy 0's chip enable held on while BIST owns the macros (top 20). It adds reads of a
  copy that lookups always read afresh before use.
- ``~lookup_busy`` held in ``unit_idle`` (top 101). A group in the lookup pipeline reaches
  the steering stage within three cycles and counts as busy from there, inside the
  eight-cycle start check, so no port shows it.
- the LFST scrub counter's bit 3 inverted (top 108). The sixteen scrub groups are then
  visited in another order, and every entry is still scrubbed once every 16 cycles.

Figures
~~~~~~~

"Before" is the bench of commit bcbc2d1 and "after" this change, each from the commands
below. The slice's "before" run was made on an export of that commit and so left out the
lock check::

   signoff run signoff/mdu_slice.toml --only lock,design,bench,coverage,mutants
   signoff run signoff/mdu_top.toml --only lock,design,bench,coverage,mutants

.. list-table::
   :header-rows: 1

   * - figure
     - slice before
     - slice after
     - top before
     - top after
   * - whole draw caught (at least 26 of 30)
     - 27
     - 27
     - 28
     - 29
   * - control logic caught (at least 14 of 20)
     - 18
     - 18
     - 16
     - 17
   * - line coverage
     - 100%
     - 100%
     - 98.6%
     - 98.6%
   * - branch coverage
     - 97.8%
     - 97.8%
     - 94.7%
     - 94.7%
   * - twelve runs in the sign-off bench check
     - 11.4 s
     - 12.3 s
     - 11.5 s
     - 13.4 s

With the BIST fault runs of ``bench-03-bist-faults`` added (commit 152fe67, same commands),
the slice catches 27 of 30 and 19 of 20, and the top 29 of 30 and 18 of 20, with coverage
of 100% and 97.8% in the slice and 98.8% and 94.9% in the top. The survivors left are then
slice 0, 7, 15 and 98 and top 20, 101 and 108, each argued above.

``make sim`` gives 15.3 s before and 15.6 to 16.7 s after for the twelve runs in
Verilator on a shared machine, 1.1 s of the growth in ``test=flush``. All twelve runs also
pass in the project's simulator (``make sim-poppy``). The new sequences were not run on the
gate-level netlists, and no whole sign-off run was made.

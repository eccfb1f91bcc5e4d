Test access
===========

The unit is tested on the tester through 16 full-scan chains, and its twelve SRAM macros
are tested by a March C- controller in the top. The controller is started and read
through the TAP, on the tester or in the system, and through the AHB-Lite registers in
the system. Ports and registers are defined in "Interface of the memory-dependence
unit", which this note relies on and does not repeat.

Scan
----

Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``. It passes a segment of the top's
flops first, then one segment in each of slices 0 to 3 in that order, and leaves through
``scan_out[k]`` after slice 3.

* The top segment holds flops of ``clk``, ``hclk`` and ``tck``, grouped by clock, core
  clock first. A ``DLLx1`` lockup latch is placed at every change of clock
  (``u_lockup_<k>_<n>``) and at the end of the segment (``u_lockup_<k>``).
* Every slice carries 16 segments, one per chain, all on ``clk``. Each ends in its own
  lockup latch ``u_lockup_<k>`` before the slice's ``scan_out[k]``.
* A lockup latch is clocked by the flops before it and is transparent while that clock
  is low, so the next flop takes the data half a cycle later. It adds no shift cycle.

We stitch the chains in placement order after global placement. The per-chain segments,
flop counts, lengths, lockup latches and inversion are listed in "Scan chains", which is
generated from the final netlists (see `Regenerating the chain list`_). A full load takes
as many shift cycles as the longest chain holds flops, about 9 us at the 10 ns shift
period.

Inverting chains
~~~~~~~~~~~~~~~~

The scan flops (``SDFHx*``) have an inverted output only, and the chain is wired from
``QN`` to the next ``SI``. A segment with an odd number of flops therefore inverts the
data, and a chain inverts when its flops and inverters together are odd in number. The
pattern generator must take the inversion from the netlist or from the "inverted" column
of "Scan chains". That column is traced on the final netlist, through any buffer or
inverter that timing repair added.

Flops outside the chains
~~~~~~~~~~~~~~~~~~~~~~~~

Only rising-edge flops without asynchronous pins are swapped for scan flops. Seven flops
of the top keep their cells and are in no chain. The slices have none.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - instance
     - cell
     - reason
   * - ``u_ctrl.u_core_reset_sync.u_reset_stage1``, ``u_reset_stage2``
     - ``DFFASRHQNx1``
     - asynchronous assertion of ``rst_n``
   * - ``u_ctrl.u_ahb_reset_sync.u_reset_stage1``, ``u_reset_stage2``
     - ``DFFASRHQNx1``
     - asynchronous assertion of ``hresetn``
   * - ``u_ctrl.u_tap_reset_sync.u_reset_stage1``, ``u_reset_stage2``
     - ``DFFASRHQNx1``
     - asynchronous assertion of ``trst_n``
   * - ``u_ctrl.u_tap.tdo_q$_DFF_N_``
     - ``DFFLQNx1``
     - falling-edge ``tdo`` register of the TAP

With ``test_mode`` high the reset synchronizers are bypassed, so their flops do not act
on the logic under test. The ``tdo`` register and the logic in front of it are observed
only at ``tdo`` and are covered by the TAP sequences below, not by scan.

The spare flops placed in release 1.2 are scan flops, and they stay on no chain until a
change uses them. Release 1.3 puts three of them on the top's chains: the ``train_dis``
register on ``hclk`` and the two stages of its synchronizer on ``clk``. Each is inserted
by metal alone next to a flop of its own clock near it, with the first stage directly
before the second, and no lockup latch is added.

Tester timing
~~~~~~~~~~~~~

In shift one tester source drives ``clk``, ``hclk``, ``tck`` and ``scan_en``, so the
three clocks have their rising edges together and the unit times them as one clock. In
capture the clocks run at their functional periods. Times in the table are counted from
the rising edge at the core clock's mean arrival at the unit's registers, which lags the
``clk`` port by the insertion delay given under "Clocks" in "Integration notes".

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - signal
     - shift
     - capture
   * - ``clk``, ``hclk``, ``tck``
     - 10 ns, high for the first 5 ns, one source
     - 1.176, 2.5 and 20 ns, one clock pulsed per capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1, arriving no later than 4.0 ns after the edge
     - 0, falling no later than 4.0 ns after the last shift edge, held through capture
   * - ``scan_in``
     - arriving no later than 4.0 ns after the edge, held until the next edge
     - not used
   * - ``scan_out``
     - valid from 6.0 ns after an edge until the next edge
     - not used
   * - ``rst_n``
     - 1
     - driven like data, arriving no later than 0.1 ns after the edge
   * - ``hresetn``, ``trst_n``
     - 1
     - changed only while their own clock is stopped, and at least 1.2 ns before its
       next rising edge

``scan_en`` has one arrival for the whole unit. The flops and clock gates on the
``hclk`` and ``tck`` trees, whose insertion delays are shorter than the core clock's,
take it against the core clock's mean arrival too. The clock gates (``ICGx*``) take
``scan_en`` as their test enable, so every gated register receives the shift clock. In
capture the gates follow their functional enables.

``scan_out`` changes after the falling edge, because every chain ends on the lockup latch
of slice 3. The tester strobes it between 6.0 ns after one rising edge and the next
rising edge.

``scan_en`` reaches the slices through a buffer tree and not through the spine
registers, so a capture pulse can follow the fall of ``scan_en`` at the next edge of the
10 ns shift clock. Its paths to the ``SE`` pins are timed in ``shift`` only, so the
capture pulse must not come earlier than that edge.

With ``test_mode`` high each reset port drives its domain directly, because the
synchronizers are bypassed. ``rst_n`` is then timed like a core-clock input, and the
tester can use it in capture like data. ``hresetn`` and ``trst_n`` are timed only as
asynchronous inputs bounded by one core period.

The three clocks are asynchronous in capture and meet only in the synchronizers. To
avoid capturing a synchronizer input launched from another clock, each capture pulses
one clock.

Timing modes
~~~~~~~~~~~~

Each mode has its own constraint file per level. Constants are set by case analysis,
and "free" means that the signal is left live and timed.

.. list-table::
   :header-rows: 1
   :widths: 12 28 12 12 14 22

   * - mode
     - clocks (ns)
     - ``scan_en``
     - ``test_mode``
     - BIST select
     - timed paths
   * - ``func``
     - 1.176, 2.5, 20, asynchronous
     - 0
     - 0
     - off
     - functional paths
   * - ``shift``
     - 10, all three from one source
     - free
     - 1
     - free
     - shift paths through the lockup latches, and ``scan_en``
   * - ``capture``
     - 1.176, 2.5, 20, asynchronous
     - 0
     - 1
     - free
     - at-speed capture with the synchronizers bypassed
   * - ``mbist``
     - 1.176, 2.5, 20, asynchronous
     - 0
     - 0
     - on
     - SRAM paths through the BIST multiplexers at 850 MHz

The BIST select is the BIST mode register (``u_ctrl.u_mbist.bist_mode`` in the top,
``bist_mode_q`` in the slice). It has only an inverted output, so "off" is set as
``QN`` = 1 and "on" as ``QN`` = 0.

Outside ``shift`` the top sets ``scan_en`` to 0 at the ``SE`` pins of its own flops and
clock gates and not at the port. The slices' timing model cannot carry a constant in
from its pins, so the port, the slices' ``scan_en`` pins and the spine registers that
drive the slices stay live, and ``scan_en`` is timed there as a ``clk`` input. The
slice has no ``test_mode`` port, and its ``capture`` mode differs from ``func`` only in
the BIST select. The ``flow`` and ``views`` constraint files serve the build only.

Regenerating the chain list
~~~~~~~~~~~~~~~~~~~~~~~~~~~

"Scan chains" is written by ``scripts/chain_table.py`` through a make target, from the
final netlists of both levels as they stand in the build folder::

   make chain-table
   make chain-table BUILD_ROOT=/path/to/build CHAIN_TABLE=/tmp/scan_chains.rst

The target builds nothing. The script reads ``final.v`` and ``scan_chains.tsv`` (the
stitching order) of each level. It traces every chain of the netlist from ``scan_in[k]``
through buffers, inverters, scan flops, lockup latches and slices to ``scan_out[k]``, and
follows each clock pin back through the clock tree to its port. It stops with a message
and exit status 1, and writes nothing, when:

* a netlist or a stitching report is missing, or a level has other than 16 scan ports
  each way
* a chain is open, forks, passes an element twice or leaves through another chain's
  port
* the traced chain differs from the stitching order in any element or clock, or in its
  count
* a change of clock has no lockup latch, or a latch is on another clock than the flops
  before it or is not named for its chain
* an element of a chain takes the falling edge of its clock
* a chain does not pass slices 0 to 3 in order at its own index
* a scan flop of the netlist is on no chain, or the chain lengths are more than 5% apart

The document names the SHA-256 prefix of each netlist it was generated from.

Memory BIST
-----------

A run tests all twelve macros in parallel. The macro numbering in ``fail_map`` and the
layout of the status word are given in the interface, under "BIST status word".

TAP instructions
~~~~~~~~~~~~~~~~

The instruction register has 4 bits and captures 0001. Every data register shifts least
significant bit first. ``tdo`` changes on the falling edge of ``tck``, is sampled by the
tester at the next rising edge and is 0 outside Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 30 30

   * - code
     - instruction
     - length
     - Capture-DR
     - Update-DR
   * - 0001
     - IDCODE
     - 32
     - 0x10AC5001 in releases 1.0 to 1.2, 0x20AC5001 in release 1.3
     - nothing
   * - 1000
     - MBIST_CTRL
     - 1
     - 0
     - requests a run when the bit is 1
   * - 1001
     - MBIST_STATUS
     - 32
     - the ``tck`` copy of the BIST status word
     - nothing
   * - 1111 and all others
     - BYPASS
     - 1
     - 0
     - nothing

IDCODE is the instruction after a TAP reset. IDCODE and MBIST_STATUS share one 32-bit
shift register, and the one-bit registers use its bit 0.

Run length
~~~~~~~~~~

An accepted run holds the BIST mode for 2,586 ``clk`` cycles, 3.04 us at 850 MHz.
``busy`` is set for the last 2,578 of them. We counted the cycles from the controller's
state machine, one row per state, from the edge at which it leaves idle.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - state
     - ``clk`` cycles
     - what sets the count
   * - CHECK
     - 8
     - idle check, ``CHECK_CYCLES``. ``busy`` rises at its last edge.
   * - CLEAR
     - 1
     - fail bits of the slice wrappers cleared
   * - MARCH
     - 2,560
     - one operation a cycle over 256 rows: ascending w0 (256), ascending r0 w1,
       ascending r1 w0, descending r0 w1, descending r1 w0 (512 each), ascending r0
       (256)
   * - DRAIN
     - 16
     - ``DRAIN_CYCLES``, for the slices' fail bits to return over the spine
   * - FINISH
     - 1
     - ``busy`` and the BIST mode fall, ``done``, ``fail`` and ``fail_map`` are set

The bench runs ``bist_tap`` and ``bist_ahb`` confirm the counts. With a monitor bound to
the controller, each of their eleven accepted runs held the BIST mode for 2,586 cycles
and ``busy`` for 2,578, and each refused request held the BIST mode for the 8 cycles of
the check.

Before CHECK the request crosses into the core clock. A write of ``bist_ctrl`` reaches
the controller within 2 ``hclk`` and 4 ``clk`` cycles of its data phase. An Update-DR
with the start bit reaches it within 2 ``tck`` and 4 ``clk`` cycles.

The functional readies fall as soon as the request reaches the core clock, and stay low
through the check. A request is refused, and the readies rise again, when the unit is
not idle at any point of the check, or when a run or another check is in progress. The
unit is idle when no window entry is held in any slice, no SID is allocated or written,
and the dispatch pipeline and the training queue are empty. Dispatch must therefore be
stopped and the unit drained before a request. Commits and flushes still act during a
run. At its end the unit is as after a core reset, and all trained predictions are lost.

A request that arrives within 16 ``clk`` cycles of the end of a core reset waits until
then, and is accepted because the unit is idle. When requests from the TAP and from
AHB-Lite arrive in the same cycle, the TAP request starts the run and the AHB-Lite
request is refused.

Reading the result
~~~~~~~~~~~~~~~~~~

The status word is copied from the core clock to ``hclk`` and to ``tck``, so a read may
return a copy taken before the request arrived. ``done`` stays set from any earlier run
and the refusal bits stay set from any earlier refusal. The first read must therefore
come after the crossing of the request, the whole run and the copy of the status. That
is 3.1 us (1,240 ``hclk`` cycles) after an AHB-Lite write, which leaves the copy at most
12 ``hclk`` cycles old, and 3.4 us (170 ``tck`` cycles at 20 ns) after the TAP's
Update-DR, which leaves about 9 ``tck`` cycles for the copy. In the first run of each
bench test the finished status reached the ``hclk`` copy 3.06 us after the write, and the
``tck`` copy 3.16 us (158 ``tck`` cycles) after Update-DR. After the wait the status is
read as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - status
     - meaning
   * - refusal bit of the requesting side set
     - refused, the unit was not idle or a run was in progress
   * - ``busy`` = 1
     - still running, read again
   * - ``busy`` = 0, ``done`` = 1, refusal bit clear
     - finished, ``fail`` and ``fail_map`` hold the result

``fail`` and ``fail_map`` are cleared when a run starts, so after a finished run they
belong to that run.

Through AHB-Lite
~~~~~~~~~~~~~~~~

1. Write 0x1 to ``bist_ctrl`` (0x08).
2. Wait at least 3.1 us (1,240 ``hclk`` cycles).
3. Read ``bist_status`` (0x0C) until ``busy`` (bit 0) is 0 and ``done`` (bit 1) is 1,
   or ``refused_ahb`` (bit 3) is 1.
4. Take ``fail`` (bit 2) and ``fail_map`` (bits 27:16) from the last read.

Through the TAP
~~~~~~~~~~~~~~~

The sequence below starts in Test-Logic-Reset, reached with ``trst_n`` or with five
``tck`` cycles with ``tms`` high. After ``trst_n`` rises the TAP stays in reset for two
more ``tck`` edges, which the five cycles with ``tms`` high cover. Each row gives the
values for consecutive rising edges of ``tck``, first to last. A dash in the ``tdi``
column means the value is not used.

.. list-table::
   :header-rows: 1
   :widths: 6 30 18 18 28

   * - step
     - action
     - ``tms``
     - ``tdi``
     - state after the last edge
   * - 1
     - leave reset
     - 0
     - \-
     - Run-Test/Idle
   * - 2
     - go to Shift-IR
     - 1 1 0 0
     - \-
     - Shift-IR
   * - 3
     - shift in MBIST_CTRL (1000), ``tdo`` gives the captured 1 0 0 0
     - 0 0 0 1
     - 0 0 0 1
     - Exit1-IR
   * - 4
     - update the instruction
     - 1 0
     - \-
     - Run-Test/Idle
   * - 5
     - go to Shift-DR
     - 1 0 0
     - \-
     - Shift-DR
   * - 6
     - shift in the start bit
     - 1
     - 1
     - Exit1-DR
   * - 7
     - Update-DR requests the run
     - 1 0
     - \-
     - Run-Test/Idle
   * - 8
     - wait for the run
     - 0, at least 170 times
     - \-
     - Run-Test/Idle
   * - 9
     - go to Shift-IR
     - 1 1 0 0
     - \-
     - Shift-IR
   * - 10
     - shift in MBIST_STATUS (1001)
     - 0 0 0 1
     - 1 0 0 1
     - Exit1-IR
   * - 11
     - update the instruction
     - 1 0
     - \-
     - Run-Test/Idle
   * - 12
     - Capture-DR takes the status word, then Shift-DR
     - 1 0 0
     - \-
     - Shift-DR
   * - 13
     - shift out the status, ``tdo`` sampled at each edge gives bits 0 to 31
     - 31 times 0, then 1
     - 0 (32 times)
     - Exit1-DR
   * - 14
     - leave the scan
     - 1 0
     - \-
     - Run-Test/Idle

The run request leaves the TAP at the edge that ends Update-DR, in step 7. Steps 12 to
14 are repeated until the status reads finished or refused, as in the table under
`Reading the result`_, with ``refused_tap`` as bit 4. The instruction stays
MBIST_STATUS between the repeats. The TAP is clocked only by ``tck``, so a ``tck``
period between 20 ns and the 25 ns that the interface allows needs fewer wait cycles
in step 8, never less than 3.4 us. A slower ``tck`` is not allowed, because the TAP's copy
of the BIST status is reloaded 64 ``clk`` cycles after a core reset and must stay still
for three ``tck`` cycles after a toggle moves, which only a ``tck`` of 40 MHz or faster
ensures.

Before a run we recommend reading IDCODE once to check the TAP connection. From
Run-Test/Idle after reset, ``tms`` 1 0 0 reaches Shift-DR, and 32 edges (``tms`` 0 for
31 of them, then 1) shift out the IDCODE of the die's release (see `TAP
instructions`_), least significant bit first. A test program that compares it must
expect the value of that release.

Release 1.1
~~~~~~~~~~~

Release 1.1 adds a checkerboard pass to every run, as described under "Memory BIST" in
the specification. Test access is otherwise as in 1.0: the TAP instructions and codes,
the AHB-Lite registers, the status word with its bit positions and the two sequences
above are unchanged. ``fail`` and ``fail_map`` cover both passes and do not say which
pass found a fault.

The run is about twice as long. It goes through the states of the table under
`Run length`_ with CLEAR and MARCH once per pass, and DRAIN and FINISH once after the
second pass. In each CLEAR the controller loads the background word for the coming
pass, and only the first CLEAR clears the fail bits. The waits before the first status
read grow with the run.

The BIST mode figure is measured: the release 1.1 bench (the run record "Checkerboard
background in the BIST bench") held every accepted run to 5,147 cycles, and the BIST runs on the five final netlists of
release 1.1 measured the same. The ``busy`` figure is the sum of the states, not a
measurement. The two waits are worked out as 1.0's are: the bench's start-to-done counts
(5,152 ``clk`` cycles from an AHB-Lite write, 5,167 from Update-DR, 6.06 us and 6.08 us)
plus the copy of the status to ``hclk`` (at most 12 cycles) or to ``tck`` (about 9
cycles), rounded up.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - 1.0
     - 1.1
   * - BIST mode held (``clk`` cycles)
     - 2,586
     - 5,147
   * - ``busy`` set (``clk`` cycles)
     - 2,578
     - 5,139
   * - wait after the ``bist_ctrl`` write
     - 3.1 us (1,240 ``hclk`` cycles)
     - 6.1 us (2,440 ``hclk`` cycles)
   * - wait in step 8 after Update-DR
     - 3.4 us (170 ``tck`` cycles at 20 ns)
     - 6.4 us (320 ``tck`` cycles at 20 ns)

The solid pass finds the faults that 1.0 finds. In the checkerboard pass neighbouring
bits of every word hold opposite values, so a state coupling between neighbouring bits
of one word (the victim reads as the aggressor's value while the two differ) now shows
in either direction and in every macro. Two kinds of coupling inside a word stay outside
the test:

* couplings between bits two apart, or any even distance apart, because those bits hold
  equal values in both passes
* write-time couplings inside a word, because aggressor and victim are written at the
  same edge and whether the fault shows depends on the array's write priority

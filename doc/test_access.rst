Test access
===========

The unit is tested on the tester through 16 full-scan chains, and its twelve SRAM macros
are tested by a March C- controller in the top. The controller can be started and read
through the TAP, on the tester or in the system, and through the AHB-Lite registers in
the system. Ports and registers are defined in "Interface of the memory-dependence
unit", which this note relies on and does not repeat.

Scan
----

Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``. It passes a segment of the top's
flops first, then one segment in each of slices 0 to 3 in that order, and leaves through
``scan_out[k]`` after slice 3.

* The top segment holds flops of ``clk``, ``hclk`` and ``tck``, grouped by clock. A
  ``DLLx1`` lockup latch is placed at every change of clock (``u_lockup_<k>_<n>``) and
  at the end of the segment (``u_lockup_<k>``).
* Every slice carries 16 segments of equal length, one per chain, and each ends in its
  own lockup latch ``u_lockup_<k>`` before the slice's ``scan_out[k]``.
* A lockup latch is clocked by the flop before it and is transparent while that clock is
  low, so the next flop takes the data half a cycle later. It adds no shift cycle.

We stitch the chains in placement order after global placement. Segment lengths follow
from the flop counts, about 290 flops in each top segment and 151 or 152 in each slice segment,
so a chain is about 900 flops long and a full load takes about 9 us at the 10 ns shift
period. The per-chain figures are generated from the stitching reports into "Scan
chains" (``doc/scan_chains.rst``), which lists for each chain its segments, the flops in
each, its length, its lockup latches and whether it inverts.

Inverting chains
~~~~~~~~~~~~~~~~

The scan flops (``SDFHx*``) have an inverted output only, and the chain is wired from
``QN`` to the next ``SI``. A segment with an odd number of flops therefore inverts the
data, and a chain inverts when the total count of its flops is odd, unless an inverter
was added in the chain. The pattern
generator must take the inversion from the netlist or from the "inverted" column of the
chain list. The column is traced on the placed netlist, through any buffer or inverter
that timing repair added.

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

Shift and capture
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - phase
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - shift
     - 1
     - 1
     - ``clk``, ``hclk`` and ``tck`` at 10 ns, in phase from one source
   * - capture
     - 0
     - 1
     - functional periods (1.176, 2.5 and 20 ns)

During shift ``rst_n``, ``hresetn`` and ``trst_n`` are held inactive (high). With
``test_mode`` high each reset port drives its domain directly, because the synchronizers
are bypassed. The tester can then use the resets in capture like data, changing them
away from the rising clock edges.

In shift, ``scan_in`` and ``scan_en`` must arrive no later than 4.0 ns after the rising
clock edge, and ``scan_out`` is valid from 4.0 ns before the next rising edge.

The clock gates (``ICGx*``) take ``scan_en`` as their test enable, so every gated
register receives the shift clock. In capture the gates follow their functional enables.
``scan_en`` reaches the slices through a buffer tree and not through the spine
registers, so a capture pulse can follow the fall of ``scan_en`` in the next cycle.

The three clocks are asynchronous in capture and meet only in the synchronizers. To
avoid capturing a synchronizer input launched from another clock, each capture should
pulse one clock.

Timing modes
------------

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

Memory BIST
-----------

A run tests all twelve macros in parallel. The macro numbering in ``fail_map`` and the
layout of the status word are given in the interface, under "BIST status word".

Run length
~~~~~~~~~~

An accepted run holds the BIST mode for 2,586 ``clk`` cycles, 3.04 us at 850 MHz. The
first 8 cycles are the idle check, and ``busy`` is set for the remaining 2,578: 2,560
March operations (256 rows, ten operations per row), 16 cycles for the slices' fail
bits to return over the spine, and 2 cycles to clear and finish.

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
come after the whole run and both crossings, which is 3.1 us after an AHB-Lite write and
170 ``tck`` cycles (3.4 us) after the TAP's Update-DR. After that wait the status is read
as follows.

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
3. Read ``bist_status`` (0x0C) until ``busy`` is 0 and ``done`` is 1, or
   ``refused_ahb`` (bit 3) is 1.
4. Read ``fail`` (bit 2) and ``fail_map`` (bits 27:16).

The wait covers the request's crossing to ``clk`` (up to 2 ``hclk`` and 4 ``clk``
cycles), the run itself and the status copy, which is at most 12 ``hclk`` cycles old.

Through the TAP
~~~~~~~~~~~~~~~

The instruction register has 4 bits, and every data register shifts least significant
bit first. ``tdo`` changes on the falling edge of ``tck`` and is sampled by the tester at
the next rising edge. It is 0 outside Shift-IR and Shift-DR. The instructions used are
IDCODE (0001, the instruction after reset), MBIST_CTRL (1000), MBIST_STATUS (1001) and
BYPASS (1111).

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
     - shift in MBIST_CTRL (1000); ``tdo`` gives the captured 1 0 0 0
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

The wait in step 8 covers the two ``tck`` edges from Update-DR to the request, the run
itself and the ``tck`` copy of the status, which can be up to about 9 ``tck`` cycles old.
Steps 12 to 14 are repeated until the status reads finished or refused, as in the table
under "Reading the result". ``refused_tap`` is bit 4. The instruction stays MBIST_STATUS
between the repeats.

Before a run we recommend reading IDCODE once to check the TAP connection. From
Run-Test/Idle after reset, ``tms`` 1 0 0 reaches Shift-DR, and 32 edges (``tms`` 0 for
31 of them, then 1) shift out 0x10AC5001, least significant bit first.

Regenerating the chain list
---------------------------

The chain list is rebuilt from the chain reports of both levels once the top is placed::

   make scan-report LEVEL=mdu_slice
   make scan-report LEVEL=mdu_top
   python3 scripts/chain_table.py

The script reads ``scan_chains.tsv`` (the stitching order) and ``scan_report.txt`` (the
chains traced on the placed netlist) of each level. It stops with an error, and writes
nothing, when a report is missing or malformed, when a clock change has no lockup latch,
when a chain does not pass the slices in order, or when the two reports disagree on a
chain. ``--slice-only`` lists the slice segments alone, for use before the top is
placed.

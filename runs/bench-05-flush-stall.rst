Flush with the dispatch pipeline full
=====================================

A one-line fault in the D1 register's next state passed every bench run at both levels and
in all four release benches:

.. code-block:: text

   rtl/top/mdu_lookup.sv, line 96, in the branch for a flush while D1 holds a group that
   does not move on
       design: d1_valid_next = '0;
       fault:  d1_valid_next = '1;

With the fault, a flush that meets a full, stalled dispatch pipeline leaves all four lanes
of D1 valid, carrying the payload of the last group that D1 loaded. That group goes on
through D2 to D5 and comes out on ``steer`` after the flush, where the interface
(Interface of the memory-dependence unit, Flush) allows no instruction accepted on
``disp`` at or before the flush edge from edge *t* + 3 on.

Why no run showed it
--------------------

The branch acts only when the flush reaches the lookup while D1 holds a group and
``pipe_go`` is low, that is with D5's head and skid entries full behind a low
``steer_ready`` and a group in every stage from D4 back to D1. A throwaway copy of the RTL
with a display statement in ``mdu_lookup`` counted the cycles with ``flush`` high and D1
not free in every one of the twelve runs (Verilator, ``make sim`` with ``SIM_SRC`` set to the
copy): none. ``flush`` itself was high in 148 cycles of ``test=flush``, 23 of
``test=random``, two of ``test=bist_ahb`` and one each of ``test=bist_tap`` and
``test=wrap``. The flush run's case with ``steer_ready`` low dispatches one load, which
waits in D5's head entry with D1 empty, and in the random run no flush met a pipeline
full back to D1.

The new case
------------

``test=flush`` gains the case "dispatch pipeline full at the flush", after the predicted
load held in D5. In each of two rounds:

- a lone instruction is steered as the flush point, ``steer_ready`` is held low and eight
  groups are queued, four lanes wide in the first round and one lane wide in the second
- the bench waits for a group offered on ``disp`` with ``disp_ready`` low (at most 40
  cycles, else an error) and then flushes at the next edge *t*
- it requires ``disp_ready`` low at *t* and at *t* + 1. Since ``disp_ready`` is a register
  set from the next cycle's D1 and D5 state, low at *t* + 1 means that D1 holds a group and
  the pipeline does not advance in the cycle after *t*, in which the flush acts
- ``steer_ready`` stays low three more edges, then rises, and three one-lane groups are
  dispatched; the bench drains and requires all three steered and none squashed

The reference model checks every steer transfer against the groups pending: a squashed
group may still be presented up to *t* + 3, and any other transfer must be the next
group dispatched after the flush, with its valid lanes and tags. The same probe copy saw
the state reached in both rounds (D1 valid ``1111`` and then ``0001``, ``pipe_go`` low,
in the cycle of the flush).

Results
-------

On the design, all twelve runs pass in both simulators (``make sim`` and the second
simulation target of ``tools/sim.mk``), and under the sign-off command in the
bench runs of ``mdu_slice`` and ``mdu_top`` and in ``make bench-1.1``, ``make bench-1.3`` and
``make bench-1.4``, whose patches apply to the changed bench unchanged.

With the fault, planted in a copy of ``rtl/``, ``models/`` and ``tb/``::

   cp -r rtl models tb COPY/
   sed -i "96s/d1_valid_next = '0;/d1_valid_next = '1;/" COPY/rtl/top/mdu_lookup.sv
   make sim SIM_RUNS=flush SIM_SRC=COPY SIM_BUILD=COPY/sim

``test=flush`` fails with the same 24 errors in Verilator and in the project's event-driven
simulator (the second simulation target of ``tools/sim.mk``). The first is the ghost group,
four lanes wide, met where the first group after the flush was expected::

   ERROR edge 1890 flush: steer group 112: valid 1111 tags 6230d84c1, expected valid 0001 and the group's tags

The same copy with the bench of commit 24bc924 passed all twelve runs in Verilator.

The case's own conditions were seen to fail on two throwaway copies of the bench, run on
the design in Verilator: with ``steer_ready`` left high while the groups are queued, "no
dispatch refused within 40 cycles" in both rounds; with ``steer_ready`` raised in the cycle
of the flush, "disp_ready 0 at the flush edge and 1 after it, not low" in both rounds.

Coverage and mutants
--------------------

``coverage`` and ``mutants`` under the sign-off command (``--only
lock,design,bench,coverage,mutants``), before the case on commit 24bc924 and after it on
commit 3e9003c; the release run's figures of 8297c1b stand as "before" for 1.4:

.. list-table::
   :header-rows: 1

   * - configuration
     - lines before
     - lines after
     - branches before
     - branches after
     - mutants (whole draw, control) after
   * - ``mdu_top`` (release 1.0 RTL, as CI runs it)
     - 98.79%
     - 98.95%
     - 94.94%
     - 95.17%
     - 29 of 30, 18 of 20, as before
   * - ``mdu_top_rev14`` (release 1.4 RTL and bench)
     - 98.7% (release run)
     - 98.88%
     - 95.0% (release run)
     - 95.22%
     - 30 of 30, 18 of 20, as in the release run

The mutant draws hold no mutant on this line, so their figures do not move; the
survivors are those listed before (``runs/bench-01-mutants.rst``).

Not covered
-----------

- the stalled groups hold neither loads nor stores, so the case does not check a squashed
  store or a predicted load caught in D1 to D4 by a flush while the pipeline is stalled

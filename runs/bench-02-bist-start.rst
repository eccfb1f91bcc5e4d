Refused BIST starts against work in flight
==========================================

While the bench was extended for the top's mutant survivors, scratch runs that placed a
refused BIST start against a training event or a dispatch group showed two faults, and
the tests written for them showed a third. All three are RTL faults, each against the
interface's rules for BIST, training and steering.

Faults
------

- A training event in progress when a start request came was lost. The start request
  raised ``bist_mode``, which lowered the readies and also switched the four SSIT
  copies to the BIST port for the eight-cycle start check, so the event read stale rows
  and its writes went nowhere. The pair was never predicted, although ``viol_count``
  counted the event.
- A dispatch group accepted on the edge of the start request lost its predictions,
  because ``bist_mode`` also blocked the SSIT lookups.
- After the first fix, an event taken on the request's edge stayed queued until the
  refusal, because the queue stopped popping on ``bist_mode``. It then held the SSIT
  port just as the readies rose, so a pair dispatched at once, more than eight cycles
  after its event, was not predicted.

The slices had the same hand-over: their macros went to the BIST port on
``sp_bist_mode``, so a forward-buffer or address-bank read in flight at a refused start
could take BIST data. No bench run had shown that, and the fix covers it too.

Fix
---

``bist_mode`` now only lowers the readies. The BIST controller has a run register, set
when a start is accepted and cleared at the end of the run, that hands the SSIT copies
to BIST and stops the training queue. Each slice sets its own run register from the
clear pulse of an accepted run and hands its macros over with it. The constraints hold
the new registers with the mode registers by case analysis.

Tests
-----

.. list-table::
   :header-rows: 1

   * - run
     - sweep
     - RTL before the fixes
     - RTL after
   * - ``test=training``
     - nine refused starts, 0 to 8 edges after the event's acceptance and one 9 edges before
     - fails at offsets 1 to 3
     - passes
   * - ``test=training``
     - eight refused starts, the trained pair dispatched as ``disp_ready`` rises
     - fails at offset 0 (before the queue fix)
     - passes
   * - ``test=bist_ahb``
     - eight refused AHB-Lite starts, 0 to 2 edges after a group's acceptance
     - fails on every trial with the request on the acceptance edge
     - passes
   * - ``test=bist_tap``
     - six refused TAP starts, 0 to 3 edges after a group's acceptance
     - fails on every trial with the request on the acceptance edge
     - passes

Lines from the runs on the RTL before the fixes::

   ERROR edge 2366 training: refused start 3 edges after the training event: load predicted 0
     on sid 00 cluster 1, store sid 1d cluster 3
   ERROR edge 5073 bist_ahb: group accepted at edge 5009, start request at 5009: lane 0
     predicted 0 on sid 00 cluster 1, store sid 02 cluster 0
   ERROR edge 3173 training: pair dispatched as the readies rise after a refused start 0 edges
     after its event: load predicted 0 on sid 00 cluster 1, store sid 28 cluster 1

Each sweep fails the run if too few of its trials reach the offsets it is meant for. The
twelve runs take 12 s together in the simulator.

Not covered at the time
-----------------------

No run then showed the slices' half of the hand-over, because a slice macro read in flight
at a refused start needs a release or a check timed to the request's edge, which the bench
did not aim for. Mutants of the clear pulse on the spine survived for that reason. Later
tests close this: ``test=backpressure`` reads every slice's forward buffer and address
bank while the slices see the mode at a refused start (``bench-01-mutants``), and the BIST
fault runs show a slice that never takes its macros (``bench-03-bist-faults``).

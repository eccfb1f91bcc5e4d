Protocol model
==============

The ordering between store allocation, store execution, commit and flush in the SID
table, and the way loads are woken, forwarded, checked and squashed, decide whether a
forward is ever wrong or a load ever waits for ever. We check these rules with two
Murphi models before the slice RTL is relied on. Both are in ``model/`` and run with
the Rumur model checker through ``make model``. Neither runs in CI.

* ``mdu_messages.m`` models the core, the top and two slices as agents that exchange
  messages over the spine and the cluster ports. A message that its receiver's state
  does not expect stops the check with an error.
* ``mdu_slice_pipeline.m`` models one slice cycle by cycle, with its spine registers,
  the E1 store stage, the wakeup window, the FB read stage, the ``fwd`` register, C1 to
  C3, the verdict register, and the top's verdict input register and FIFO. The core and
  the top's dispatch side are reduced to the choices they can make in each cycle.

Message model
-------------

Every dispatch group passes one D4/D5 slot at the top, which a flush empties. Store
allocations and commits go to both slices, a load allocation goes to the slice of its
predicted store, and every slice applies its spine messages in order. Credit returns
travel as counts in the spine words, as ``sp_wcred_count`` and ``sp_vcred_count`` do, so
they never wait for space. A first version sent them as queued messages and found a
deadlock that the real spine cannot have.

.. list-table::
   :header-rows: 1

   * - message
     - from, to
     - expected state at the receiver (anything else is an error)
   * - store allocation
     - top, every slice
     - SID row done
   * - load allocation
     - top, one slice
     - a free window entry
   * - commit
     - top, every slice
     - SID row allocated or written, same wrap bit
   * - flush (``flush_tag``, ``flush_sid``)
     - top, every slice
     - any
   * - store execution (``exe_st``)
     - core, one slice
     - SID row allocated, same wrap bit
   * - release (``fwd``)
     - slice, core
     - a predicted load with that tag still waiting, or a squashed one inside the
       discard time
   * - address check (``exe_ld``)
     - core, one slice
     - a verdict credit
   * - verdict
     - slice, top FIFO, core
     - a free FIFO entry, then the oldest load in check with that tag
   * - window or verdict credits
     - slice to top, top to slice
     - no more than the window size or the FIFO depth

The LFST has one store set. A plain store always joins it, and a store dispatched in
one group behind a predicted load does not, so that the LFST can keep naming an old
store while later SIDs are allocated.

Pipeline model
--------------

One rule firing is one rising edge of ``clk``. Within a cycle the slice applies, in this
order: the E1 write of the store accepted at the previous edge, the spine word in its
input register (store allocation, load allocation, commit, flush), the wakeup of waiting
entries by the E1 write and the commit, the grant of the oldest ready entry, the new
entry and the flush compare. The new entry takes its state from the table together with
that cycle's store allocation, commit and E1 write. The grant is made only when the FB
read stage can move on, so ready entries wait in the window while ``fwd_ready`` is low.
No other stall or bypass is modelled.

A flush sampled on ``flush_valid`` at edge *t* is in the top's port register after *t*,
in the top's spine register after *t* + 1 and in the slice's input register after
*t* + 2. The core takes a store on ``exe_st`` only after its allocation has reached the
table, and never reallocates a SID in the word that carries its commit.

Properties
----------

.. list-table::
   :header-rows: 1

   * - class
     - property
     - model
   * - ownership
     - window credits: top count, loads in D4/D5 and on the spine, window entries and
       returns in flight add up to the window size
     - both
   * - ownership
     - verdict credits: slice count, loads in C1 to C3, verdicts on the spine, FIFO
       entries and returns in flight add up to the FIFO depth
     - both
   * - ownership
     - every waiting predicted load is held in exactly one place
     - messages
   * - ownership
     - with the spine to a slice empty, its SID table shows exactly the stores in flight
     - messages
   * - data
     - a no-replay verdict is only given to a load whose forwarded data came from the
       store it was predicted on, and that store is older than the load
     - messages (pipeline coded, not reached)
   * - order
     - verdicts reach the core in ``exe_ld`` order per cluster (trivial at one verdict
       credit), and no release or verdict of a squashed load reaches the new owner of
       its tag
     - messages, and the release part in the pipeline
   * - order
     - no squashed load is on ``fwd`` or ``rpl`` from edge *t* + 3 on
     - pipeline
   * - deadlock
     - no waiting entry has a written SID (no lost wakeup)
     - both
   * - deadlock
     - once the core stops dispatching and flushing, the only state without a move is
       the drained one: no instruction in flight, all credits home, every SID done
     - messages

The MDU checks that a forward came from the predicted store at the load's address. An
intervening store to the same address is the core's own search, so the models do not
check that the predicted store is the youngest older store to the address.

Sizes and runs
--------------

The sizes are the smallest at which the requests collide: two SID indices with a wrap
bit (four SIDs, two stores in flight), two clusters in the message model, a window of
two, one verdict credit and two addresses. Tags have three indices in the message model
(two instructions in flight and the flush tag) and four in the pipeline model (live
instructions within three tags). Loads use one address, stores either.

Neither state space finishes in five minutes. An unbounded run of an earlier version of
the message model passed 74 million states in 20 minutes without an error and without
finishing. Both are therefore explored to a
fixed depth. The results below come from ``make model`` with four threads. Under a depth
bound the number of states varies between runs by up to about 20%, because the threads
reach some states at different depths.

.. list-table::
   :header-rows: 1

   * - model
     - depth
     - states
     - rules fired
     - time (s)
     - peak memory (MB)
     - result
   * - ``mdu_messages``
     - 32 messages
     - 5,521,318
     - 22,620,789
     - 59
     - 464
     - no error
   * - ``mdu_slice_pipeline``
     - 9 cycles
     - 521,136
     - 36,044,176
     - 179
     - 42
     - no error

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Traces deeper than the bounds. Nine cycles take a load in the pipeline model from
  allocation through ``fwd`` and a flush, but a load needs ten cycles from allocation to
  the verdict register. The address check, the verdict credits and the top's verdict
  filter are therefore checked only in the message model, and the four-cycle filter of
  decision 3 is derived by hand.
* Fairness. The pipeline model has no deadlock property of its own beyond the lost
  wakeup, and the message model finds deadlocks but not livelocks.
* Back-to-back flushes: one flush is outstanding at a time in both models.
* More than one store or load allocation per spine word, and more than one commit.
* Unpredicted loads, steering by the rotating map, the SSIT and training.
* Data values and sizes. The FB and SAB row of a store is one record, and data is
  identified by the SID of the store that wrote it.
* Reset, BIST and the ``sp_reinit`` path.
* The discard of squashed releases in the message model is timed by the slice taking
  the flush, and the top's verdict filter by the slice's flush marker, where the RTL
  uses fixed cycle counts. The pipeline model checks those counts.

Decisions for the specification
-------------------------------

The models needed the following choices. Each is a rule that the interface note does
not yet state, or states in a way that does not match the specification.

#. **Earliest store execution.** In the planned pipeline a group accepted on ``disp`` at
   edge *n* has its store allocations in the SID table at edge *n* + 6. The interface note says only "after
   their allocation". It must state that ``exe<k>_st`` takes a store no earlier than edge
   *n* + 6, because an earlier store finds its SID done and the slice cannot tell a
   wrong SID from an early one.
#. **SID reuse after commit.** A slice applies store allocations before commits within
   one spine word, so a SID committed and reallocated in one word would be rejected.
   A commit accepted on ``cmt`` is on the spine one cycle later and a group accepted on
   ``disp`` four cycles later, so this cannot happen if the core reuses a SID only after
   its commit was accepted on ``cmt``. That must be stated.
#. **Flush compare per stage.** The slice applies the flush during the cycle after edge
   *t* + 2. At that time C1 and C2 hold loads accepted at *t* + 2 and *t* + 1, which the
   flush does not squash, so they are not compared. The window, F1, the ``fwd``
   register, C3 and the verdict register are compared. The top compares its verdict
   input register and FIFO for the four cycles after edge *t*, because a verdict sent
   by the slice in the cycle that it applies the flush reaches the top at *t* + 3. The
   interface note must list these stages.
#. **Empty ``flush_sid`` range.** When the squashed stores were still in D4/D5 and
   never reached the spine, ``flush_sid`` is younger than the slice's youngest allocated
   SID. The range is then empty. Read literally, "from ``flush_sid`` up to the youngest
   allocated SID" wraps round and sets every live SID to done.
#. **Which side returns a dropped load's window credit.** The top returns the credit of
   a predicted load that it drops in D4/D5. A load already in the spine register reaches
   the slice, where its entry is made and removed in the same word and the slice returns
   the credit. The top must not return it too (review case 2).
#. **Commit and ready entries.** The specification says that forwarding stops at the store's
   commit. The interface note says that a ready entry stays ready when its SID commits.
   The models follow the interface note. Such a forward reads the FB row after the
   commit, and a later store with the same index and another wrap bit is caught by the
   check. A store to the same address that commits between the forward and the load's
   check is not seen by the MDU, so the core's own search must include committed stores
   until the load is checked. This must be agreed with the core and written down.
#. **Discard time.** A release or verdict of a squashed load can still appear up to edge
   *t* + 2. The core must discard these by time, not by tag, since it may give the tag to
   a new load from edge *t* + 1 on.
#. **Store allocations before the load allocation.** This word order lets a younger
   store of the same group reach the table before the load. It is safe only because an
   LFST entry never names a committed SID (DR-2). Without that fix it is the deadlock
   shown below.

Counterexamples
---------------

``make model-faults`` runs each model with one fix turned off by its constant and passes
only when the checker reports an error. Each trace below is a scenario that the
testbench must cover, in the run named.

.. list-table::
   :header-rows: 1

   * - fix turned off
     - model, constant
     - error found
     - testbench run
   * - DR-1, same-cycle E1 write seen by a new entry
     - pipeline, ``FIX_DR1``
     - no lost wakeup (5 cycles)
     - ``+test=same_cycle``
   * - DR-2, LFST entry cleared at commit
     - messages, ``FIX_DR2`` (one SID index, depth 40)
     - deadlock
     - ``+test=wrap``
   * - DR-6, credit of a load dropped in D4/D5 returned
     - messages, ``FIX_DR6``
     - window credits conserved
     - ``+test=flush``
   * - review case 2, no second return for a load on the spine
     - messages, ``FIX_CASE2``
     - window credits conserved
     - ``+test=flush``
   * - DR-11, flush applied after the window
     - messages and pipeline, ``FIX_DR11``
     - release of a squashed load after the discard time
     - ``+test=flush``
   * - review case 1, core never presents a squashed load after the flush
     - messages, ``FIX_CASE1``
     - verdict for a squashed load
     - ``+test=flush``
   * - review case 5, ``flush_sid`` range set to done
     - messages, ``FIX_CASE5``
     - SID table matches the stores in flight
     - ``+test=flush``, ``+test=bist_ahb``

The traces, in the order the checker gave them:

* **DR-1.** Store S and load L1 on S's SID are in one spine word. L1 enters the window
  waiting. A second load L2 on the same SID is allocated in the word that arrives at
  the edge where S, accepted on ``exe_st`` one cycle earlier, writes its SID. L1 is
  woken, L2 enters not ready and nothing wakes it again. The test sends S on ``exe_st``
  in the cycle in which a load's allocation reaches the slice, and also S and L in one
  dispatch group, and expects ``fwd`` with hit = 1 for every load.
* **DR-2.** Store S0 joins the set in cluster 0 and commits, and the LFST keeps it. A
  load predicted on S0's SID is dispatched with a younger store C in the same group. C
  gets S0's SID again after a full turn of the SID space and is steered to cluster 1.
  Slice 0 applies C's allocation first, so the load waits on a SID that only slice 1
  will see written. C cannot commit before the load retires, and the unit stops. The
  test runs the SID space round at least twice with a store set that is trained once
  and then left idle, then dispatches such a group, and expects a release for every
  predicted load within a bounded time.
* **DR-6.** A predicted load is in D4/D5 when a flush squashes it, and its credit is
  not returned. The window then never fills again. The test flushes with a predicted
  load at each dispatch stage and checks, once the unit is idle, that a full window of
  predictions is granted.
* **Review case 2.** The same flush with the load already in the spine register. Its
  credit comes back from the slice as well as from the top, so the top can overfill
  the window. The same test checks that no window overflows.
* **DR-11.** A load is granted and its release waits in the ``fwd`` register with
  ``fwd_ready`` low when a flush squashes it. From edge *t* + 3 on it is still presented,
  and the core takes it for the new owner of its tag. The test holds ``fwd_ready`` and
  ``rpl_ready`` low across a flush, reuses the tags at once, and checks that nothing of
  a squashed load appears from edge *t* + 3 on.
* **Review case 1.** A load released with hit = 1 is squashed and presented on
  ``exe_ld`` after the flush has reached the slice. Its verdict reaches the core, which
  has no such load in check. The testbench driver must withdraw squashed loads at edge
  *t*. The test presents a load at edge *t* itself and expects no verdict for it.
* **Review case 5.** A store is allocated and then squashed, with ``flush_sid`` ignored.
  Its SID stays allocated in the slices, so ``sp_idle`` would never return and every
  BIST start would be refused. The flush test checks the SID table through idle, and ``+test=bist_ahb``
  starts a run after such a flush and expects it to be accepted.

Running
-------

``make model`` builds each model with Rumur, compiles the checker with
``cc -std=c11 -O2 -mcx16`` and runs it with four threads and a five-minute limit. It
fails on any error, on a timeout, or when the log has no "No error found". Outputs are in
``build/model/``. ``make model-faults`` builds each fault variant there as well. The
depths are set by ``MODEL_BOUND_mdu_messages`` and ``MODEL_BOUND_mdu_slice_pipeline``.

Interface of the memory-dependence unit
=======================================

The unit sits beside dispatch. It sees every dispatch group, predicts for each load
the in-flight store that it depends on, and steers both to one of four execution
clusters. Inside that cluster's slice the store's data is forwarded to the load when
the store executes, and the forward is later checked against the load's real address.
This note gives everything that can be seen at the ports and registers of ``mdu_top``
and of the hardened slice ``mdu_slice``, with the outcome wherever two requests meet
on one identifier or resource.

All transfers on ``clk`` ports use valid and ready. A transfer takes place at a rising
edge of ``clk`` where both are high. A valid, once raised, is held with its payload
until the transfer, except where a flush withdraws it (see `Flush`_). Ready may rise or
fall at any cycle and never depends combinationally on valid. Buses that repeat per
lane or per cluster are packed, lane or cluster 0 in the low bits.

Identifiers
-----------

.. list-table::
   :header-rows: 1

   * - name
     - width
     - meaning
   * - SID
     - 8
     - store ID from rename: bits 6:0 index, bit 7 wrap. Allocated in order.
   * - tag
     - 9
     - ROB tag: bits 7:0 index, bit 8 wrap. Every dispatched instruction has one.
   * - size
     - 2
     - log2 of the access's byte count (1, 2, 4 or 8 bytes)
   * - cluster
     - 2
     - execution cluster and slice number, 0 to 3

Tag *a* is younger than tag *b* when their wrap bits are equal and the index of *a*
is greater, or when the wrap bits differ and the index of *a* is smaller. The core
keeps fewer than 256 tags and fewer than 128 SIDs in flight, so the rule is exact.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk``
     - in
     - core clock, 1.176 ns (850 MHz)
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - AHB-Lite clock, 2.5 ns (400 MHz)
   * - ``hresetn``
     - in
     - AHB-Lite reset, active low, released after a rising ``hclk`` edge
   * - ``tck``
     - in
     - test clock, 20 ns (50 MHz), no slower than 25 ns
   * - ``trst_n``
     - in
     - TAP reset, active low, acts without ``tck``

The three clocks are asynchronous to each other. Each reset is synchronized to its
own clock with asynchronous assertion and synchronous release, two stages. A reset
of one domain leaves the other two domains running:

* **Core reset alone.** Every core-domain table returns to its reset state: SID
  table all done, window empty, LFST empty, window credits and verdict credits full,
  SSIT row-valid vector clear, counters zero, BIST idle (a run in progress stops and
  its status is cleared). All ready outputs on ``clk`` are low from the edge after
  ``rst_n`` falls until the core reset ends. The core reset ends no later than the
  sixth rising ``clk`` edge after ``rst_n`` rises. From then on every ready that
  has no other reason to be low is high, and a transfer offered in the first cycle in
  which ready is high is accepted. A beat, commit or flush presented before the core
  reset ends may be ignored. From the sixth rising ``clk`` edge after ``rst_n`` rises each
  is taken. The AHB-Lite side keeps answering during a core
  reset: an access completes normally, a counter reads the last value copied across,
  and a BIST start request that is crossing when the core reset asserts is carried
  out after it ends (the unit is idle then, so it is accepted). The ``train_dis``
  register keeps its value and the core's copy of it starts at 0. ``trn_ready`` rises at
  the third or fourth rising ``clk`` edge after ``rst_n`` rises, and with the bit set the
  copy reaches 1 at the following edge. An event accepted at that edge, the first at
  which ``trn_ready`` is high, is therefore queued and applied, and events accepted from
  the next edge on are dropped.
* **AHB reset alone.** The register block returns to its reset values and
  ``ahb_ready_out`` is high. ``train_dis`` is then 0, and the core's copy follows it
  within the time that a write takes (see `AHB-Lite registers`_), after which training
  resumes. A BIST start written just before the reset is either carried out whole or
  not at all. A run in progress is not affected. The block leaves reset at the second rising ``hclk``
  edge after ``hresetn`` rises, and a transfer whose address phase is at that edge, the
  first that a manager can start, is carried out with zero wait states. Releases 1.0 to
  1.3 end that transfer with OKAY without carrying it out, so there the first transfer
  must have its address phase at the third edge or later.
* **TAP reset alone.** The TAP goes to Test-Logic-Reset and the instruction becomes
  IDCODE, with or without ``tck`` edges. The TAP reset is released through its synchronizer, so the
  TAP stays in Test-Logic-Reset for the first two rising ``tck`` edges after ``trst_n``
  rises, whatever ``tms`` holds. A tester keeps ``tms`` high for those edges. Its BIST start request is held inactive
  while ``trst_n`` is low and until two ``tck`` edges have passed after it rises, so
  a TAP whose clock is stopped can never start a run. A run in progress is not
  affected and its result can be read through AHB-Lite or, after the reset, through
  the TAP.

In ``test_mode`` each synchronizer is bypassed and the reset port drives its domain
directly.

Dispatch
--------

One group of up to four instructions per cycle, lane 0 oldest.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``disp_valid``
     - 4
     - in
     - lane holds an instruction; a group is offered when any bit is high
   * - ``disp_is_load``
     - 4
     - in
     - lane is a load
   * - ``disp_is_store``
     - 4
     - in
     - lane is a store (never both)
   * - ``disp_pc``
     - 4 x 48
     - in
     - instruction address
   * - ``disp_sid``
     - 4 x 8
     - in
     - SID of a store
   * - ``disp_tag``
     - 4 x 9
     - in
     - ROB tag
   * - ``disp_size``
     - 4 x 2
     - in
     - access size
   * - ``disp_ready``
     - 1
     - out
     - the whole group is taken

For every valid lane of an accepted group one result appears on ``steer``, in the
same lane, all lanes of a group in one transfer, groups in order.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``steer_valid``
     - 4
     - out
     - lane result valid; mirrors the group's ``disp_valid``
   * - ``steer_cluster``
     - 4 x 2
     - out
     - execution cluster chosen
   * - ``steer_pred_valid``
     - 4
     - out
     - the load is predicted and has a window entry in that cluster's slice
   * - ``steer_pred_sid``
     - 4 x 8
     - out
     - SID of the predicted store
   * - ``steer_tag``
     - 4 x 9
     - out
     - the instruction's ROB tag
   * - ``steer_ready``
     - 1
     - in
     - the group is taken

With ``steer_ready`` high, a group accepted at edge *n* is presented on ``steer``
from edge *n* + 4 on, which is the fifth cycle and within the six allowed.

Steering rules, applied to the lanes in order:

1. A load is predicted when its SSIT entry hits with confidence 2 or more, the store
   set's LFST entry is live (including a store of an older lane of the same group),
   the store's cluster has a window credit, and no older lane of the group already
   has a predicted load for that cluster. It goes to the store's cluster with
   ``steer_pred_sid`` set to that store's SID. Fields of a lane without a result, and
   ``steer_pred_sid`` of a lane without a prediction, are 0.
2. A store whose SSIT entry hits (confidence not used) and whose store set has a
   live LFST entry goes to that entry's cluster. A store whose SSIT entry hits
   then becomes the set's last store, with its SID and cluster, for younger lanes
   and later groups.
3. Everything else, including a load that rule 1 refuses, goes to cluster
   (lane + *r*) mod 4, where *r* is 0 after reset and counts accepted groups
   modulo 4, flushed groups included. BIST does not reset *r*.

An LFST entry is live from its store's dispatch until that SID commits, a flush
arrives, BIST ends or the core is reset. A commit sampled at edge *c* ends the entry for
every group that enters D5 at *c* + 2 or later (accepted at *c* − 2 or later while
``steer_ready`` is high). A group that enters D5 earlier still sees it live. While ``ctrl.pred_en`` is 0 no load is
predicted and no LFST entry is written.

Store-set table (SSIT)
~~~~~~~~~~~~~~~~~~~~~~

The PC hash gives a 10-bit index and a 6-bit tag:
``index = pc[11:2] ^ pc[21:12]`` and ``tag = pc[27:22]``. Bits 9:2 of the index
select one of 256 rows and bits 1:0 one of four 16-bit fields in it. A field is
``{valid, ssid[6:0], tag[5:0], confidence[1:0]}``, valid in bit 15, field *f* in
row bits 16f+15 to 16f. A lookup hits when the row has been written since reset or
BIST, the field is valid and its tag equals the PC's.

Training
--------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``trn_valid``
     - 1
     - in
     - a training event
   * - ``trn_kind``
     - 1
     - in
     - 0: ordering violation, 1: wrong forward
   * - ``trn_load_pc``
     - 48
     - in
     - the load's PC
   * - ``trn_store_pc``
     - 48
     - in
     - the store's PC (read for kind 0 only)
   * - ``trn_ready``
     - 1
     - out
     - the event is accepted (low when the four-entry queue is full)

An ordering violation gives the load and the store one store set. If both hit, both
take the smaller SSID. If one hits, the other takes its SSID. If neither hits, both
take the next SSID of a 7-bit counter that starts at 0 after reset. The first new set
takes SSID 0, and BIST keeps the counter. Both fields are
written valid with their own tags and confidence 3. A wrong forward lowers the
confidence of the load's field by one, to no less than 0, when it hits, and writes
nothing otherwise. The other three fields of a row keep their values, or read as
zero when the row had not been written since reset or BIST. When the load and the
store fall in one row, both fields are updated. When they fall in one field, the
store's entry is written.

Each event takes one cycle to read both rows and one cycle per row to write it to
all four copies. An event leaves the queue every five cycles, four when it writes one
row. Lookups return no hit in its read cycle and its write cycles. A group looks up the
SSIT as it leaves D1, at *n* + 1 while ``steer_ready`` is high and later behind a steer
stall. A group accepted on
``disp`` eight or more cycles after the event was accepted on ``trn`` with the queue
empty sees the new entries. The order between an event and groups in flight is free
otherwise.

In release 1.3 ``ctrl.train_dis`` stops the training while prediction goes on. The core
keeps its own copy of the bit, which follows a write as given under `AHB-Lite
registers`_. An event accepted on ``trn`` while the copy is 1 is counted in
``viol_count`` if it is of kind 0 and is then dropped. It is not queued, reads and
writes no SSIT row and changes nothing else. An event accepted while the copy is 0 is
queued and applied as above, even when the copy rises before the event leaves the
queue. ``trn_ready`` keeps its rule, so with the copy at 1 the queue drains and stays
empty, and ``trn_ready`` is high outside reset and memory BIST. Prediction, steering,
the LFST and ``pred_en`` do not depend on the bit.

Cluster ports
-------------

Four clusters, *k* = 0 to 3, each served by slice *k*.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``exe<k>_st_valid``
     - 1
     - in
     - a store executes
   * - ``exe<k>_st_sid``
     - 8
     - in
     - its SID
   * - ``exe<k>_st_addr``
     - 48
     - in
     - byte address
   * - ``exe<k>_st_size``
     - 2
     - in
     - size
   * - ``exe<k>_st_data``
     - 64
     - in
     - data, in the low 2\ :sup:`size` bytes
   * - ``exe<k>_st_ready``
     - 1
     - out
     - low only in reset and during BIST
   * - ``exe<k>_ld_valid``
     - 1
     - in
     - a forwarded load (one that got ``fwd<k>_hit`` = 1) presents its address
   * - ``exe<k>_ld_tag``
     - 9
     - in
     - its ROB tag
   * - ``exe<k>_ld_sid``
     - 8
     - in
     - the SID it was predicted on
   * - ``exe<k>_ld_addr``
     - 48
     - in
     - its byte address
   * - ``exe<k>_ld_size``
     - 2
     - in
     - its size
   * - ``exe<k>_ld_ready``
     - 1
     - out
     - low in reset, during BIST and while the slice has no verdict credit
   * - ``fwd<k>_valid``
     - 1
     - out
     - a predicted load is released
   * - ``fwd<k>_tag``
     - 9
     - out
     - its ROB tag
   * - ``fwd<k>_hit``
     - 1
     - out
     - 1: data forwarded; 0: released without data
   * - ``fwd<k>_data``
     - 64
     - out
     - the store's data cut to the load's size, upper bytes zero (0 when hit is 0)
   * - ``fwd<k>_ready``
     - 1
     - in
     - the release is taken
   * - ``rpl<k>_valid``
     - 1
     - out
     - a verdict for a load checked on ``exe<k>_ld``
   * - ``rpl<k>_tag``
     - 9
     - out
     - its ROB tag
   * - ``rpl<k>_replay``
     - 1
     - out
     - 1: the forward was wrong and the load must replay
   * - ``rpl<k>_ready``
     - 1
     - in
     - the verdict is taken

The core presents on ``exe<k>_st`` only stores that were steered to cluster *k*, once
each, and never a store that a flush has squashed. A store may also execute without
being presented. No slice then sees it written, and the loads that wait on its SID
are released with hit = 0 at its commit. A store's allocation reaches the
slice's SID table six edges after its group is accepted on ``disp``, so the store
may be presented from the edge after its ``steer`` transfer on, never earlier than
the sixth edge after its group's acceptance. The core reuses a SID only after its
commit has been presented on ``cmt``. Each slice
takes one store and one load per cycle.

Wakeup and forwarding
~~~~~~~~~~~~~~~~~~~~~

Every predicted load (``steer_pred_valid`` = 1, cluster *k*) gets exactly one
release on ``fwd<k>`` unless a flush squashes it first. The release depends on the
predicted SID's state in slice *k*'s SID table:

.. list-table::
   :header-rows: 1

   * - SID state when the load's entry is written
     - outcome
   * - written, same wrap bit
     - ready at once, forwarded with hit = 1
   * - allocated, same wrap bit
     - waits; forwarded with hit = 1 when the store is transferred on
       ``exe<k>_st``, or released with hit = 0 when the SID commits first, which
       happens only for a store that executed without being presented
   * - done, or another wrap bit
     - released with hit = 0

The SID's state is taken together with the allocations, commits and store execution
of the same cycle, so a store that executes in the cycle in which its load's entry
is written wakes the load (DR-1). Ready entries are granted oldest first, one per
cycle per slice. A ready entry stays ready when its SID commits. Because of this, the core's own store-queue
search must cover stores that commit between a forward and its load's check. When the load is the
oldest ready entry and ``fwd<k>_ready`` is high, a store transferred on
``exe<k>_st`` at edge *e* gives ``fwd<k>_valid`` high after edge *e* + 3, and the
release transfers at edge *e* + 4. Forwarded data is the store's data
from byte 0, cut to the load's size. For a load larger than its store, the bytes above
the store's size are undefined, and the address check replays the load. While ``fwd<k>_ready`` is low, ready entries
wait in the window. The load's allocation leaves the top when its group enters the last
dispatch stage, so a release on ``fwd<k>`` can come before the load's group is
presented on ``steer``. The core accepts it.

Address check
~~~~~~~~~~~~~

Every load accepted on ``exe<k>_ld`` gets exactly one verdict on ``rpl<k>``, in order,
unless a flush squashes it first. The verdict is no replay (``rpl<k>_replay`` = 0)
when all of these hold, and replay otherwise:

* the SID (index and wrap) is written or done in slice *k*'s table, and was last
  executed on ``exe<k>_st`` with that full SID;
* the load's address equals the store's address;
* the load's size is no larger than the store's.

With ``rpl<k>_ready`` high and the FIFO empty, ``rpl<k>_valid`` rises no later than
the fifth cycle after the load's transfer. Behind other verdicts, ``rpl<k>`` gives one
verdict a cycle while ``rpl<k>_ready`` is high, and each squashed verdict still in the
FIFO takes one cycle at its head. Each slice holds ten verdict credits,
one for each entry of its cluster's verdict FIFO at the top. A credit is taken at the
load's transfer and comes back when its verdict leaves the FIFO: the credit of a
verdict transferred on ``rpl<k>`` at edge *e* can raise ``exe<k>_ld_ready`` after edge
*e* + 2.

Commit and flush
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``cmt_valid``
     - 4
     - in
     - up to four stores commit, in order
   * - ``cmt_sid``
     - 4 x 8
     - in
     - their SIDs
   * - ``flush_valid``
     - 1
     - in
     - a flush
   * - ``flush_tag``
     - 9
     - in
     - every load younger than this tag is squashed
   * - ``flush_sid_valid``
     - 1
     - in
     - the flush squashes stores
   * - ``flush_sid``
     - 8
     - in
     - the oldest squashed store's SID

Commit and flush have no ready and act in every cycle, during BIST too. A commit
sets the SID to done in every slice and clears every LFST entry that names it. The
core commits only stores that have executed. A presented store commits from the edge
after its transfer on ``exe<k>_st``, and a store that is not presented from the edge
after its transfer on ``steer``. A commit therefore never acts in a slice in the cycle
in which the slice takes that store's execution.

Flush
~~~~~

A flush in the cycle ending at edge *t* squashes every load younger than
``flush_tag`` that was accepted on ``disp`` or on ``exe<k>_ld`` at or before edge *t*.
From edge *t* + 3 on, no ``fwd<k>`` or ``rpl<k>`` output carries such a load, and no
``steer`` output carries an instruction accepted on ``disp`` at or before edge *t*. Up
to then one may still be presented, and the core discards it by time, not by tag,
because it may give the tag to a new load from edge *t* + 1. Window entries of
squashed loads are freed and their credits returned exactly once. Loads accepted
after edge *t* are never affected by that flush, even with a tag that a squashed
load had (DR-11). The whole dispatch pipeline is dropped, because every instruction
in it is younger than any flushed one, and the LFST is cleared.

With ``flush_sid_valid`` set, every SID from ``flush_sid`` up to the youngest
allocated SID is set to done in every slice (review case 5), and the core reuses
those SIDs. The range is empty when ``flush_sid`` is younger than every allocated SID,
which happens when the squashed stores were still in the dispatch pipeline. ``flush_tag`` and ``flush_sid`` describe one flush point: every store from
``flush_sid`` on is younger than ``flush_tag`` and every older store has a SID before
it. A window entry that survives the flush but waits on a SID set to done is
released with hit = 0.

The core withdraws a squashed load from ``exe<k>_ld`` and a squashed store from
``exe<k>_st`` in the cycle after the flush: it never presents them after edge *t*.

Fill bus
--------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``fill_in_valid``
     - 1
     - in
     - a beat of the data cache's fill bus
   * - ``fill_in_data``
     - 288
     - in
     - its data
   * - ``fill_out_valid``
     - 1
     - out
     - the beat, four cycles later
   * - ``fill_out_data``
     - 288
     - out
     - its data

The bus has no ready. A beat taken from ``fill_in`` at edge *n* (by slice 0's flop)
is on ``fill_out`` after edge *n* + 3 for exactly one cycle, four cycles after it was
presented. ``fill_out_data`` keeps the last beat's data when
``fill_out_valid`` is low. After a core reset ``fill_out_valid`` is 0. A core reset
leaves ``fill_out_data`` undefined until the next beat.

AHB-Lite registers
------------------

An AHB-Lite slave on ``hclk`` with 32-bit data and an 8-bit address.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``ahb_sel``
     - 1
     - in
     - HSEL
   * - ``ahb_addr``
     - 8
     - in
     - HADDR[7:0]
   * - ``ahb_trans``
     - 2
     - in
     - HTRANS
   * - ``ahb_write``
     - 1
     - in
     - HWRITE
   * - ``ahb_size``
     - 3
     - in
     - HSIZE
   * - ``ahb_wdata``
     - 32
     - in
     - HWDATA
   * - ``ahb_ready_in``
     - 1
     - in
     - HREADY
   * - ``ahb_ready_out``
     - 1
     - out
     - HREADYOUT, low only in the first cycle of an ERROR response
   * - ``ahb_resp``
     - 1
     - out
     - HRESP
   * - ``ahb_rdata``
     - 32
     - out
     - HRDATA

Only word accesses (``ahb_size`` = 2) at word addresses are valid. Any other NONSEQ or
SEQ transfer, and any access to an unlisted address, gets the two-cycle ERROR response
and changes nothing. IDLE and BUSY get a zero-wait OKAY. Writes to read-only registers are ignored with OKAY.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``id``
     - RO
     - 0x4D445502
     - identification. Releases 1.0 to 1.2 read 0x4D445501.
   * - 0x04
     - ``ctrl``
     - RW
     - 0x1
     - bit 0 ``pred_en``: predictions allowed. Bit 1 ``cnt_clear``: write 1 to
       clear the three counters, reads 0. Bit 2 ``train_dis`` (release 1.3): training
       events dropped, see `Training`_. Releases 1.0 to 1.2 ignore bit 2 and read it
       as 0. Other bits are ignored and read 0.
   * - 0x08
     - ``bist_ctrl``
     - WO, reads 0
     - 0
     - bit 0 ``start``: write 1 to request a BIST run
   * - 0x0C
     - ``bist_status``
     - RO
     - 0
     - see `BIST status word`_
   * - 0x10
     - ``fwd_count``
     - RO
     - 0
     - releases with hit = 1 transferred on all ``fwd<k>``
   * - 0x14
     - ``rpl_count``
     - RO
     - 0
     - verdicts with replay = 1 transferred on all ``rpl<k>``
   * - 0x18
     - ``viol_count``
     - RO
     - 0
     - events of kind 0 accepted on ``trn``

The counters and the status live in the core domain and are copied to the AHB-Lite
side continuously. A read returns a copy no more than 12 ``hclk`` cycles old, except
during a core reset and for 16 ``clk`` plus 3 ``hclk`` cycles after it, when reads
return the last copy taken before the reset. A counter clear and events of the same
cycle are applied clear first, so that cycle's events are counted. The
counters wrap at 2\ :sup:`32`. ``pred_en`` and ``train_dis`` reach the core within four
``clk`` cycles plus two ``hclk`` cycles of the write's data phase.

TAP
---

IEEE 1149.1 TAP on ``tck`` with ``tms``, ``tdi``, ``tdo`` and ``trst_n``. ``tdo``
changes on the falling edge of ``tck`` and is 0 outside Shift-IR and Shift-DR. The
instruction register has four bits and captures ``0001``.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0001
     - IDCODE (after reset)
     - 32 bits, 0x20AC5001. Releases 1.0 to 1.2 read 0x10AC5001.
   * - 1000
     - MBIST_CTRL
     - 1 bit: ``start``. Update-DR with 1 requests a run.
   * - 1001
     - MBIST_STATUS
     - 32 bits, the BIST status word, captured in Capture-DR
   * - 1111
     - BYPASS
     - 1 bit
   * - others
     - BYPASS
     - 1 bit

Data registers shift least significant bit first.

The metal revision is 1 in releases 1.0 to 1.2 and 2 in release 1.3. It is held in the
version field of IDCODE (bits 31:28) and in the low byte of ``id``. Either field
therefore tells which revision a die carries.

Memory BIST
-----------

A run tests all twelve macros with March C-: ascending w0; ascending r0 w1;
ascending r1 w0; descending r0 w1; descending r1 w0; ascending r0. All macros run in
parallel on one address sequence of 256 rows, and the 128-row macros take the
first 128. In release 1.0 a run is one pass with the solid background and takes under
3,000 ``clk`` cycles. In release 1.1 a run is two passes, solid and then checkerboard,
as defined under "Memory BIST" in the specification, and takes about twice as long.
The run lengths are given in "Test access".

A start request lowers the functional readies at once and is accepted when the unit
stays idle for the following 8 cycles. A refused request raises the readies again.
Work in flight during those cycles finishes as if no request had come: lookups and
training keep the SSIT copies, and the slices keep their macros, until the start is
accepted.
Requests that arrive within 16 ``clk`` cycles of the end of a core reset wait until
then. A start request is accepted only when the unit is idle: no window entry in any
slice, no SID allocated or written, the dispatch pipeline and the training queue
empty, and no run in progress. Otherwise it is refused and the status says so. If
requests from the TAP and from AHB-Lite reach the controller in the same cycle, the
TAP's starts the run and AHB-Lite's is refused.

While a run is in progress ``disp_ready``, ``trn_ready``, ``exe<k>_st_ready`` and
``exe<k>_ld_ready`` are low. Commits and flushes still act, and ``steer``,
``fwd<k>`` and ``rpl<k>`` drain. At the end of a run the SID tables, the LFST, the
window and verdict credits and the SSIT row-valid vector are as after a reset.

Background word
~~~~~~~~~~~~~~~

In release 1.1 the slices receive the background select over the spine ports of 1.0,
and their pins and spine timing are unchanged. While ``sp_bist_mode`` is high, a spine
word with ``sp_bist_valid`` low and ``sp_bist_write`` high is the background word, and
its ``sp_bist_data`` is the select (0 solid, 1 checkerboard). The slice keeps the select
in one flop.

The controller sends the background word one cycle ahead of the first March operation
of each pass, through the same spine-out and spine-in registers as the operations.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - after the edge
   * - *e*
     - background word loaded into the top's spine-out register, on the slice's
       ``sp_bist_*`` pins
   * - *e* + 1
     - background word in the slice's spine-in register, the pass's first write on the
       pins
   * - *e* + 2
     - select flop loaded, first write in the spine-in register
   * - *e* + 3
     - first write taken by the macros with the new select

The background word must be the only spine word with ``sp_bist_valid`` low and
``sp_bist_write`` high. The slice macros have 128 rows, so the spine clears
``sp_bist_valid`` for controller rows 128 to 255. Release 1.0 cleared only that bit, and
every March write to the upper rows reached the slices as valid low and write high. In
the solid pass the w1 of element 1 at row 128 would then set every slice's select, and
element 2 would compare row 0 against a checkerboard (DR-13). In release 1.1 the spine
clears ``sp_bist_write`` for rows 128 to 255 as well.

The select flop is cleared by the slice's reset and at every edge at which the
registered ``sp_bist_mode`` is low. At the end of a run it is therefore cleared at the
second edge after ``sp_bist_mode`` falls. A word with valid low and write high while
``sp_bist_mode`` is low is ignored. Inside a pass the select does not change.

The controller's own select, which the SSIT wrappers take directly, changes at the edge
that loads the background word into its output register, and returns to 0 at the end of
the run.

Expected values
~~~~~~~~~~~~~~~

Each macro wrapper forms its BIST data from *d*, the select *s* and bit 0 of the row,
*r*\ :sub:`0`. The even bits of the word take *e* = *d* XOR (*s* AND *r*\ :sub:`0`) and
the odd bits *e* XOR *s*. With *s* = 0 every bit is *d*, as in 1.0.

A write takes both values at the edge of the write. At each read the wrapper registers
both values, in two flops, at the edge at which the macro takes the read. Release 1.0
registered *d* alone. The compare in the next cycle uses only these flops, so the
select may change at any edge after a pass's last read (DR-14). At the top it changes
at the very edge that registers the expected values of the first pass's last read, row
255 of element 5.

BIST status word
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``busy``
     - a run is in progress
   * - 1
     - ``done``
     - a run has completed since the core reset
   * - 2
     - ``fail``
     - the last completed run found a fault in some macro
   * - 3
     - ``refused_ahb``
     - the last request from AHB-Lite was refused
   * - 4
     - ``refused_tap``
     - the last request from the TAP was refused
   * - 15:5
     - 0
     -
   * - 27:16
     - ``fail_map``
     - per macro: bits 16 to 19 SSIT copies 0 to 3, bit 20 + 2k slice k's forward
       buffer, bit 21 + 2k slice k's store-address bank
   * - 31:28
     - 0
     -

A new run clears ``fail`` and ``fail_map`` when it starts. In release 1.1 both
collect the two passes, and ``done`` rises after the second.

Resets during a run
~~~~~~~~~~~~~~~~~~~

The controller, its select, the SSIT wrappers and the spine-out registers are on the
core reset. The slice's ``rst_n`` is the synchronized core reset registered once in the
top's spine-out register, so it has no other source and never asserts alone. The
AHB-Lite and TAP resets act only in their own clock domains, each of which holds one
side of a start handshake and one copy of the status. A reset in the middle of either
pass therefore acts as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - reset
     - clears
     - the run
   * - core (``rst_n``)
     - at the first ``clk`` edge with the core reset asserted: the controller, which
       goes idle with the BIST mode low and the SSIT copies back on their functional
       ports, the top's select, ``busy``, ``done``, ``fail``, ``fail_map``, both
       refusal bits, and the SSIT wrappers' expected values and fail bits
     - stops with no result. The next accepted start begins with the solid pass.
   * - slice, from the spine
     - one edge after the top's flops: the spine-in registers, the select flop, the
       hand-over flop (FB and SAB back on their functional ports), and the FB and SAB
       wrappers' expected values and fail bits
     - comes only with a core reset
   * - AHB-Lite (``hresetn``)
     - the register block, the AHB-Lite side of the start handshake and the ``hclk``
       copy of the status, which reads 0 until the next copy arrives
     - runs on through both passes
   * - TAP (``trst_n``)
     - the TAP (Test-Logic-Reset, IDCODE), the TAP side of the start handshake and the
       ``tck`` copy of the status
     - runs on through both passes

The macros' contents are not reset. After a core reset in a run the status copies
keep the last word taken before the reset for a while (see `AHB-Lite registers`_), so a
poll can read ``busy`` = 1 once more and then ``busy`` = 0 with ``done`` = 0. The run
must then be started again. After an AHB-Lite or TAP reset the result of the run can be
read through either side once its copy has been taken again.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``scan_en``
     - 1
     - in
     - shift enable, also the clock gates' test enable
   * - ``test_mode``
     - 1
     - in
     - 1 in every test mode: reset synchronizers bypassed
   * - ``scan_in``
     - 16
     - in
     - chain inputs
   * - ``scan_out``
     - 16
     - out
     - chain outputs

The chains and their order are given in "Scan chains" and "Test access".

Slice ports
-----------

``mdu_slice`` has ``clk``, a synchronous active-low ``rst_n``, ``scan_en``,
``scan_in[15:0]`` and ``scan_out[15:0]``, its cluster's ports without the number
(``exe_st_*``, ``exe_ld_*``, ``fwd_*``), the fill stage (``fill_in_*``,
``fill_out_*``) and the spine. Every spine signal is registered at both ends. The
slice has no ``test_mode`` input, because it has no reset synchronizer, and
``scan_en`` reaches it unregistered.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``sp_ld_valid``
     - 1
     - in
     - load allocation for this slice
   * - ``sp_ld_tag``
     - 9
     - in
     - its ROB tag
   * - ``sp_ld_sid``
     - 8
     - in
     - predicted SID
   * - ``sp_ld_size``
     - 2
     - in
     - load size
   * - ``sp_st_valid``
     - 4
     - in
     - store allocations, lane order
   * - ``sp_st_sid``
     - 4 x 8
     - in
     - their SIDs
   * - ``sp_cmt_valid``
     - 4
     - in
     - commits
   * - ``sp_cmt_sid``
     - 4 x 8
     - in
     - their SIDs
   * - ``sp_flush_valid``
     - 1
     - in
     - flush
   * - ``sp_flush_tag``
     - 9
     - in
     - flush tag
   * - ``sp_flush_sid_valid``
     - 1
     - in
     - flush squashes stores
   * - ``sp_flush_sid``
     - 8
     - in
     - oldest squashed SID
   * - ``sp_vcred_count``
     - 4
     - in
     - verdict credits returned this cycle
   * - ``sp_bist_mode``
     - 1
     - in
     - functional readies low for a start check or a run
   * - ``sp_bist_valid``
     - 1
     - in
     - a BIST operation, rows 0 to 127 only
   * - ``sp_bist_write``
     - 1
     - in
     - with valid 1: 1 write, 0 read and compare. With valid 0: 1 marks the background
       word (release 1.1).
   * - ``sp_bist_addr``
     - 7
     - in
     - row
   * - ``sp_bist_data``
     - 1
     - in
     - March data value *d*. In the background word, the background select.
   * - ``sp_bist_clear``
     - 1
     - in
     - a run is accepted: clears the sticky fail bits and hands the macros to BIST
       until ``sp_bist_mode`` falls
   * - ``sp_reinit``
     - 1
     - in
     - end of a run: SID table and credits to their reset state
   * - ``sp_wcred_count``
     - 5
     - out
     - window credits returned this cycle
   * - ``sp_vrd_valid``
     - 1
     - out
     - a verdict
   * - ``sp_vrd_tag``
     - 9
     - out
     - its ROB tag
   * - ``sp_vrd_replay``
     - 1
     - out
     - replay
   * - ``sp_fwd_event``
     - 1
     - out
     - a release with hit = 1 was transferred on ``fwd``
   * - ``sp_bist_fail``
     - 2
     - out
     - sticky fail bits: bit 0 forward buffer, bit 1 store-address bank
   * - ``sp_idle``
     - 1
     - out
     - no window entry, no SID allocated or written, no load in flight

Within one spine word the slice applies the store allocations in lane order, then the
store in E1 of that cycle, then the load allocation, then the commits, then the flush. A store allocation sets its SID
to allocated with the SID's wrap bit.

Memory-dependence unit specification
====================================

Function
--------

The memory-dependence unit (MDU) sits beside dispatch in each core. For every load
it predicts the in-flight store that the load depends on and steers the load and that
store to the same execution cluster. When the store executes, its data is forwarded
inside the cluster and the load and its consumers are woken at once, without waiting
for the data cache. Each forwarded load is later checked by address against the store
that supplied it, and a wrong forward goes to retire as a replay. Ordering violations
and wrong forwards found by the core train the predictor.

The scheme is that of "Distributed Speculative Memory Forwarding for Clustered
Processors" (Irie et al., SACSIS 2004). We take the store-set predictor, the last-store
table, steering by predicted store and the per-cluster forward buffer read by store ID
from its section on the proposed hardware. The wakeup of the load's consumers by the
store, rather than by the data, comes from its section on the pipeline effect. The
address check uses a store-address bank beside each forward buffer.

Every port, register, identifier and ordering rule, with the outcome wherever two
requests meet, is given in "Interface of the memory-dependence unit". This
specification refers to it and does not repeat its tables.

Levels
------

The unit is built in two levels.

* ``mdu_slice`` is hardened once and placed four times. Slice *k* serves cluster *k*.
  It holds the SID state table, the wakeup window, the forward buffer (FB), the
  store-address bank (SAB), the address check and one stage of the fill bus.
* ``mdu_top`` holds the four store-set ID table (SSIT) copies, the last-store table
  (LFST), steering, training, the four verdict FIFOs, the AHB-Lite register block, the
  BIST controller, the TAP, the reset synchronizers and the top end of the spine.

The top and the slices talk only over the spine. Every spine signal is registered at
both ends, in a spine-out register at the sender and a spine-in register at the
receiver, with one cycle of wire between them.

Top dispatch pipeline
---------------------

A dispatch group of four lanes moves through five stages under valid and ready. The
group accepted on ``disp`` at edge *n* is in stage D\ *k* during cycle *k*, where
cycle 1 starts at edge *n*.

.. list-table::
   :header-rows: 1
   :widths: 8 10 60

   * - stage
     - loaded at
     - work in the cycle
   * - D1
     - *n*
     - ``disp`` registered at the port. Each lane hashes its PC to the 10-bit index
       and 6-bit tag and drives the row address of its own SSIT copy.
   * - D2
     - *n* + 1
     - Each SSIT copy (``fakeram_256x64``) has captured its row and returns it.
   * - D3
     - *n* + 2
     - Rows registered. Field select, row-valid bit, tag compare and confidence give
       each lane an SSID or none.
   * - D4
     - *n* + 3
     - LFST read for four lanes, with bypass from older lanes of the group and from
       the previous group. Window credit check, cluster choice per the steering
       rules, LFST write at *n* + 4.
   * - D5
     - *n* + 4
     - ``steer`` outputs and the spine words to the slices registered. Window
       credits of the predicted loads are taken at this edge.

The steering decision is on ``steer`` in cycle 5, one cycle inside the six allowed.
The D4 loop (LFST read, decide, write) closes in one cycle per group and is the
hardest path of the top.

A predicted load that finds no window credit in its cluster, or a second predicted
load for the same cluster in one group, goes on without a prediction. Dispatch does
not wait for window credits.

Training is a read-modify-write, because the SSIT macro has no write mask. One cycle
reads the load's and the store's rows from two copies, then one cycle per row writes
the merged row into all four copies. Lookups in those cycles return no hit, and
``trn_ready`` falls when the training queue is full. From release 1.3 an event accepted
while the core's copy of ``ctrl.train_dis`` is 1 is counted if it is a violation and
does not enter the queue.

Spine
-----

The port-level contents of the spine are listed under "Slice ports" in the interface.
The messages are these.

.. list-table::
   :header-rows: 1
   :widths: 25 15 50

   * - message
     - direction
     - use
   * - load allocation
     - top to slice *k*
     - tag, predicted SID and size of one predicted load for that slice
   * - store allocations
     - top to all
     - four SIDs, lane order
   * - commits
     - top to all
     - four SIDs
   * - flush
     - top to all
     - flush tag, and the oldest squashed SID when stores are squashed
   * - verdict credits
     - top to slice *k*
     - FIFO entries freed this cycle
   * - BIST command
     - top to all
     - mode, operation, row, data bit, fail clear, re-initialization, and in
       release 1.1 the background word
   * - core reset
     - top to all
     - the synchronized core reset, as an ordinary registered signal
   * - window credits
     - slice to top
     - window entries freed this cycle
   * - verdict
     - slice to top
     - tag and replay bit
   * - forward event
     - slice to top
     - one release with data was transferred, for ``fwd_count``
   * - BIST status
     - slice to top
     - FB and SAB sticky fail bits
   * - idle
     - slice to top
     - no window entry, no SID allocated or written, no load in flight

A spine word loaded into the top's spine-out register at edge *e* is in the slice's
spine-in register at *e* + 1 and acts on the slice tables at *e* + 2. Inside one word
the slice applies the store allocations in lane order, then the load allocation, then
the commits, then the flush.

Slice pipelines
---------------

SID table and window
~~~~~~~~~~~~~~~~~~~~

The SID table holds a wrap bit and a state (allocated, written or done) for each of
the 128 SIDs. A store allocation sets allocated, the store's E1 sets written and its
commit sets done. Only a written SID is forwarded.

The window holds ``WINDOW_ENTRIES`` entries of valid, ready, predicted SID, tag and
size. A load allocation that enters the top's spine-out register at edge *a* (its
group's D5 edge) is in the slice's spine-in register at *a* + 1 and is written into the
window at *a* + 2. Its state is taken from the table together with the
allocations, commits and E1 write of the same cycle, so a store that executes in that
cycle wakes it. The outcomes per state are in the interface under "Wakeup and
forwarding". A waiting entry is released without data when its SID commits, so no
entry waits for ever.

Store execute and wakeup
~~~~~~~~~~~~~~~~~~~~~~~~

A store accepted on ``exe_st`` at edge *s* goes through these stages.

.. list-table::
   :header-rows: 1
   :widths: 10 10 60

   * - stage
     - loaded at
     - work in the cycle
   * - E1
     - *s*
     - port registered. FB and SAB write set up at the SID's index. The window
       compares the SID against every waiting entry and the select picks the oldest
       ready entry.
   * - grant
     - *s* + 1
     - FB and SAB written, SID set to written. The grant register holds the chosen
       entry and the entry is freed at the same edge.
   * - FB read
     - *s* + 2
     - the FB has captured the granted SID's row and returns it
   * - fwd
     - *s* + 3
     - data cut to the load's size and written into a four-slot output queue, whose
       head drives ``fwd``

The compare, select and grant form the one-cycle wakeup and select loop. The grant is
registered at the edge that completes the store's write, and a released entry is out
of the select in the next cycle. Grants stop while the grant stage, the read stage and
the output queue together hold four loads, so ready entries wait in the window while
``fwd_ready`` is low. All three are registers, and ``fwd_ready`` reaches no grant in
the same cycle.

A load's FB read follows its store's write by at least one edge. A row is read at the
edge at which it is written only when its SID index has been reused by a later store.
The macro models return undefined data then, so the FB read takes the E1 data instead,
and the address check skips the SAB read and replays the load, whose SID has the other
wrap bit.

The release wakes the load and, through its tag, its consumers in the cluster. A load
whose store had already written reaches ``fwd`` at *a* + 5, nine edges after its group
was accepted on ``disp``.

Address check
~~~~~~~~~~~~~

Only loads that received ``fwd_hit`` = 1 are presented on ``exe_ld``. A load accepted
at edge *c* goes through these stages.

.. list-table::
   :header-rows: 1
   :widths: 10 10 60

   * - stage
     - loaded at
     - work in the cycle
   * - C1
     - *c*
     - port registered, one verdict credit taken. The table's state and wrap bit
       for the SID are looked up (written or done, same wrap).
   * - C2
     - *c* + 1
     - the SAB has captured the SID's row and returns it. Address, size coverage
       and the stored SID are compared with the load.
   * - C3
     - *c* + 2
     - verdict in the slice spine-out register
   * - spine
     - *c* + 3
     - verdict in the top's spine-in register
   * - rpl
     - *c* + 4
     - verdict in the output register of the cluster's FIFO when the FIFO was empty,
       ``rpl<k>_valid`` high

The check pipeline never stalls. The verdict credit taken in C1 guarantees a FIFO
entry at the top.

``rpl<k>`` is valid from edge *c* + 4. That is four cycles after the transfer edge, or
cycle 5 when the transfer cycle counts as cycle 1. We hold the path to the second
reading, so it uses all five cycles allowed and has no spare cycle.

Fill stage
~~~~~~~~~~

The 288-bit fill bus and its valid are registered once in each slice, four cycles
across the unit. The valid flop runs on the free clock and only the data flops are
behind a clock gate enabled by the incoming valid. Gating the valid flop too would
hold the valid high after one beat and repeat it.

Flush
-----

The flush is on the port in the cycle that ends at edge *t*. It is loaded straight
into the spine-out register at *t*, together with that cycle's commits, and the top
keeps a copy that matches the spine word. The top acts on the copy at *t* + 1, the edge
at which the slices receive the word.

.. list-table::
   :header-rows: 1
   :widths: 30 10 50

   * - where
     - edge
     - action
   * - top D1 to D5
     - *t* + 1
     - every group accepted at or before *t* dropped
   * - LFST
     - *t* + 1
     - cleared
   * - verdict FIFOs
     - *t* + 1
     - squashed entries marked, and a squashed verdict in the output register removed.
       A marked entry is dropped when it reaches the head, one a cycle. Behind other
       verdicts, ``rpl<k>`` gives one verdict a cycle while ``rpl<k>_ready`` is high, and
       each squashed verdict still in the FIFO takes one cycle at its head.
   * - top spine-in
     - *t*, *t* + 1, *t* + 2
     - squashed verdicts loaded at these edges are not written into the FIFO
   * - slice spine-in
     - *t* + 1
     - flush received
   * - window, grant, FB read, output queue, C2
     - *t* + 2
     - squashed loads removed. Freed window entries return their credits.
   * - C1
     - none
     - not flushed
   * - SID table
     - *t* + 2
     - with ``flush_sid_valid``, every SID from ``flush_sid`` to the youngest
       allocated set to done

A group that enters D5 at *t* sends its load allocation in the same spine word as the
flush. The slice applies the flush after the allocation, so that entry is squashed
with the others.

C1 is exempt because a load in C1 during the cycle before *t* + 2 was accepted at
*t* + 1. The core withdraws squashed loads from ``exe_ld`` after edge *t*, so that
load is a new one even when it carries a squashed load's tag. A load accepted at *t*
is in C2 in that cycle and is removed.

The verdicts that reach the top's spine-in register at *t*, *t* + 1 and *t* + 2 had
passed C2 before the slice saw the flush, hence the filtering at the top. Verdicts
arriving from *t* + 3 on were already filtered by the slice.

A squashed release at the head of the output queue is withdrawn at *t* + 2 without a
transfer, and ``rpl<k>`` carries no squashed verdict from *t* + 1 on. Both are inside
the limit of edge *t* + 3 set by the interface.

The top returns no window credits on a flush. The slice returns the credit of each
squashed entry as it frees it, including loads whose allocation was still in the spine
at edge *t*.

Credits
-------

Window credits are counted at the top, one count of ``WINDOW_ENTRIES`` per slice. A
credit is taken at the edge at which a predicted load's allocation enters the top's
spine-out register, and it is returned only by the slice, when the entry is granted
(with or without data) or flushed. The top does not add credits itself.

From the taking of a credit to its reuse takes six cycles when the store has already
written: window write at *a* + 2, grant at *a* + 3, return in the top's spine-in
register at *a* + 4, count updated at *a* + 5, and the next credit taken at *a* + 6.
At one predicted load a cycle per slice, a window of *N* entries keeps full rate while
loads wait up to *N* - 6 cycles for their stores.

Verdict credits are counted in each slice, ``VERDICT_DEPTH`` = 10 per slice, one per
entry of its cluster's FIFO at the top. A credit is taken when a load is accepted on
``exe_ld``, and ``exe_ld_ready`` is low while the count is zero. The top returns a
credit for each entry that leaves the FIFO, whether transferred on ``rpl<k>`` or
removed by a flush. A verdict removed in the slice returns its credit there at once.

.. list-table::
   :header-rows: 1
   :widths: 10 60

   * - edge
     - verdict credit round trip
   * - *c*
     - load accepted, credit taken
   * - *c* + 4
     - verdict in the FIFO's output register
   * - *c* + 5
     - ``rpl<k>`` transfer, return loaded into the top's spine-out register
   * - *c* + 6
     - return in the slice's spine-in register
   * - *c* + 7
     - slice count updated, ``exe_ld_ready`` high again
   * - *c* + 8
     - next load accepted on the returned credit

Eight credits sustain one load a cycle. The depth of ten leaves two cycles of
``rpl<k>_ready`` low that are absorbed without stopping ``exe_ld``.

Clocks and modes
----------------

The clock and reset ports and their periods are listed in the interface. The three
clocks are asynchronous to each other in the functional modes. Uncertainty is 35 ps
for setup and 8 ps for hold in every mode, with 5% OCV derates on cells and nets.

.. list-table::
   :header-rows: 1
   :widths: 10 35 10 10 35

   * - mode
     - clocks
     - ``scan_en``
     - ``test_mode``
     - timed
   * - ``func``
     - ``clk``, ``hclk``, ``tck`` at their periods, asynchronous
     - 0
     - 0
     - functional paths, BIST select held off
   * - ``shift``
     - all three at 10 ns from one tester source, timed together
     - free
     - 1
     - shift paths through the lockup latches, and ``scan_en`` itself
   * - ``capture``
     - functional periods, asynchronous
     - 0
     - 1
     - at-speed capture with the reset synchronizers bypassed
   * - ``mbist``
     - as ``func``
     - 0
     - 0
     - SRAM paths through the BIST muxes at 850 MHz

The values of ``scan_en`` and ``test_mode`` other than "free" are set by case
analysis.

Clock gates are ``ICGx*`` cells behind the clock-gate wrapper. Their enable includes
the reset, so gated registers see clock edges in reset, and their test enable is
``scan_en``.

The crossings are few and all go through synchronizer wrappers.

* ``clk`` to ``hclk``: the three counters and the BIST status, copied as snapshots
  through a handshake.
* ``hclk`` to ``clk``: ``pred_en``, ``train_dis`` (release 1.3) and the BIST start
  request.
* ``tck`` and ``clk``: the TAP's start request and the status for MBIST_STATUS.

Requests use a four-phase handshake on levels. A toggle would be cleared by a reset
of the requesting side and look like a second request.

Resets
------

Every register that needs a reset has a synchronous one, because no ASAP7 scan flop has
an asynchronous one. The AHB-Lite address-phase registers have none. The manager drives
IDLE during ``hresetn``, so they hold no transfer from the first ``hclk`` edge in reset,
and they take the first address phase after ``hresetn`` rises, at the second edge, while
the synchronized reset still holds the registers behind them. Each of ``rst_n``, ``hresetn`` and ``trst_n`` enters through its own
two-stage synchronizer (asynchronous assertion, synchronous release) behind a wrapper.
In ``test_mode`` the synchronizer is bypassed and the port drives its domain.

The slices take the synchronized core reset from the spine, so it reaches them two
edges after the top. The release reaches the slices at the fourth or fifth edge after
``rst_n`` rises, inside the sixth edge that the interface allows. ``disp_ready`` and
``trn_ready`` rise after the third ``clk`` edge after ``rst_n`` rises, one register after
the top's own reset ends, and the cluster readies after the fourth. A group accepted
before the slices leave reset loses nothing, because its first spine word acts in the
slices six edges after its acceptance, and training stays in the top.

What each reset does alone is stated under "Clocks and resets" in the interface. The
mechanisms behind it are these.

* Core reset alone. The ``hclk`` side keeps running and answers from its last
  snapshot. A BIST start that is crossing is held as a request level on the ``hclk``
  side. The core side takes it when it leaves reset and accepts it, since the unit is
  idle then. The ``train_dis`` register keeps its value, and its synchronizer is reset
  to 0 with the core. The first stage takes the register at the edge at which the
  training queue leaves reset and raises ``trn_ready``, and the second stage one edge
  later. The first event accepted after the reset is therefore trained whatever the bit.
* AHB reset alone. The request level drops. The core side has either seen it, and
  runs in full, or has not, and does nothing. The core side's acknowledge is ignored
  until it has fallen. The ``train_dis`` register returns to 0 and the core's copy
  follows through the synchronizer.
* TAP reset alone. The TAP's start request is gated with the output of the ``trst_n``
  synchronizer, which asserts without ``tck`` edges. A TAP whose clock is stopped
  cannot start a run.

Memory BIST
-----------

The controller at the top runs March C- on all twelve macros in parallel, with the
elements and the row sequence given in the interface. It drives its four SSIT copies
directly and the eight slice macros through the BIST command bus on the spine. Every
operation carries the March data value *d*. Each SRAM wrapper writes the pattern that
*d* and the background give for the row, compares its read data with the expected
pattern and keeps a sticky fail bit. The slices' fail bits return over the spine, and
the controller waits for the spine to drain before it collects them.

A start is accepted only when the unit is idle (the idle rule is in the interface) and
is otherwise refused and reported in the status. During a run the functional readies
are low, and commits and flushes still act. At the end the controller pulses the
re-initialization on the spine and clears the LFST, the window credit counts and the
SSIT row-valid vector, so the unit is as after a reset.

Data backgrounds
~~~~~~~~~~~~~~~~

Release 1.0 has the solid background only. Every bit of a word is written and expected
as *d*, so the 64 cells of a word always hold the same value and change at the same
edge. A coupling between two cells of one word is therefore never set up with the cells
at opposite values, and the run record "Planted faults for the memory BIST" lists it as
outside the test.

Release 1.1 adds a checkerboard background for the neighbouring bits. An accepted start
runs March C- twice over every macro, first with the solid background of 1.0 and then
with the checkerboard.

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 50

   * - pass
     - background
     - select
     - value of bit *i* in row *r*
   * - 1
     - solid
     - 0
     - *d*
   * - 2
     - checkerboard
     - 1
     - *d* XOR (*i* mod 2) XOR (*r* mod 2)

In the second pass neighbouring bits of a word, and the same bit of neighbouring rows,
always hold opposite values. Bits an even distance apart hold equal values in both
passes.

The controller keeps the background select in a register, changes it only between
the passes and clears it at the end of the run. The four SSIT wrappers take it
directly. The slices have no pin for it and take it from the background word, a spine
word with ``sp_bist_valid`` low and ``sp_bist_write`` high, which the controller sends
one cycle ahead of each pass's first March operation. The word, the slice's select flop and the wrappers' expected values are
defined in the interface under "Memory BIST".

On the command bus the background word of the second pass sits between the first pass's
last read and the second pass's first write. The fail bits are cleared once, when the
run is accepted, and the drain and the collection of the fail bits come once, after the
second pass. ``fail`` and ``fail_map`` therefore cover both passes and stay sticky as in
1.0, and ``done`` rises only after the second pass. The status does not say which pass
found a fault.

The refusal, idle check, drain and restore rules of 1.0 are unchanged, and so are the
TAP instructions and codes, the AHB-Lite registers and the bit positions of the status
word. Only the run length grows, to about twice the 2,586 ``clk`` cycles of 1.0. The
1.1 figure, measured in the bench, is 5,147 ``clk`` cycles of BIST mode. The count by
state is in "Test access".

TAP and AHB-Lite
----------------

The TAP instructions, the AHB-Lite register map and the BIST status word are given in
the interface, under "TAP", "AHB-Lite registers" and "BIST status word".

Scan
----

Scan is full, with the clock gates throughout. Flops are swapped to ``SDFHx*`` after
the floorplan and stitched in placement order after global placement.

There are 16 chains. Chain *k* starts at ``scan_in[k]``, passes a segment of the top,
then a segment of each slice from 0 to 3, and ends at ``scan_out[k]``. The top's flops
are split into 16 equal segments and each slice's flops into 16 equal segments. A
``DLLx1`` lockup latch ends every segment, top and slice, and is placed at every
change of clock domain inside a top segment. It is transparent while its clock is low,
so each crossing of a slice boundary or clock domain has half a shift cycle of hold
margin.

A chain holds F\ :sub:`top` / 16 + 4 F\ :sub:`slice` / 16 flops, where F is the flop
count of a level. The chains differ by at most one flop per segment, five flops in about 730,
well inside 5%.

``scan_en`` goes to the slices unregistered, through a buffer tree in the top, because
a registered ``scan_en`` would reach the slices two cycles late in capture. It is
timed in ``shift``. ``test_mode`` acts only at the top, where the reset synchronizers
are. The slice has no ``test_mode`` port.

Size
----

``WINDOW_ENTRIES`` is the sizing parameter, planned at 16. After the first synthesis
it is set within 12 to 24 to bring the slice nearest its estimate. A trial synthesis
gave 10,216 cells at 12 entries and 12,612 at 24, so every accepted size is far below
the estimate of 24,000 and we set 24, the nearest. The estimates are corrected below
from the synthesis of the committed RTL at 24 entries (run record "First synthesis and
sizing"). No logic was added or removed to approach the old figures.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - figure
     - planned
     - corrected from synthesis
   * - cells per slice
     - 24,000
     - 12,800 (2,430 registers)
   * - cells of the top's own logic
     - 14,000
     - 22,200 (4,699 registers), the LFST alone about 9,000
   * - unique cells
     - 38,000
     - 35,000
   * - placed cells
     - 110,000
     - about 102,000 (15,500 a slice, 39,600 at the top)
   * - ``WINDOW_ENTRIES``
     - 16
     - 24
   * - flops per slice
     - 1,900
     - 2,430
   * - flops of the top
     - 4,000
     - 4,699
   * - scan chain length
     - 730
     - about 900 (152 in each slice segment, about 290 in the top segment)
   * - slice outline
     - 52 x 105 um
     - 52.65 x 105.3 um

The first estimate of 1,900 flops a slice was made up of the spine registers (148), E1 (123),
the SID table (384), the window at 16 entries with its age order (456), the forward
path with its output queue (331), C1 to C3 (149), the fill stage (289), the credit
counters and the BIST wrappers. The top's first estimate of 4,000 was
mainly the LFST (1,408), the spine registers (592), the verdict FIFOs (440), the
training queue (388), the row-valid vector (256) and the dispatch stages.

Floorplan
---------

The slices sit side by side in one row along the north edge of the unit, slice 0 to
the west, with channels of at most 12 um between them. The top's logic and its SSIT
copies fill a strip along the south edge, under the slices.

Slice outline
~~~~~~~~~~~~~

The slice is a rectangle twice as tall as wide at 54% utilization, counted on the area
left for standard cells after the macros and their halos. With a standard-cell area
A\ :sub:`cells` and a halo *h* on all sides of the two ``fakeregfile_128x64`` macros
(8.36 x 33.6 um each)::

   A_slice = A_cells / 0.54 + 2 (8.36 + 2h) (33.6 + 2h)
   W = sqrt(A_slice / 2),  H = 2W

We use *h* = 2 um, room for a few columns of hold buffers along the pin face. The
first estimate of about 52 x 105 um corresponds to A\ :sub:`cells` = 2,450 um\ :sup:`2`,
or about 0.10 um\ :sup:`2` per cell at 24,000 cells. The outline is recomputed from the
first synthesis with the same formula.

The FB and SAB sit in the north half. Their pins are all on one long edge, on M4, so
the FB is mirrored and the pin faces look at each other across about 27 um of logic.
With halos the macros take 37.6 um of the 52 um half-height.

.. list-table::
   :header-rows: 1
   :widths: 10 10 15 55

   * - edge
     - pins
     - layers
     - contents
   * - north
     - 269
     - M3, M5
     - ``exe_st`` (123 in, ready), ``exe_ld`` (68 in, ready), ``fwd`` (75 out,
       ready), straight below the top's pins of the same names
   * - south
     - 183
     - M3, M5
     - spine (128 in, 20 out), ``rst_n``, ``scan_en``, ``scan_in`` on the west half,
       ``scan_out`` on the east half, and ``clk``
   * - west
     - 289
     - M4, M6
     - ``fill_in``
   * - east
     - 289
     - M4, M6
     - ``fill_out``, in the same order and band as ``fill_in``

The fill pins share one band on both edges, placed below the macros and clear of
their pin faces. At one pin every second track, 145 pins on M4 (0.048 um pitch) take
13.9 um and 144 on M6 (0.064 um pitch) take 18.4 um, so the band is about 19 um high.
The macros block M1 to M4, so the band is kept out of the macro half and its M4 tracks
run straight across the slice.

Top strip
~~~~~~~~~

The four SSIT copies (``fakeram_256x64``, 16.72 x 42.0 um each) stand in two pairs
in the strip, one under slice 0 and one under slice 3, next to the ``disp`` pins. The
LFST and steering are placed by the tool around the centre, and the spine, AHB-Lite and
TAP logic follow their pins. Placement regions for each group were tried first and
overflowed global routing badly (run records "top-02" and "top-03"), so only the
macros and the port-buffer bands are fixed.

The strip height is set from the top's own cell area at 45% utilization, with a
placement density of 0.50, and comes to about 63 um. Rows of port buffers are kept
free of other cells by soft blockages: one band above the slices for the ``exe`` and
``fwd`` pins and one beside each fill edge. The unit is 245.8 x 177.4 um with
channels of 5.67 um between the slices.

Top pins: ``exe<k>`` and ``fwd<k>`` on the north edge over slice *k*, ``fill_in`` on
the west edge and ``fill_out`` on the east edge at the band's height, and everything
else (``disp``, ``steer``, ``rpl``, ``cmt``, ``flush``, ``trn``, ``ahb``, TAP, scan)
on the south edge.

Spare clusters
~~~~~~~~~~~~~~

From release 1.2 both levels carry clusters of spare cells in their base layers, so that a
later logic fix can be made on metal and via layers alone (integration notes, "Release
1.2"). Every cluster holds four inverters (two x1, two x4), two buffers, two NAND2, two
NOR2, a NAND3, a NOR3, an XOR2, an XNOR2, an AOI22, an OAI22, an AO21, an OA21 and its own
tie-low and tie-high cells, all RVT like most of the logic. Every input is tied low
through the cluster's tie-low cell and outputs are open.

A logic cell has the clock domains of the registers at both ends of its paths: flops,
latches and the memory macros, which count as ``clk`` registers. A cell on a crossing has
both domains, and a cell with a port or a hardened slice at an end of every path, such as
a port buffer, has none. A cluster's class is the set of domains of the logic cells within
25 um of it, and it holds two scan flops of each domain in its class. A cluster whose class
is empty is a logic cluster and holds no flop. The flops are on no chain, and each hangs
directly on an ungated leaf of its domain's tree that drives registers only, chosen so that
it arrives within 10 ps of the mean arrival of its domain's registers within 25 um of the
cluster (the eight nearest, where fewer stand there) and within 20 ps of the domain's mean,
at SS and at FF.

Where more than half of a domain's registers about a flop cluster sit behind the design's
clock gates, the cluster's flops of that domain may hang behind a spare clock gate instead:
one ``ICGx1`` cell, the design's gate wrapper cell, with its enable tied high and its test
enable tied low by the cluster's own ties, clocked from a net of the domain's tree that
already drives a design clock gate within 25 um, and driving only that cluster's flops of
that domain. The gate never stops the clock, so its flops are ungated in function; a fix
that needs a gated flop can move the enable on metal. A flop takes a spare gate where one
meets both bounds, else a leaf that meets them, else whichever misses less; such a miss is
listed with its figure and cause. The spare list gives every spare flop's clock skew to the
earliest and the latest register of its domain about its cluster, at SS and FF.

The clusters stand on a diamond lattice over each level's logic, moved to the nearest
place with room whose leaves fit those bounds, with more where the lattice leaves a logic
cell beyond 20 um; every logic cell then lies within 25 um of a complete cluster and of
spare flops of each of its domains. They keep out of the macros' halos, the hold-buffer
bands and the channels between slices, except for one cluster in the channel between
slices 0 and 1, beside a repair inverter there that nothing else reaches.

* Slice: 15 clusters (334 cells, 30 flops on ``clk``, 4 spare clock gates with 8 of the
  flops behind them) on a 13 um lattice, over the logic below the macros and in the gap
  between them; the highest stands about 7 um below the north edge. The spare cells are
  1.82% of the slice's cell area.
* Top: 50 clusters (1,108 cells) on an 18 um lattice. The 32 flop clusters cover the
  south strip and the SSIT pair gaps and hold 64 flops on ``clk``, 16 on ``hclk`` and
  12 on ``tck`` (those near the AHB-Lite block and the TAP hold flops of both sides); 16
  spare clock gates carry 32 of the ``clk`` flops. The 18 logic clusters stand in the north
  band above the slices, in the side bands beside them and at the strip's west edge, where
  only port buffers stand. The spare cells are 3.14% of the top's cell area.

In the south-east corner of the strip the registers about the clusters are almost all
behind clock gates. One cluster there (c17) holds a spare gate and its flops arrive with
their neighbours; the other (c10) has no design gate within 25 um to tap, and its two
flops arrive 12.1 ps after their local mean at SS, against the 10 ps allowed. That miss is
listed (design review, DR-26).

.. image:: images/mdu_slice.png
   :alt: Slice with its spare clusters in purple
   :width: 250

.. image:: images/mdu_top.png
   :alt: Top with its spare clusters in purple, logic clusters in the port bands
   :width: 500

Layers and power
----------------

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power.

The slices have straps up to M6 and M6 power pins. The top's M7 straps land on them,
and an M8 and M9 mesh above is fed from a bump array at a 50 um pitch. The bumps
alternate VDD and VSS, so the nearest bumps of one rail are 70.7 um apart on the
diagonal. Each bump feeds the mesh over its pad's footprint. The array holds as many
bumps as fit with their whole 16 um pads on the die, centred on it: on the top's
245.8 x 177.4 um die that is five columns by four rows, ten bumps of each rail, and no
edge of the die lies more than one pitch from a bump row or column. (A smaller array of
four by three left the south strip 39 um below its lowest row, and the drop there three
times its share.)

The static IR-drop limit is 3% per rail at 1.25 times the peak power. Since the drop
scales with power, that is 2.4% at the workload's power when the workload is the peak.
The drops of the two levels add, so the budget is shared out.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - IR budget
     - measured from
   * - top
     - 1.8%
     - bumps to the slices' M6 pins and the top's cells
   * - slice
     - 0.6%
     - its M6 pins to its cells

The peak is the higher of the workload's power and the scan shift power. Power and IR
are taken only over one full-rate load phase, whose bounds the workload run prints,
because an average over the store and load phases understates the peak. When shift
power is the higher, the 2.4% at the workload's power is scaled down in proportion.

The SRAMs count 1.5 mW per ``fakeregfile_128x64`` and 2.5 mW per ``fakeram_256x64``,
22 mW for the unit. These figures, and every power and IR result that includes them,
are estimates, because the macro models are abstract.

Release 1.3
-----------

Release 1.3 adds the ``ctrl`` bit ``train_dis``, with which software keeps the trained
state of the store-set predictor while prediction goes on, and raises the revision in
``id`` and IDCODE from 1 to 2. The function and the new values are given in the
interface. The slice is that of release 1.2, and the change lies in the top:

* The AHB-Lite register block gains the bit, its write and its read-back.
* The control block gains a two-flop synchronizer into ``clk`` for the bit, like that
  of ``pred_en`` but reset to 0 by the core reset.
* The training queue's push is split. The violation count sees every event accepted on
  ``trn``, while the queue, its pointers, its count and its slot clock gates see only
  those accepted with the core's copy at 0.
* The constants of ``id`` and IDCODE change.

The change is made on the metal and via layers of the finished release 1.2 top, from
the spare cells in its base layers (see `Spare clusters`_). No cell is added, removed,
resized or moved. Three spare flops are used:

* The register bit is an ``hclk`` flop of a cluster near the register block. Every
  spare clock gate of the top stands in a ``clk`` set, so the bit holds its value
  between writes through a recirculating path of spare gates.
* The two synchronizer stages are ``clk`` flops of one cluster near the control block's
  synchronizers. The first stage drives only the second, over a short wire inside the
  cluster.

The write, the read-back, the push split and the constants are built from spare gates,
and existing pins are reconnected. In the 1.3 netlist the new synchronizer is these two
spare flops rather than a wrapper, and the constraints of release 1.3 name its first
stage among the crossings into ``clk``.

Main risks
----------

* The one-cycle wakeup and select loop, worst at 24 entries, and the LFST loop at the
  top.
* The macros' 218 ps clock-to-output, from a typical view only and derated by 10%, on
  the FB read and the SAB check. The check path has no spare cycle.
* The fill bus on M4 to M6 beside the FB and SAB pin faces.
* Hold in scan shift where chains cross four slices, and hold on the macro inputs.
* The ordering of store allocation, store execution, commit and flush in the SID
  table, which is model-checked before the slice RTL is written.

Decisions
---------

The points below were left open in the architecture and are settled in the interface.

* ``flush_sid_valid`` and ``flush_sid`` were added so that stores squashed by a flush
  do not stay allocated. Without them the idle rule would refuse every later BIST
  start.
* Window credits are owned by the top and returned only by the slice. Verdict credits
  are owned by the slice and returned only by the top. A flush returns no credit at
  the top, so no credit can be returned twice.
* A ready window entry stays ready when its SID commits, because its data is already
  in the FB. If the SID is reallocated and written again before the grant, the address
  check sees the other wrap bit and replays the load.
* The address check accepts a SID in the written or the done state with the same wrap
  bit, because the store may commit between the forward and the check.
* The TAP's start request is masked by the ``trst_n`` synchronizer output, which
  asserts without ``tck``.
* The counters and the BIST status cross to ``hclk`` as snapshots through a handshake,
  and a read returns a copy of bounded age.
* If the TAP and AHB-Lite request a run in the same cycle, the TAP's request wins.
* ``test_mode`` is not taken to the slices, which have no reset synchronizer.
* The core withdraws squashed loads and stores from ``exe_ld`` and ``exe_st`` after the
  flush edge, which lets the slice exempt C1 from the flush.

Protocol model findings
-----------------------

The SID-state ordering and the credit and flush rules are model-checked before the
slice RTL is written. The models, their sizes and what they leave out are described in
"Protocol model check". Each finding is entered below with the decision taken and the
bench test that repeats its counterexample.

Both models pass with the rules of the interface. With each fix of the review turned
off, they give a counterexample, and the bench run named with it repeats the case:

.. list-table::
   :header-rows: 1

   * - finding
     - model
     - decision
     - bench run
   * - a new entry misses the E1 write of its own cycle and waits for ever (DR-1)
     - pipeline
     - the entry takes its state together with that cycle's allocations, E1 write
       and commits
     - ``same_cycle``
   * - a stale LFST entry names a reused SID and the load never wakes (DR-2)
     - messages
     - entries are cleared when their SID commits and on a flush
     - ``wrap``
   * - a window credit is lost, or returned twice, on a flush (DR-6, second review
       case 2)
     - messages
     - the credit is taken when the allocation enters the spine register and only the
       slice returns it
     - ``flush``
   * - a squashed load's release or verdict reaches the new owner of its tag (DR-11,
       second review case 1)
     - messages and pipeline
     - every stage after the window compares the flush tag, C1 excepted, and the core
       withdraws squashed loads from ``exe<k>_ld``
     - ``flush``
   * - squashed SIDs stay allocated (second review case 5)
     - messages
     - ``flush_sid`` sets the squashed SIDs to done
     - ``flush``, ``bist_ahb``

The models also settled four rules that the interface now states: a store may execute
only once its allocation has reached the SID table, a SID is reused only after its
commit was presented, the ``flush_sid`` range is empty when the squashed stores never
left the dispatch pipeline, and the core discards squashed results by time rather than
by tag until the third edge after the flush. A ready entry stays ready at its SID's
commit, so the core's own store-queue search must cover stores that commit between a
forward and its load's check.

References
----------

* H. Irie et al., "Distributed Speculative Memory Forwarding for Clustered
  Processors", SACSIS 2004. Sections on the proposed hardware and on the pipeline
  effect.
* IEEE Std 1149.1, Standard Test Access Port and Boundary-Scan Architecture.
* AMBA 3 AHB-Lite Protocol Specification.

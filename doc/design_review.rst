Design review
=============

The architecture was reviewed before design work, from the requirements and the
architecture alone, by reviewers who had no part in it. Each fault below was shown
with a concrete failing case and was accepted. DR-1 to DR-12 were found before release
1.0, DR-13 to DR-16 in the plan of release 1.1 and DR-17 to DR-21 in the plan of release
1.2; all of them are fixed in the architecture and the specification. DR-22 was found when
the release 1.2 spare stage first ran on the top; the plan's amendment for it, with DR-23 to
DR-25 found in a review of that amendment, is built and checked. DR-26 was found when the
amended stage ran on the top; a first answer to it was dropped on DR-27 to DR-29, and the
plan's spare clock gates that replaced it are built and checked, with one cluster's miss
listed as the rule allows. DR-30 to DR-36 were found in the plan of release 1.3, the first
metal-only change, and each is answered in the 1.3 build. DR-37 and DR-38 were found in
releases 1.0 to 1.3 and are answered in release 1.4.

Bench runs are named by their ``+test`` argument. "make model" runs the protocol
models described in "Protocol model check".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A load's window entry is written at the edge at which its store's E1 marks the
       SID written. The E1 compare misses the new entry, which starts not ready and
       nothing wakes it, so retire stalls. A store and load in one dispatch group hit the
       same case.
     - high
     - The new entry takes its state from the table together with the same cycle's
       allocations, commits and E1 write. Store allocations go before the load
       allocation. A waiting entry is released without data when its SID commits.
     - make model (pipeline model), ``same_cycle``
   * - DR-2
     - An LFST entry outlives its store. After the SID wraps it names an unrelated
       store in another cluster, the load waits in a slice that will never see the
       write, and with a younger store the core deadlocks.
     - high
     - LFST entries are cleared at their store's commit and on a flush.
     - make model (message model), ``wrap``
   * - DR-3
     - The fill valid flop is gated by its own valid. After one beat the gate closes
       with valid high and every slice repeats the beat.
     - high
     - The valid flop is on the free clock. Only the data flops are gated, by the
       incoming valid.
     - ``fill``
   * - DR-4
     - Registers behind a gate that is closed in reset are not reset, and the SSIT
       holds random rows after power-up, so the first predictions and credits are
       unknown.
     - high
     - Every clock-gate enable includes the reset. An SSIT row-valid vector in flops
       is cleared by reset and after BIST.
     - four-state reset check, ``resets``, gate-level runs from random and all-ones
       starts
   * - DR-5
     - With ``rpl<k>_ready`` low the spine keeps delivering verdicts into a single
       output register and overwrites them. A lost replay lets a wrong forward
       retire.
     - high
     - A verdict FIFO per cluster at the top, with credits owned by the slice and
       returned over the spine. ``exe<k>_ld_ready`` follows the credit count.
     - ``backpressure``
   * - DR-6
     - A flush drops a predicted load in D4 or D5 after its window credit was taken,
       and nobody returns the credit. After about sixteen flushes the cluster gets no
       predictions.
     - high
     - Replaced after R2-2. Credits are taken when the allocation enters the spine
       register and returned only by the slice.
     - ``flush`` with a credit-count check at the end
   * - DR-7
     - The SSIT has no write mask, so writing one field overwrites the three others
       in the row.
     - high
     - Training reads both rows, then writes each merged row to all four copies.
       Lookups in those cycles miss and ``trn_ready`` falls when the queue is full.
     - ``training`` (neighbouring fields of one row)
   * - DR-8
     - With VDD and VSS bumps alternating at 50 um, one rail's bumps are 70.7 um
       apart. A grid budget derived from 50 um per rail reads about half the real
       drop.
     - high
     - The power grid and the IR runs model the alternating array, each bump feeding
       over its pad. The budget is split 1.8% top, 0.6% slice.
     - sign-off ir at both levels, project script for IR at 1.25 x peak
   * - DR-9
     - The hop from each top segment into slice 0 crosses a slice boundary, and for
       ``hclk`` and ``tck`` segments a clock domain, with no lockup latch.
     - high
     - A ``DLLx1`` ends every segment, top and slice, and is placed at every domain
       change inside a top segment.
     - scan shift simulation of every chain, slack in ``shift`` mode
   * - DR-10
     - ``scan_en`` registered on the spine reaches the slices two cycles late, so
       the slices shift when they should capture.
     - high
     - ``scan_en`` goes to the slices unregistered through a buffer tree and is
       timed in ``shift``.
     - slack in ``shift`` mode on the ``scan_en`` tree, scan shift simulation of
       every chain
   * - DR-11
     - A load already past the window (``fwd``, C1 to C3, spine, FIFO) survives a
       flush, and its forward or verdict goes to the new owner of its tag.
     - high
     - The flush's age compare acts on every stage that holds a load after the
       window. Refined by R2-1.
     - ``flush`` with ``fwd<k>_ready`` and ``rpl<k>_ready`` held low, then tag
       reuse
   * - DR-12
     - BIST started during traffic loses commits and flushes, and leaves March
       patterns under live SID states and LFST entries, so later loads forward
       garbage.
     - high
     - A start is accepted only when the unit is idle and is refused otherwise.
       Commits and flushes act during a run. The run ends by restoring the state after
       reset.
     - ``bist_tap``, ``bist_ahb`` (one start during traffic, traffic after the run)

Second review
-------------

A second review found five more cases. All five are fixed in the interface and the
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A squashed load still offered on ``exe<k>_ld`` after the flush is checked, and
       its verdict goes to a new load that has the same tag.
     - high
     - The core withdraws squashed loads from ``exe<k>_ld`` after the flush edge. The
       slice removes loads accepted up to that edge from C2 on and keeps those
       accepted later.
     - ``flush``
   * - R2-2
     - A flush returns the window credit of a load held in D5, and the slice returns
       it again when it frees the entry. The count then exceeds the window.
     - high
     - Credits are taken when the allocation enters the spine register and returned
       only by the slice. The top returns none.
     - ``flush`` (credit count checked afterwards), make model (message model)
   * - R2-3
     - Power activity averaged over the store and load phases of the workload
       understates the peak, so the IR limit is checked at too low a power.
     - high
     - The workload prints the bounds of one full-rate load phase, and the power and
       IR runs of both levels use only that window.
     - ``workload``, sign-off power and ir
   * - R2-4
     - With ``tck`` stopped the TAP is not reset, and a random start request in it
       can reach the core.
     - high
     - The TAP's start request is masked by the ``trst_n`` synchronizer output, which
       asserts without ``tck``.
     - ``resets`` (power-up with ``tck`` stopped), gate-level runs from random
       starts
   * - R2-5
     - Squashed stores stay allocated, so the idle rule refuses every later BIST
       start until a core reset.
     - medium
     - ``flush_sid_valid`` and ``flush_sid`` added. Every SID from ``flush_sid`` to
       the youngest allocated is set to done.
     - ``bist_ahb``, ``flush``

Release 1.1
-----------

The plan for release 1.1, a checkerboard background for memory BIST added as a
functional ECO on the 1.0 layouts, has four findings. DR-13 and
DR-14 are fixed in the release 1.1 RTL and the specification. DR-15 sets the order in
which the ECO is tried, and DR-16 sets which faults inside a word the bench must find.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - Above the slices' 128 rows the spine clears ``sp_bist_valid`` alone, so every
       March write to controller rows 128 to 255 reaches the slices with valid low and
       write high, as a background word. In the solid pass the w1 of element 1 at row
       128 sets the select in every slice, element 2 reads row 0 against a
       checkerboard, and a good die fails.
     - high
     - The spine clears ``sp_bist_write`` for rows 128 to 255 as well. No spine word
       other than the background word has valid low and write high.
     - the bench's March monitor, which fails a background change inside a pass, in
       ``bist_tap`` and ``bist_ahb`` on the RTL; good-memory runs there and in the BIST
       own check on the final netlists of the top and the four slices together
       (``make check-bist``)
   * - DR-14
     - The compare takes the select in the cycle after the read. The select rises at
       the end of the solid pass, so that pass's last read (element 5, row 255,
       *d* = 0) is compared against a checkerboard and the four SSIT fail bits set on
       a good die. The end of the run has the same hazard the other way round.
     - medium
     - At each read the wrapper registers one expected value for the even bits and one
       for the odd bits, and the compare uses only these.
     - good-memory BIST runs with the select changing at the first edge after the
       solid pass's last read, which the March monitor holds to that edge; the end of
       the run, where the select falls 16 edges after the last read, is not exercised
   * - DR-15
     - The functional ECO is more than a few reconnected pins. In the routed 1.0 slice
       each wrapper's compare is 32 AND-OR cells, each checking an even and an odd
       read bit against one expected net, and the BIST write data is 64 AND-OR cells on
       one shared BIST term. The checkerboard rewires or replaces all of the compare
       cells and half of the write-data inputs in the twelve wrappers, at the macro pin
       faces where the fill bus already uses many M4 to M6 tracks. Functional ECOs
       have not been tried in the layout flow.
     - medium
     - The ECO is first tried on one slice database, up to extraction and timing. If
       the touched nets cannot be routed clean or their timing cannot be closed, the
       patched RTL is rebuilt with the 1.0 floorplan, macro, pin and grid scripts, the
       outline and pins are held in ``[frozen]``, and the reason is recorded.
     - the run record "Release 1.1 as a functional ECO"; the ``frozen`` check of the
       ECO sign-off configurations
   * - DR-16
     - A write-time coupling inside one word (bit 5 of row 10 set to 0 when bit 6
       falls) cannot be found. Both cells are written at the same edge in both passes,
       so the result depends on the write priority of the array model.
     - medium
     - The fault required inside a word is a state coupling between neighbouring bits,
       in both directions. Write-time couplings inside a word, and couplings between
       bits two apart, which hold equal values in both passes, are listed as outside
       the test.
     - ``bist_tap`` and ``bist_ahb`` fault runs, started through the TAP and through
       AHB-Lite, in all twelve macros; the BIST own check on the final netlists
   * - DR-17
     - The slice's two macros face each other across a 31 um gap in its north half, and a
       plan that keeps clusters out of every pin face has no legal site above y = 69.5 um;
       the cluster ports' buffers along the north edge are then 34 um from a cluster. In
       the top the SSIT pair gaps and the band above the slices are out of reach too.
     - high
     - Clusters keep out only of the macros' halos (which have no rows), the hold-buffer
       bands and the channels between slices; they go into the macro gap, along the
       slice's north edge, into the SSIT pair gaps, the side bands and the north band.
       Reach is measured from logic cells only. A channel takes a cluster only where a
       1.1 cell stands in it that no other place reaches (one repair inverter between
       slices 0 and 1).
     - the spare-cluster check on both final layouts: worst reach 20.3 um (slice) and
       22.7 um (top)
   * - DR-18
     - "The nearest ungated net" is often a trunk or the net to a slice's clock pin,
       which arrives up to 200 ps before the registers. A spare flop there, once used,
       misses hold at FF, and a metal-only change has no delay cells to mend it.
     - high
     - Spare flops hang on an ungated leaf that already drives register clock pins only,
       chosen for an arrival within 10 ps of the domain's mean at SS and FF, never on a
       trunk, a slice's clock net or a macro branch. The stage reports the arrival at
       every sink of each leaf that gained a flop, before and after.
     - the spare-cluster check (leaf, gate, trunk and arrival of every spare flop); the
       stage's arrival reports; clocks and slack in sign-off
   * - DR-19
     - The metal-only trial wants a spare buffer on a path with little setup slack. A
       spare 25 um away adds 35 to 80 ps with its detour at SS, nothing can be repaired
       afterwards, and a top path at +34.7 ps would miss.
     - medium
     - Every metal-only change is predicted before it is made. The trial's timed insertion
       uses a path whose slack is under 150 ps but above the prediction plus 10 ps, and
       the record compares prediction and extracted result.
     - the metal-only trial's sign-off runs and its record
   * - DR-20
     - The 1.1 ECO's repair rounds resize and remove buffers and legalize with the 1.1
       cells free, which can move 1.1 cells and spares; the 1.2 ``[frozen]`` table
       excepts only the spares, so ``placement`` would fail.
     - medium
     - Every 1.1 cell and every spare is locked through each legalization of the spare
       stage; its repair round, run only where a corner misses, may insert buffers and
       resize, and removes nothing.
     - ``frozen`` of the release 1.2 configurations (placement and logic kept, spares
       excepted); ``cells_moved`` at 0
   * - DR-21
     - The clusters near the AHB-Lite block and the TAP had both flops on ``hclk`` or
       ``tck``. A fix to a crossing there needs a ``clk`` flop too, which could be over
       25 um away while the check still passed.
     - medium
     - Every cluster holds two ``clk`` flops; those that reach ``hclk`` or ``tck`` logic
       hold two flops of that clock as well. The check counts spare flops per domain
       within reach of each logic cell.
     - the spare-cluster check (reach to a spare flop of each domain)
   * - DR-22
     - The top's north band and side bands hold port buffers only, and the nearest
       ungated leaf lies 77 to 138 um from their clusters. Hung on a leaf directly, such a
       branch arrived 14 to 25 ps after the ``clk`` mean at SS (10 to 19 ps at FF; its own
       wire is 11 to 17 ps at FF whatever the leaf), moved the leaf's own registers by up
       to 9.6 ps, and broke the clock slew limit at 138 um (62.9 ps at TT). A spare clock buffer hung
       on a leaf makes the flops later still: tried on the slice's farthest cluster, it
       gave +49.5 ps against +7.8 ps for the branch alone.
     - high
     - A cluster with no logic cell of a domain within 25 um is a logic cluster, with the
       combinational cells and ties and no flops. Spare flops hang on ungated leaves
       directly, with no spare clock buffer, and each arrives within 10 ps of the mean of
       its domain's registers about its cluster and within 20 ps of the domain's mean.
     - the spare-cluster check on both rebuilt 1.2 layouts: the top's 16 band and side
       clusters are logic clusters and no spare clock buffer stands; the check fails on
       the first 1.2 top with 251 items, its spare clock buffers among them
       (``runs/spares-01-clusters.rst``, "Where no register stands")
   * - DR-23
     - A fix in a port band takes a spare flop 50 to 120 um away, but the metal-only stage
       traced insertions only to sinks that are no spares, so the hop into the flop's D
       was never predicted and the stage went on with a negative predicted slack. A
       metal-only change cannot be repaired afterwards.
     - high
     - The stage times a used spare flop as a path end (setup at D at SS, hold at FF, a
       launch from Q at its own arrival) and stops before any change when a predicted slack
       is under the margin: 10 ps for a hop of up to 25 um, and 0.25 ps per um more beyond,
       from the long hops measured, on which hold at D came out 7 to 35 ps below the
       prediction at 45 to 142 um.
     - the metal-only trial of the top with ``spare_c37_ff0`` on a north-band net, seven more
       long hops predicted and extracted (``make metal-long-hops``), and two changes that
       the stage refused before changing anything (``make metal-refusal``;
       ``runs/metal-01-trial.rst``)
   * - DR-24
     - Class was decided from registers near the cluster and the mean from registers near
       each flop, so a flop 21 to 24 um from the nearest register could belong to a flop
       cluster and still have an empty register set, and a single register could stand for
       the neighbourhood.
     - medium
     - Class and mean are measured from the cluster, and where fewer than eight registers
       of the domain stand within 25 um, the eight nearest make the mean.
     - the spare-cluster check, which reports each flop's register count and fallback and
       fails on an empty set (a planted clock with no registers)
   * - DR-25
     - Cells that only carried a crossing had no domain, so a status-snapshot cell between
       ``clk`` and ``hclk`` registers asked for no ``clk`` flop within reach, and the check
       passed on DR-21's own failing case.
     - medium
     - A cell takes the domain of each register end of its paths, so a crossing cell takes
       both, and only a port or a hardened block at an end gives none.
     - the spare-cluster check, which fails the first 1.2 top on four clusters without
       ``hclk`` flops and two without ``tck`` flops
   * - DR-26
     - In the south-east corner of the top's strip, 95% of the ``clk`` registers within
       25 um of a cluster are behind clock gates and arrive at 362 to 385 ps at SS (mean
       372.3 ps about c11), while every ungated leaf within 60 um arrives at 380 to 388 ps.
       No place within 25 um of the corner's cells gives an estimated arrival within 10 ps
       of the local mean with any margin. The second 1.2 top's clusters c11 and c18 there
       were 12.5 and 10.8 ps after their local means at SS.
     - high
     - Closed, with one listed miss. Where more than half of a domain's registers about a
       flop cluster are gated, its flops hang behind a spare clock gate (the gate wrapper's
       cell, enable tied high and test enable low by the cluster's ties) tapped from a net
       that drives a design clock gate within 25 um. A flop that neither a tap nor an
       ungated leaf brings within both bounds takes the closer and is listed with its
       figure and cause. In the third 1.2 top, c17's gate brings the corner's flops 1.2 ps
       before their local mean; c10 has no design gate within 25 um, and its two flops,
       12.1 ps after their local mean at SS, are listed in ``signoff/pending``.
     - the spare-cluster check on the third 1.2 layouts: slice pass with 4 spare gates; top
       open on c10's two listed flops alone, 16 spare gates accepted; the amended check
       fails the second build's top on c11 and c18; ``make check-spares-mutants`` plants
       a gate where the set is mostly ungated, live and open enables, a tied-high test
       enable and a flop behind a design gate, and sees each fail; whole sign-off of
       ``mdu_top_spares`` (``runs/spares-01-clusters.rst``)
   * - DR-27
     - A local bound scaled at SS by the domain's ratio of SS to FF insertion (10 ps times
       376.0/204.5, 18.4 ps) assumed offsets that stretch like insertion delay. Measured
       offsets stretch by 1.32 and 1.38 (c18, c11) and leaf-load shifts by 1.59 to 2.27,
       so the scaled bound never binds a flop that meets 10 ps at FF, while it loosens the
       only bound on setup, which is timed at SS: a launch from ``spare_c11_ff0`` would
       lose 22.7 ps against the corner's earliest register, with the top's worst setup at
       +34.7 ps.
     - medium
     - The scaled bound was dropped. Both bounds stay at 10 ps against the local mean and
       20 ps against the domain's mean, at SS and at FF.
     - the spare-cluster check at both corners; ``make metal-refusal``, whose third case
       launches from the level's latest spare flop, ``spare_c10_ff0``, onto the top's most
       critical path and is refused at a predicted setup slack of -11.4 ps with nothing
       changed
   * - DR-28
     - A bound on the local mean hides the spread: with a set 95% gated over 23 ps at SS,
       ``spare_c11_ff0`` passed 10 ps at FF against the mean but stood about 14.6 ps after
       the earliest register, which a fix moving that register's capture onto the spare
       would lose in hold.
     - medium
     - The spare list gives each spare flop's skew to the earliest and the latest register
       of its local set at SS and FF; the metal-only stage still judges each use against
       its margin.
     - the spare list (``spare_skew.tsv`` of each level): largest skew to the earliest
       register +23.0 ps at SS and +14.9 ps at FF (c10 in the top), +16.9 and +6.7 ps in
       the slice; the metal-only stage's predictions
   * - DR-29
     - The plan cited +10.9 ps of worst hold from 1.1, but on the second 1.2 top the worst
       hold was +8.1 ps at FF, captured on ``clknet_leaf_153_clk``, the leaf whose 56 um
       branch carried c11's flops and made its registers 2.4 ps later at FF. The spares
       cost the live design hold, and no rule bounded that.
     - medium
     - Gated corners take spare clock gates where a tap stands in reach. The spare record
       reports the top's worst hold and its capture leaf against 1.1 and the second
       build, and the shift at every leaf and gate that gained spares. No new bound is set:
       sign-off holds hold on every path, on the real post-spare arrivals.
     - whole sign-off of ``mdu_top_spares``; ``spare_leaf_shift.txt`` and
       ``spare_gate_shift.txt`` of each level (``runs/spares-01-clusters.rst``, "Before and
       after")
   * - DR-30
     - The 1.2 constraints set no clock groups and except a crossing only where its first
       stage is named, so the stage would time the path from the spare ``hclk`` register
       bit to the spare first stage as one clock (a 4 ps setup window between the 2,500
       and 1,176 ps periods) and refuse it, and sign-off ``crossings`` names only design
       registers.
     - high
     - A constraint set of release 1.3 (``constraints/mdu_top_rev13``) sources the 1.2
       constraints of each mode and adds ``spare_c13_ff0/D`` to the crossings into
       ``clk``, with the same 1,176 ps bound and no hold check. The stage's flow mode, all
       four modes of ``mdu_top_rev13`` and the flat timing check read it, and the
       configuration has a synchronizer row from ``spare_c12_ff2`` to ``spare_c13_ff0``.
     - the stage's prediction (``spare_c13_ff0/D`` setup 463.2 ps predicted, 464.5 ps
       extracted); sign-off ``slack``, ``crossings``, ``sdc`` and ``exceptions`` of
       ``mdu_top_rev13``; flat timing on the 1.3 outputs
   * - DR-31
     - A change list written from the difference of the 1.2 netlist and the 1.3 reference
       cannot work: synthesis restructures far beyond a small edit, and copied reference
       cones use any library cell, where a metal-only change has only the spare kinds.
     - medium
     - ``metal/rev13_mdu_top.tcl`` is written by endpoint: the bit's D, both stages' D, the
       tail pointer, count and slot gate enables, ``ahb_rdata[2:0]`` and the TAP capture
       of bits 28 and 29. Each cone is mapped by hand onto spare kinds, and each group of
       the list names the RTL change it implements.
     - sign-off ``equiv`` of ``mdu_top_rev13`` (the changed top against the synthesized
       1.3 RTL, first run passed); the 1.3 bench; the gate-level BIST runs on the 1.3
       netlists
   * - DR-32
     - The gate-level BIST testbench reads IDCODE before each run and hard-codes
       0x10AC5001, and the main bench compared both revision fields with the package
       constants that the 1.3 patch itself changes, so a wrong constant would pass.
     - medium
     - The 1.3 bench patch (``eco/bench13.patch``) compares ``id`` and IDCODE with the
       literal 1.3 values in every testbench that reads them, the gate-level BIST
       testbench included, which runs from the patched copy.
     - the 1.3 bench; the own BIST check on the 1.3 netlists
   * - DR-33
     - ``ahb_wdata[2]`` has no load in 1.2, so it has no port buffer and no hold padding,
       and the new register bit's D would see the port's 0 ps hold budget directly.
     - medium
     - ``spare_c01_buf0``, 4 um from the pin, is the port buffer. Six spare cells of c12
       beside the flop pad the data and give its complement (two buffers, an XOR with the
       tie-low, then a NAND3, a NOR2 and an XNOR used as inverters). A first list with one
       inverter there was refused at -28.4 ps of hold predicted at the bit's D; the padded
       list was predicted at +28.6 ps.
     - the stage's prediction and extraction (``metal_pins.tsv``); sign-off ``slack`` and
       ``electrical`` of ``mdu_top_rev13``
   * - DR-34
     - After a core reset alone with the bit set, the training queue is ready one edge
       before the synchronized copy is 1, so the first event accepted after the reset is
       trained, and a bench expecting it dropped would fail.
     - low
     - The interface and the specification state the cycles: the first clock edge after
       a core reset at which ``trn_ready`` is high accepts an event that is queued and
       applied, and events are dropped from the next edge on.
     - the bench's reset cases of the 1.3 bench
   * - DR-35
     - Every spare clock gate of the top stands in a ``clk`` set, so the ``hclk`` register
       bit cannot be held by a spare gate, and a gate with a live enable and its test
       enable on the tie-low would stop a chained flop's clock in shift.
     - medium
     - The bit is held by recirculation: its own output returns through the AOI22 that
       selects the write data. None of the three used flops is behind a spare gate
       (c12's ``hclk`` flops and c13's ``clk`` flops hang on ungated leaves), so no gate's
       test enable had to move.
     - the scan shift check on the 1.3 netlists; sign-off ``equiv``
   * - DR-36
     - The spare flops have an inverted output only, so a chain that gains an odd number
       of them inverts, and a first synchronizer stage anywhere in a chain would drive a
       second load besides its second stage.
     - medium
     - The register bit joins chain 15 between the AHB-Lite error flops with the spare
       inverter ``spare_c12_inv1`` after it, which keeps that chain's polarity. Both
       stages join chain 11 in order between ``u_ssit.written[0]`` and ``written[64]``,
       an even count, so the first stage's output drives only the second stage's D
       (through its reset gate) and SI.
     - the scan shift check and the chain table on the 1.3 netlists; sign-off
       ``crossings``
   * - DR-37
     - The AHB-Lite address-phase registers had a synchronous reset on the synchronized
       AHB-Lite reset, which still acts at the second ``hclk`` edge after ``hresetn`` rises.
       A manager's first transfer has its address phase at that edge, so it ended OKAY
       without effect: a write was lost and a read of ``id`` returned 0.
     - high
     - The address-phase registers have no reset. The manager drives IDLE with HREADY high
       in reset, so they hold no transfer from the first edge in reset. On the layout,
       eight pins of design cells move on the metal layers of the 1.3 top (release 1.4).
     - bench ``test=resets`` (a write and read of ``ctrl`` and a read of ``id`` at the
       second edge), which fails on the 1.3 RTL; sign-off ``equiv`` of ``mdu_top_rev14``
   * - DR-38
     - One of the two simulators evaluated two of the kit's DFFASRHQNx1 in series as one
       stage, so every reset synchronizer ended one edge early in the RTL bench runs, and
       the reset cases, which counted from the readies rather than from the reset ports,
       passed on timing that the netlist does not have.
     - medium
     - That simulator runs the RTL with behavioural models of the kit's sequential cells,
       checked by a cell-model testbench in both simulators. The reset cases count every
       edge from the reset port: readies low up to the third ``clk`` edge and high by the
       sixth, the ``train_dis`` copy's cycles, two held ``tck`` edges of the TAP, and the
       first AHB-Lite transfer at the second ``hclk`` edge.
     - ``make check-cell-models`` and ``check-cell-models-mutants``; bench ``test=resets``,
       which fails in every run with the kit's sequential models in that simulator

Checkerboard background in the BIST bench
=========================================

Release 1.1 runs March C- twice on every accepted start, first with the solid background
of 1.0 and then with the checkerboard, in which bit i of row r holds the March value d
XOR (i mod 2) XOR (r mod 2). The bench for it is the patch ``eco/bench.patch``, applied
with ``patch -p1`` after ``eco/rtl.patch`` to copies of ``tb/`` and ``models/``. The
1.0 bench, models and RTL are unchanged and still pass together.

The patch changes the bench in four places:

- the reference model gives the run length of two passes, and every accepted run is
  checked against it
- the memory models plant a state coupling between neighbouring bits of one word, in
  every macro and in both directions, beside the four row classes of 1.0
- the row classes of ``test=bist_ahb`` act in the solid pass only, so their fail bits
  must survive the clean checkerboard pass
- a monitor in the memory models checks the March sequence of every accepted run,
  including the background select of each write

Status word, ``fail`` and ``fail_map`` are checked as in 1.0, through MBIST_STATUS and
through ``bist_status`` after every planted fault.

Run length
----------

The BIST mode now lasts 5,147 ``clk`` cycles: the idle check (8), for each pass a clear
or background cycle and 2,560 March operations (2 x 2,561), the drain (16) and the
finish cycle. The reference model holds this count, and the bench compares it with the
length of every accepted run, seen at ``disp_ready``, which follows the BIST mode while
the unit is idle. All 31 runs of ``test=bist_tap``, 30 of ``test=bist_ahb`` and the three
of the reset and flush tests held the mode for exactly 5,147 cycles.

The start-to-done figures count ``clk`` edges from the TAP's rising ``tck`` edge in
Update-DR, or from the ``hclk`` edge that ends the data phase of the ``bist_ctrl``
write, to the edge at which ``done`` is set and the readies rise. The bench prints them
as FIGURE lines, and the sign-off command takes them as figures.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - BIST mode (``bench_bist_mode_cycles``)
     - 2,586
     - 5,147
   * - start to done through the TAP (``bench_bist_tap_start_to_done``)
     - 2,606
     - 5,167
   * - start to done through AHB-Lite (``bench_bist_ahb_start_to_done``)
     - 2,591
     - 5,152
   * - start to done at 850 MHz, through the TAP
     - 3.07 us
     - 6.08 us

The 1.0 figures come from the 1.1 bench run on the 1.0 RTL, which prints them before it
fails. The crossing adds 20 cycles through the TAP and 5 through AHB-Lite in both
releases. The test access description gives the new counts under Run length.

Neighbouring bits of one word
-----------------------------

The new class makes the victim bit read as the aggressor bit of the same word, a
neighbouring bit, while the two differ. The model applies it at the read, to one row.
The solid pass never sets the pair to different values, so only the checkerboard pass
can find it. Each macro takes one direction in each BIST test, so it meets both over
the two tests, and each direction is started through the TAP in six macros and through
AHB-Lite in the other six. Every fault must set ``fail`` and exactly that macro's
``fail_map`` bit, read through both interfaces. Rows and bit positions cover both
parities.

.. list-table::
   :header-rows: 1

   * - bit
     - macro
     - ``test=bist_tap``
     - ``test=bist_ahb``
   * - 16
     - SSIT copy 0
     - row 12 bit 31 reads as bit 32
     - row 71 bit 14 reads as bit 13
   * - 17
     - SSIT copy 1
     - row 37 bit 24 reads as bit 23
     - row 120 bit 4 reads as bit 5
   * - 18
     - SSIT copy 2
     - row 86 bit 14 reads as bit 15
     - row 145 bit 60 reads as bit 59
   * - 19
     - SSIT copy 3
     - row 111 bit 7 reads as bit 6
     - row 194 bit 50 reads as bit 51
   * - 20
     - slice 0 forward buffer
     - row 32 bit 60 reads as bit 61
     - row 91 bit 43 reads as bit 42
   * - 21
     - slice 0 address bank
     - row 57 bit 53 reads as bit 52
     - row 12 bit 33 reads as bit 34
   * - 22
     - slice 1 forward buffer
     - row 106 bit 43 reads as bit 44
     - row 37 bit 26 reads as bit 25
   * - 23
     - slice 1 address bank
     - row 3 bit 36 reads as bit 35
     - row 86 bit 16 reads as bit 17
   * - 24
     - slice 2 forward buffer
     - row 52 bit 26 reads as bit 27
     - row 111 bit 9 reads as bit 8
   * - 25
     - slice 2 address bank
     - row 77 bit 19 reads as bit 18
     - row 32 bit 62 reads as bit 63
   * - 26
     - slice 3 forward buffer
     - row 126 bit 9 reads as bit 10
     - row 57 bit 55 reads as bit 54
   * - 27
     - slice 3 address bank
     - row 23 bit 2 reads as bit 1
     - row 106 bit 45 reads as bit 46

The row classes keep the plan of 1.0, two per macro, listed in the record Planted faults
for the memory BIST. In ``test=bist_tap`` they act in both passes. In ``test=bist_ahb``
they act in the solid pass only, and the checkerboard pass then runs on good memory, so
each of those twelve runs shows that a fail from the first pass is still reported at
``done``. Both tests end with a run on good memories that must read ``done`` alone.

March sequence monitor
----------------------

The bench must not reach inside the design, so the select of the slices is checked
where it acts, at the macros. While a run is open, every memory model reports each
access to ``mdu_fault_pkg`` before any planted fault acts on it. A run must bring each
macro the writes and reads of two March C- passes over its own rows, in order, and
every write must carry the March word of its pass, element and row. A write with the
other pass's background is reported as a select change inside the pass. The checks are:

- ten writes and ten reads for each row of each macro in every run, in March order
- every write word as expected, solid in the first pass and checkerboard in the second
- no checkerboard write before the solid pass's last read
- the first checkerboard write two edges after the solid pass's last read in the SSIT
  copies, and 130 in the slice macros, whose last read is row 127, 128 controller
  addresses before the end of the pass

The last check keeps the good-memory runs at the timing of the hazard. The controller
raises the select at the first edge after the solid pass's last operation, which is the
edge at which the SSIT copies take their last read, so that read is compared with the
select already raised. A later change would lengthen the gap and fail the check. Every
accepted run without a planted fault is such a run, and every one must end with
``fail`` low. The slice macros' last read comes 128 addresses earlier, so the hazard
cannot show there.

The monitor and the good-memory runs are the tests for findings DR-13 and DR-14 of the
design review. The monitor sees write data and addresses, not the wrappers' expected
values. A select change during the read-only last element of a pass therefore shows
only as a fail on good memory, which the status checks of every run catch.

Seen to fail
------------

Each check was run on a bad input in a scratch copy, with the worktree's files
untouched. The variants of the RTL patch change one line or one branch.

.. list-table::
   :header-rows: 1

   * - bad input
     - checks that failed
     - errors, ``bist_tap`` and ``bist_ahb``
   * - 1.0 RTL, no checkerboard pass
     - run length, March monitor, every neighbouring-bit fault
     - 334, 324
   * - spine passes ``sp_bist_write`` above row 127
     - March monitor, good-memory status
     - 334, 325
   * - one expected value, odd bits from the select after the read
     - good-memory status and every planted fault's status
     - 55, 55
   * - drain between the two passes
     - run length, select timing
     - 310, 300
   * - the background word also clears the wrappers' fail bits
     - solid-pass faults of ``test=bist_ahb``
     - pass, 24

On the 1.0 RTL every neighbouring-bit fault passed unseen, and the run length and the
March counts were wrong in every run::

   ERROR edge 6136 bist_tap: TAP start: BIST mode held for 2586 cycles, expected 5147
   ERROR edge 6136 bist_tap: TAP start: macro 0: 1280 writes and 1280 reads in the run,
     expected 2560 of each
   ERROR edge 64005 bist_ahb: macro 0 row 71 bit 14 reads as bit 13: BIST status 00000012,
     expected 00010016 under mask 0fff001f

With the spine passing every upper-half March write as a background word, the w1 of
element 1 at address 128 set the slices' select inside the solid pass::

   ERROR edge 8697 bist_tap: TAP start: macro 4 pass 1: write 256 to row 0 has data
     aaaaaaaaaaaaaaaa, expected 0000000000000000 (background select changed inside the pass)
   ERROR edge 9499 bist_tap: TAP start: BIST status 0ff00006, expected 00000002 under
     mask 0fff001f

With one expected value, the SSIT copies compared the solid pass's last read against the
checkerboard and failed on good memory::

   ERROR edge 9499 bist_tap: TAP start: BIST status 000f0006, expected 00000002 under
     mask 0fff001f

With a drain between the passes the select changed 16 edges late::

   ERROR edge 8713 bist_tap: TAP start: BIST mode held for 5163 cycles, expected 5147
   ERROR edge 8713 bist_tap: TAP start: macro 0: first checkerboard write 18 edges after
     the solid pass's last read, expected 2

With the fail bits cleared between the passes, ``test=bist_tap`` passed, because its
faults act in both passes, and ``test=bist_ahb`` lost every solid-pass fault::

   ERROR edge 38159 bist_ahb: macro 0 row 101 bit 17 unable to change to 1 in the solid
     pass only: BIST status 00000012, expected 00010016 under mask 0fff001f

Runs
----

``$OUT`` is a cache folder outside the tree and ``$ROOT`` the repository. The patched
copy was built with the simulator's make include pointed at it, and the sign-off
configuration was a scratch copy of the top's, with the design and memory model paths
pointed at the copy::

   cp -r rtl tb models $OUT/p11 && cd $OUT/p11
   patch -p1 < $ROOT/eco/rtl.patch && patch -p1 < $ROOT/eco/bench.patch
   make -f $ROOT/tools/sim.mk sim BUILD_ROOT=build THREADS=4 \
     SIM_RUNS="bist_tap bist_ahb workload resets flush wrap window training backpressure same_cycle fill random"
   cd $ROOT && signoff run $OUT/cfg/p11.toml --only design,bench -j 4 --out $OUT/so

All twelve runs passed, and the sign-off bench passed with 17 of 17 items. The design
check found nothing in the bench that reaches inside the design::

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        17 of 17 items passed, 64 s
           note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow

Bench time
----------

The sign-off figure is the processor time of the twelve runs, four at a time. On this
shared machine it moved by more than half between runs of the same bench (the 1.0
bench took 18.2 s and 31.3 s within the hour), so the table also gives the simulated
``clk`` cycles of the twelve runs, which do not move.

.. list-table::
   :header-rows: 1

   * - bench
     - BIST runs, ``bist_tap`` and ``bist_ahb``
     - ``clk`` cycles, twelve runs
     - sign-off (s)
   * - 1.0 bench, 1.0 RTL
     - 19, 18
     - 207,195
     - 18.2, 31.3
   * - 1.1 bench as patched, row classes two per macro
     - 31, 30
     - 457,173
     - 40.1 to 46.1
   * - all four row classes in every macro
     - 43, 42
     - 604,520
     - 53.6

Each planted fault costs about 6,200 cycles, or 0.5 s of sign-off time on a quiet
machine, because the run alone is 5,147 cycles and the start and status reads add about
1,000. The twelve neighbouring-bit faults of each test are the least that gives every
macro both directions, and with them the bench is at the 40 s aim or over it. All four
row classes in every macro would take 24 more runs, about 13 s more, so the bench keeps
the split of 1.0.

Outside the test
----------------

- A coupling between bits two apart. Both bits hold the same value in both passes,
  because i and i + 2 have the same parity, so a state coupling is never set up.
- A write-time coupling inside one word, such as bit 5 of row 10 set to 0 when bit 6
  falls. Aggressor and victim are written at the same edge in both passes, so whether it
  shows depends on which write the array lets win, not on the test.
- The select falling at the end of the run. It falls with the BIST mode, 16 edges after
  the SSIT copies' last read, so no run changes it at the first edge after the
  checkerboard pass.

Not checked
-----------

- The bench is at or over the 40 s aim of the sign-off command, which notes it and does
  not fail.
- This record's runs were on the RTL alone. The sign-off runs of the release 1.1
  configurations run the gate-level, coverage and mutant checks on the patched copy, and
  the BIST own check plants a neighbouring-bit coupling in every macro, through both
  interfaces, on the final netlists (``runs/eco-01-checkerboard.rst``).
- Each macro meets each neighbouring-bit direction through one interface's start only.
  Its status is read through both.

Integration notes
=================

The memory-dependence unit (``mdu_top``) is one hard block per core, 64 in the
processor. It contains four hardened slices (``mdu_slice``) in a row along its north
edge and a strip of top logic along its south edge. Its function, pipelines,
floorplan and clocking are described in "Memory-dependence unit specification", and
its ports and registers in "Interface of the memory-dependence unit".

Hand-off
--------

The Makefile builds every view below from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - view
     - level
     - contents
   * - GDS
     - top
     - the unit with the slices merged in
   * - LEF
     - top and slice
     - abstract of the unit for the chip floorplan, and the slice abstracts that the
       top was built with
   * - Liberty
     - top
     - timing model of the unit, one per sign-off corner
   * - netlist
     - top and slice
     - final netlists, scan included
   * - SPEF
     - top and slice
     - extracted parasitics, one per corner
   * - SDC
     - top
     - one per mode: ``func``, ``shift``, ``capture``, ``mbist``
   * - scan chains
     - top
     - "Scan chains": the 16 chains in shift order, with their segments, lengths and
       lockup latches
   * - test access
     - top
     - "Test access": scan settings and the TAP and AHB-Lite sequences for BIST
   * - run records
     - top and slice
     - the run table and the record of each run that decided something

Clocks and resets
-----------------

The chip provides ``clk``, ``hclk`` and ``tck`` at the periods given in the interface.
They may be mutually asynchronous. For scan shift all three are driven at 10 ns from
one tester source, because the unit times them together in ``shift``. Capture uses
the functional periods.

``rst_n``, ``hresetn`` and ``trst_n`` may assert and release at any time. Each is
synchronized inside the unit. ``trst_n`` must be asserted at power-up, and it acts
without ``tck`` edges. With ``test_mode`` high the synchronizers are bypassed and the
tester drives each domain's reset directly, so it changes them like data, away from the
clock's rising edge.

Port timing
-----------

The figures are the input and output delays of the constraints, counted from the mean
clock arrival at the unit's registers. For an input it is the latest arrival after the
clock edge. For an output it is the time that the receiving logic needs before its
register. Every port is driven by a ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 15 15

   * - ports
     - clock
     - source or sink
     - in (ns)
     - out (ns)
   * - ``disp_*``
     - ``clk``
     - rename
     - 0.640
     - 0.588
   * - ``steer_*``
     - ``clk``
     - dispatch
     - 0.588
     - 0.588
   * - ``exe<k>_*``
     - ``clk``
     - cluster execute
     - 0.470
     - 0.470
   * - ``fwd<k>_*``
     - ``clk``
     - cluster
     - 0.470
     - 0.470
   * - ``rpl<k>_*``
     - ``clk``
     - retire
     - 0.530
     - 0.530
   * - ``cmt_*``, ``flush_*``
     - ``clk``
     - retire
     - 0.588
     -
   * - ``trn_*``
     - ``clk``
     - core
     - 0.588
     - 0.588
   * - ``fill_in_*``, ``fill_out_*``
     - ``clk``
     - data cache to front end
     - 0.530
     - 0.530
   * - ``ahb_*``
     - ``hclk``
     - fabric
     - 1.25
     - 1.25
   * - ``tms``, ``tdi``
     - ``tck``
     - test controller
     - 10.0
     -
   * - ``tdo``
     - ``tck`` falling
     - test controller
     -
     - 5.0
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - tester, ``shift``
     - tester
     - 4.0
     - 4.0

The fill bus passes through the unit in four cycles, one stage per slice, and has no
ready. ``flush_*`` and ``cmt_*`` have no ready either and act in every cycle.

Scan
----

Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``, 16 chains. Each passes a
segment of the top and then one segment of each slice from west to east. The chain
description gives the shift order and length of each chain.

* Shift: ``test_mode`` = 1, ``scan_en`` = 1, all three clocks at 10 ns from one
  source. Hold ``rst_n``, ``hresetn`` and ``trst_n`` inactive.
* Capture: ``test_mode`` = 1, ``scan_en`` = 0, functional periods.
* Mission mode: ``test_mode`` = 0 and ``scan_en`` = 0, tied or driven by the chip's
  test controller.

``scan_en`` is also the test enable of the clock gates. It reaches the slices without
a register, so a capture pulse may follow the fall of ``scan_en`` in the next cycle.

Memory BIST
-----------

A run tests all twelve macros and takes under 3,000 ``clk`` cycles. It is accepted
only when the unit is idle, so dispatch must be stopped and the unit drained first.
After the run the unit is as after a core reset, and all trained predictions are lost.
The TAP and AHB-Lite sequences, with the waits before polling, are in "Test access".

Power
-----

The unit has one supply pair, VDD and VSS. The slices carry straps up to M6, the top
adds M7 straps, and an M8 and M9 mesh covers the unit. The mesh is fed from bumps at a
50 um pitch over the unit, VDD and VSS alternating, each bump connected over its
pad's footprint. The chip's bump map must match this array, because the IR results
were computed with it. The IR budget and its split between the levels are given in the
specification.

Layers
------

The unit routes signals on M1 to M7 (the slices on M1 to M6). M8 and M9 over the unit
carry only power, and chip signals must not be routed over it. Pins sit on the unit's
edges.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - ports
   * - north
     - ``exe<k>_*`` and ``fwd<k>_*``, over slice *k*
   * - west
     - ``fill_in_*``
   * - east
     - ``fill_out_*``
   * - south
     - everything else: ``disp``, ``steer``, ``rpl``, ``cmt``, ``flush``, ``trn``,
       ``ahb``, TAP, scan, clocks and resets

Estimates
---------

These figures rest on models that are not silicon-accurate and are marked as
estimates wherever they are reported.

* Power and IR drop. The SRAMs are counted at 1.5 mW per ``fakeregfile_128x64`` and
  2.5 mW per ``fakeram_256x64``, because the macro models are abstract.
* Macro timing. The macros have a typical view only, which we derate by 10%.
* Macro layout. The kit has no layout and no antenna data for the macros. The chip
  must replace them with real SRAMs of the same outline and pins.

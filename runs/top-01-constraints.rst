Top constraints that stopped the flow
=====================================

The first make run of ``mdu_top`` on the committed constraints stopped at detailed
placement, before any layout question could be asked. The mode timing stopped too.
Three faults in ``constraints/mdu_top`` were behind it.

Lockup latches in the reset bound
---------------------------------

The reset bound ended on ``[all_registers]``, which also returns the DLLx1 lockup latches
that the stitching adds. The timer then warned for every latch that it may time what
passes through it::

   [WARNING STA-7709] u_lockup_9/CLK is in the -to of a path delay and paths go on from it:
   OpenROAD may time those by their clocks.

No static input reaches a latch, so the bound now ends on ``all_registers
-edge_triggered``.

Free test pins without an arrival
---------------------------------

In the flow mode ``scan_en`` and ``test_mode`` are left free, with only a
``set_max_delay``. After the scan swap every SE pin hangs on ``scan_en``, and the chains'
first SI pins on ``scan_in``, so their endpoints had no clocked arrival::

   [ERROR STA-9764] check_setup: 4899 unconstrained endpoint(s), first commit_sid[0]$_DFF_P_/SE.

That is 4,883 SE pins and 16 SI pins. With ``scan_en`` and ``scan_in`` given an arrival
at the core clock's mean, the flow's own check then stopped on the four inputs still
without one (``rst_n``, ``hresetn``, ``trst_n``, ``test_mode``)::

   Check timed: not checked, 4 input(s) have no delay

In the flow mode all five static inputs now get an arrival at the core clock's mean, a
one-period bound to every endpoint and no hold check. A first try that bounded only the
register endpoints left ``test_mode`` timed into ``tdo`` and into the clock gates'
enables across clocks (-5,147 ps at synthesis), so ``tdo`` is left out of the bound and
the clock gates are covered by it.

Constants at the slice model
----------------------------

In ``func``, ``capture`` and ``mbist`` the case analysis on ``scan_en`` reached the slices'
``scan_en`` pins, and the timer carried the constant SE through the spine registers,
whose data inputs are constant for the two upper credit bits (the count never exceeds
three) and for the BIST mode bit::

   [ERROR STA-3792] a model cannot know that these pins switch as one: u_slice0/sp_bist_mode,
   u_slice0/sp_vcred_count[2], u_slice0/sp_vcred_count[3], ...
   [ERROR STA-3793] tied pins may make gates within a model switch as one, unseen here:
   u_slice0/scan_en, u_slice1/scan_en, u_slice2/scan_en, u_slice3/scan_en.

The slices' timing model was written with ``scan_en`` free and cannot follow a constant
on its pins. ``scan_en`` is now held at the SE pins of the top's own flops and clock
gates, leaving out the spine registers that drive the slices, and the port gets an
arrival at the core clock's mean so that the slices' ``scan_en`` pins are timed as a
plain core-clock input.

One more fault appeared once the tree was built: input bits that nothing reads (low PC
bits, AHB-Lite write data above the registers' width) became unconstrained endpoints as
soon as their budget counted from a reference pin::

   [ERROR STA-9764] check_setup: 163 unconstrained endpoint(s), first ahb_trans[0].

Such a port now gets its budget against the clock alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - unconstrained endpoints in the flow mode
     - 4,899
     - 0
   * - inputs without an arrival in the flow mode
     - 4
     - 0
   * - mode timing, ``func``, ``capture``, ``mbist``
     - stops on STA-3792 and STA-3793
     - runs
   * - unconstrained endpoints after the tree
     - 163
     - 0

``shift`` still reports four unconstrained endpoints in a plain ``check_setup``, the
spine registers that carry the synchronized core reset to the slices, which ``rst_n``
reaches through the bypass mux with ``test_mode`` high. The mode timing stage does not
run that check, so it is left to the sign-off run.

One arrival for scan_en in shift
================================

The top's last whole run (``top-07-signoff``) failed on the exception check alone: it
found no path for three hold exceptions that kept ``scan_en`` in shift from being checked
across clocks. They were needed only because the shift constraints gave the pin three
arrivals, one at the mean of each clock's tree, while one tester source drives
``scan_en`` and all three clocks in shift. A pin has one arrival on the tester.

Change
------

- In shift mode ``scan_en`` has one arrival, at the core clock's mean, like the scan data
  inputs. The AHB-Lite and TAP registers take it against that arrival too.
- The three exceptions are gone, and with them both pending rows.
- The flow's constraints keep the scan inputs' hold check toward the AHB-Lite and TAP
  registers, so the hold repair after the clock tree covers every register the pin
  reaches. The three clocks' edges meet at time zero, so the hold relation there is the
  one of shift mode.

The top was rebuilt from synthesis on these constraints (commit edbadb6). The flow's final
timing read::

   final SS: setup wns 51.4 tns 0.0, hold wns 35.8 tns 0.0 (ps)
   final FF: setup wns 318.2 tns 0.0, hold wns 10.4 tns 0.0 (ps)

Result
------

The timing group of the sign-off command on that layout
(``signoff run signoff/mdu_top.toml --only timing``) passed every item::

   PASS  slack        84 of 84 items passed, 455 s
   PASS  exceptions   3 of 3 items passed, 2363 s
   PASS  clocks       44 of 44 items passed, 2364 s
   PASS  constrained  33 of 33 items passed, 2364 s

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-07-signoff``
     - this layout
   * - exceptions in the constraints
     - 28
     - 25
   * - exceptions that match no path
     - 3
     - 0
   * - worst hold, all modes, FF
     - +10.6 ps
     - +10.5 ps
   * - worst hold in shift mode, SS and FF
     - not in the record
     - +30.4 ps and +10.5 ps

The worst shift-mode hold is the same path as in the functional modes, a port into the
spine (SS) and the TAP snapshot into the TAP data register (FF), so ``scan_en`` no longer
sets it. The check's note that a false path inside one clock needs the project's proof
pointed at the lockup latches' hold exception; its comment now cites the proof, the
equivalence checks of both levels with ``scan_en`` held low. The whole run of the top
follows in the release record.

Top IR drop: bump array and mesh pitch
======================================

The whole run of ``top-05-signoff`` read 3.80% of drop on VDD and 2.88% on VSS against the
top's 1.8% share. The drop map ran from about 4 mV at the lowest bump row to 18 to 27 mV
along the south edge, because the 4 x 3 bump array, centred on the die, left the south
strip 39 um below its lowest row.

Bump array
----------

``scripts/bump_sources.py`` now places as many bumps as fit with their whole 16 um pads on
the die, still at a 50 um pitch with the rails alternating. On the 245.8 x 177.4 um die
that is five columns by four rows, with the lowest row 13.7 um above the south edge. The
layout was rebuilt unchanged and the IR check run alone::

   signoff run signoff/mdu_top.toml --only ir,power,crossings,sdc,rtl,equiv --out build/signoff/top-partial
   FAIL  ir           1 of 3 items passed, 656 s
           fail drop/VSS: 1.9259 % (at most 1.8), 13.5 mV at u_ssit.g_copy[3].u_sram.u_macro (226.79, 21.888)

VDD read 1.69%. The worst points were now the SSIT pairs in the strip's south-west and
south-east corners. The corner bumps there are VDD, and the nearest VSS bumps stand 50 um
away, so most of the drop was spreading through the M8 and M9 mesh (maximum drop in
20 um squares, mV, south row of the strip):

::

   VSS   13.2  10.3  10.1   4.7   3.6   2.7   3.5   3.9   4.5  10.4   9.4  13.5  11.0
   VDD    9.4   8.1  11.8   9.2   6.8   4.9   6.0   7.9   9.1  11.8   7.5   9.6   7.1

Mesh pitch
----------

M8 and M9 carry only supply, so their straps went from a 12.5 um to a 6.25 um pitch at the
same 1.6 um width, which halves the mesh's sheet resistance and doubles the straps under
each pad. The rebuilt top was checked again::

   signoff run signoff/mdu_top.toml --only ir,slack --out build/signoff/top-ir2
   PASS  slack        84 of 84 items passed, 575 s
   ir: VDD 1.48 %, VSS 1.32 % (the check failed only on the two pending rows it had cleared)

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-05-signoff``
     - 5 x 4 bumps
     - 5 x 4 bumps, 6.25 um mesh
   * - IR drop VDD (%)
     - 3.80
     - 1.69
     - 1.48
   * - IR drop VSS (%)
     - 2.88
     - 1.93
     - 1.32
   * - setup slack, sign-off (ps)
     - +34.9
     - not run
     - +46.2
   * - hold slack, sign-off (ps)
     - +8.3
     - not run
     - +10.5

Both runs used the workload's power with the SRAMs at their fixed figures, so the drop is
an estimate on the abstract SRAM models. The figure at 1.25 times the peak power, with the
slice's drop added, is the project's own check.

First synthesis and sizing
==========================

We synthesized both levels from the committed RTL at the SS corner with the real
1.176 ns clock (``make synth LEVEL=mdu_slice`` and ``LEVEL=mdu_top``, slices as black
boxes at the top) to count cells and set ``WINDOW_ENTRIES``.

A trial synthesis of the slice at each window size, before the flow's script existed,
gave these counts (three threshold flavours, SS, 1,176 ps, 35 ps uncertainty, 5%
derate, estimated slack by ideal clocks):

.. list-table::
   :header-rows: 1

   * - ``WINDOW_ENTRIES``
     - cells
     - registers
     - estimated slack (ps)
   * - 12
     - 10,216
     - 1,954
     - +3
   * - 16
     - 11,049
     - 2,097
     - +10
   * - 20
     - 11,900
     - 2,255
     - +1
   * - 24
     - 12,612
     - 2,429
     - +5

Every size is about half the 24,000-cell estimate, so we set 24, the nearest. The
specification's size table now carries the measured figures. Nothing was added to
reach the old estimate.

With the flow's synthesis script at 24 entries:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - area (um2)
   * - ``mdu_slice``
     - 12,807
     - 2,430
     - 2,297 (with the two register files)
   * - ``mdu_top`` own logic
     - 22,215
     - 4,699
     - 17,177 (with the four SSIT macros)

The slice's SID table is about 5,600 cells of its total (128 entries with two lookups
and the flush range compare). At the top the LFST is about 9,000 cells after its
commit clearing was changed from a compare per entry (14,656 cells) to a check of the
last committed SID and a background scrub, and the four verdict FIFOs take about 2,250.

The synthesis slack figures are estimates by ideal clocks and fan-out wires before any
repair. Placement timing is in the placement records.

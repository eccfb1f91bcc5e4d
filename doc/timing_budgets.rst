Timing budgets of the slice ports
=================================

The four slices are hardened apart from the top and timed by their own constraints, so every
slice port needs an input or output budget that fits the top around it. We derive them here from
the top's port budgets and from the distances of the floorplan. All budgets count from the mean
clock arrival at the registers of their own level. The top's clock tree must bring the mean
arrival of each slice's registers to the mean arrival of its own, so that a budget at a slice pin
and the delay of the top between that pin and a top register or port add up across the boundary.

Times are in picoseconds at the slow corner (SS, 0.63 V, 100 C), with the 5% late derate
included. The core period is 1176 ps, and every check loses 35 ps of setup uncertainty.

Floorplan distances
-------------------

The slices sit in one row along the north edge of the die, slice 0 to the west. The first placed
slice is 52.65 um wide and 105.3 um tall, so the row is about 247 um long with its three
channels. The top's own logic and its four SSIT macros fill a strip of about 60 um under them.
The top pins that serve a slice lie where its wires are shortest:

.. list-table::
   :header-rows: 1

   * - connection
     - distance
     - cells of the top on it
   * - ``exe<k>`` and ``fwd<k>`` pins of the top to the north edge of slice *k*
     - under 10 um
     - one port buffer
   * - ``fill_in`` pins on the west edge of the die to slice 0, slice 3 to ``fill_out`` on the east edge
     - under 10 um
     - one port buffer
   * - ``fill`` pins of one slice to the next, across a channel
     - at most 12 um
     - none
   * - spine registers in the strip to the south edge of their slice
     - at most 40 um
     - a register and one buffer
   * - south-edge scan pins of the top to the south edges of the slices
     - up to about 250 um along the strip
     - a buffer tree (``scan_en``) or a buffer pair (``scan_out``)

Allowances for the top
----------------------

A BUFx4 at the slow corner takes 45 ps (rise) to 50 ps (fall) into 5.8 fF with a 20 ps input slew,
which is 53 ps with the derate. A wire of 10 um on M5 adds well under 1 ps. We therefore allow
55 ps for a port buffer and its short wire, in either direction.

A DFFHQNx1 takes 116 ps from clock to QN into 5.8 fF with a 40 ps clock slew, which is 122 ps with
the derate. A spine signal thus leaves the top's register, passes one buffer and 40 um of wire, and
reaches the slice pin about 190 ps after the mean clock arrival.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - slice ports
     - top budget
     - top allowance
     - slice budget in
     - slice budget out
   * - ``exe_st_*``, ``exe_ld_*``, ``fwd_*``
     - 470
     - 55
     - 525
     - 525
   * - ``fill_in_*``, ``fill_out_*``
     - 530
     - 55
     - 588
     - 588
   * - ``sp_*``
     - none (registered at both ends)
     - 190
     - 588
     - 588
   * - ``rst_n``
     - none (registered at the top)
     - 190
     - 300
     -
   * - ``scan_en`` (shift)
     - 4000
     - 300
     - 4300
     -
   * - ``scan_in``, ``scan_out`` (shift)
     - 4000
     - 200
     - 5800
     - 4200
   * - ``scan_in``, ``scan_out`` (other modes)
     - none
     -
     - 882
     - 294

The minimum delays are 0 on every port, so each level holds its own hold margin at its pins. In
shift mode the functional ports keep the budgets of the functional modes.

Cluster ports
~~~~~~~~~~~~~

An ``exe<k>`` input arrives at the top pin 470 ps after the mean arrival and at the slice pin
470 + 55 = 525 ps after it. The slice then has 1176 - 525 - 35 = 616 ps to its first register.
The same sum runs the other way for ``fwd<k>`` and the ready outputs. Data that leaves the slice
pin 616 ps after the mean arrival reaches the top pin at 671 ps, which is the top's 470 ps before
the edge, less the uncertainty.

Fill bus
~~~~~~~~

At the ends of the row the fill bus meets the top's pins, which give 530 + 55 = 585 ps. Between two
slices there is no top budget, and the bus goes from the output register of one slice to the input
register of the next within one cycle. With input budget *X* and output budget *Y* at every slice,
the two slices have (1176 - *X* - 35) + (1176 - *Y* - 35) for their own parts of the path, and the
path has 1176 - 35 less the channel wire and the clock skew between the two slices. This holds when
*X* + *Y* is at least 1141 plus the wire and the skew. Half the period each way gives
588 + 588 = 1176, which covers the ends of the row and leaves 35 ps for the channel wire (under 1 ps)
and the skew between neighbouring slices.

Spine and reset
~~~~~~~~~~~~~~~

Spine signals are registered at both ends and have no budget of their own, so we split the cycle
in half. The top's side needs about 190 ps of its 588 ps, and the rest covers the offset between
the clock of the spine registers in the strip and the mean arrival.

``rst_n`` is an ordinary registered input at the slice, but it reaches every register and every
clock-gate enable of the slice. We give it 300 ps, which leaves the slice 1176 - 300 - 35 = 841 ps
for that fan-out. The top's register under each slice needs about 190 ps of the 300 ps.

Scan
~~~~

In shift mode every clock runs at 10 ns. ``scan_en`` leaves the tester 4000 ps after the mean
arrival and crosses the top through a buffer tree that reaches all four slices and the top's own
scan flops. We allow 300 ps for that tree, so the slice budget is 4300 ps and the slice keeps
5665 ps for its own tree.

The last scan segment of slice 3 drives the top's ``scan_out`` through about 60 um of the strip and
a buffer pair, for which we allow 200 ps over the top's 4000 ps. That gives the slice's
``scan_out`` 4200 ps. Every slice's ``scan_in`` is driven by a lockup latch, either at the end of a
top segment or at the end of the previous slice, and the latch opens on the falling edge at 5000 ps.
The sum rule of the fill bus applies here too, so ``scan_in`` gets 10000 - 4200 = 5800 ps. A latch
output arrives at about 5000 + 90 + 100 = 5190 ps, inside that budget.

In the functional modes scan data does not move, but the scan ports still carry paths, and the
top times the hops from one slice to the next through the slices' views. ``scan_out`` comes from a
lockup latch that opens at 588 ps, so it gets a quarter of the period, as ``tdo`` does at the top.
By the sum rule ``scan_in`` gets the other three quarters, 882 ps, which leaves the slice 259 ps
from its pin to the first scan flop of each chain.

Static test inputs
~~~~~~~~~~~~~~~~~~

Outside shift mode ``scan_en`` is held low, and in shift and capture the tester drives ``rst_n``
past the reset synchronizers and holds it still around every capture. Neither changes while a
functional clock edge could take it, so each gets only 100 ps for a tester pin and the board. The
top times both from the core clock's mean arrival, because the slices' ``scan_en`` pins and the
reset spine registers would otherwise be unconstrained endpoints (the slice's timing model cannot
follow a constant on its pins). The one-period bound on the reset and static inputs stays as well.

Conditions on the top
---------------------

The slice budgets hold only if the top keeps to these:

- The mean clock arrival of every slice's registers is within a few picoseconds of the top's own
  mean arrival, and neighbouring slices are within 34 ps of each other.
- ``exe<k>``, ``fwd<k>`` and the fill pins of the die have one port buffer and no other cell
  between the pin and the slice.
- Each slice's spine and reset registers sit in the strip directly under it.
- The ``scan_en`` tree reaches every slice within 300 ps, and each top scan segment ends in a
  lockup latch.

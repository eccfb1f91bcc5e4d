Release 1.2 metal-only change: trial on both levels
===================================================

Release 1.2 leaves clusters of spare cells in the finished layouts of both levels (the
spares stage, ``build/spares/<level>``). Every later fix is then made on the metal and
via layers alone. A change list reconnects spares and existing nets, only the touched
nets are routed again, and no cell is added, removed, sized or moved, fill included. This
record covers that stage and its trial, a change that keeps the function, made on a copy
of each level's 1.2 database. The trial is not released. Its first run was on the first
1.2 layouts (commit 234ea9d); the stage was then given path-end timing of a used spare
flop and its stop on a predicted slack under the margin (design review, DR-23), and the
trial was run again on the rebuilt 1.2 layouts (commit 00856b6), with a spare flop added
at the top. The sections below give the second trial unless they say otherwise; the third,
on the 1.2 layouts with spare clock gates, has a section of its own.

The trial on the third 1.2 layouts
----------------------------------

The spare stage of commit 97bc918 rebuilt both levels with spare clock gates (design
review, DR-26; ``runs/spares-01-clusters.rst``). ``make metal-trial-lists`` wrote the lists
again from those databases (commit d4505dd), and ``make metal-trial`` made them. Predicted
and extracted, worst over each group (ps):

.. list-table::
   :header-rows: 1

   * - level
     - insertion
     - hop (um)
     - delay
     - setup at SS
     - hold at FF
   * - slice
     - ``spare_c09_buf0`` on ``_03150_``
     - 0.4
     - 24.7 / 26.1
     - 94.7 / 92.3
     - 96.3 / 97.3
   * - slice
     - ``spare_c08_inv0``, ``_inv1`` on ``_11297_``
     - 0.1
     - 35.4 / 35.8
     - 895.2 / 894.8
     - 72.3 / 72.5
   * - slice
     - ``spare_c04_buf0`` on ``_09632_``
     - 0.3
     - 31.8 / 33.2
     - 173.0 / 171.4
     - 165.5 / 166.1
   * - top
     - ``spare_c18_buf0`` on ``_14963_``
     - 0.7
     - 25.7 / 25.9
     - 28.5 / 28.4
     - 111.5 / 111.6
   * - top
     - ``spare_c12_inv0``, ``_inv1`` on ``_15482_``
     - 0.1
     - 26.2 / 26.2
     - 242.0 / 242.0
     - 69.7 / 69.6
   * - top
     - ``spare_c08_buf0`` on ``_12721_``
     - 0.1
     - 27.4 / 27.8
     - 289.0 / 288.4
     - 74.2 / 74.4
   * - top
     - ``spare_c36_ff0`` D on ``_08463_`` (north band), output open
     - 96.1
     - 27.9 / 9.8
     - 253.3 / 296.0
     - 155.5 / 133.3

Short hops' delays came within 1.4 ps of their predictions and their slacks within 2.4 ps;
the flop's hold at D came 22.2 ps
under the prediction against its margin of 34.0 ps.

``make metal-long-hops`` was rewritten for the rebuilt top, whose nearest ungated ``clk``
flops stand 100 to 141 um from the bands' port nets (``metal/long_hops_mdu_top.tcl``). Of
its seven nets, ``net7894`` was refused at a predicted hold of 32.6 ps against a margin of
39.7 ps, and is left out. The other six came 23.1 to 37.3 ps under their predicted hold,
within margins of 35.1 to 45.1 ps:

.. list-table::
   :header-rows: 1

   * - flop
     - hop (um)
     - hold predicted
     - hold extracted
     - under prediction
     - margin
   * - ``spare_c10_ff1``
     - 100.3
     - 118.1
     - 95.0
     - 23.1
     - 35.1
   * - ``spare_c36_ff1``
     - 119.7
     - 92.2
     - 66.7
     - 25.5
     - 39.9
   * - ``spare_c33_ff0``
     - 126.7
     - 104.0
     - 72.2
     - 31.8
     - 41.7
   * - ``spare_c23_ff1``
     - 127.8
     - 111.4
     - 78.5
     - 32.9
     - 41.9
   * - ``spare_c26_ff1``
     - 129.3
     - 112.5
     - 80.3
     - 32.2
     - 42.3
   * - ``spare_c10_ff0``
     - 140.6
     - 142.9
     - 105.6
     - 37.3
     - 45.1

``make metal-refusal`` gained a third case (DR-27): ``spare_c10_ff0``, the level's latest
spare flop (12 ps after its local mean at SS), in place of the launch of the top's most
critical path, sampling ``check_expect``'s data and driving every load of its output. The
stage refused five predictions and wrote no database::

   metal: refused: _30824_/D (spare_c48_buf0) setup slack -508.6 ps at SS predicted, margin 74.1 ps for a hop of 256.5 um
   metal: refused: _30815_/B1 (spare_c48_buf0) setup slack -72.7 ps at SS predicted, margin 74.1 ps for a hop of 256.5 um
   metal: refused: _30815_/A1 (spare_c48_buf0) setup slack -78.3 ps at SS predicted, margin 74.1 ps for a hop of 256.5 um
   metal: refused: spare_c10_ff0/QN (flop spare_c10_ff0) setup slack -11.4 ps at SS predicted, margin 50.1 ps for a hop of 160.5 um
   metal: refused: spare_c26_ff0/D (flop spare_c26_ff0) hold slack -8.1 ps at FF predicted, margin 20.5 ps for a hop of 42.1 um
   metal refusal: PASS, 5 predictions refused, no database written

A flop behind a spare clock gate had no rising clock in the router's timer, so the stage
first found no timed path at it. The stage now opens the enable of each spare gate in
front of a flop that the list uses, in memory and only for the timing, reads the tie-high
net as a touched tie net meanwhile, and ties the enable again before it makes the change
and before it writes the database; a list that uses no such flop runs as before, and the
trial's DEFs and GDS of both levels came out byte for byte as they were. ``make
metal-gated`` uses ``spare_c17_ff0``, behind ``spare_c17_cg0`` in the top's south-east
corner, to sample a register's output 12.8 um away: predicted clock arrival 344.0 ps at SS,
setup at D 932.5 ps predicted and 942.5 ps extracted, hold at FF 26.4 ps predicted and
22.7 ps extracted (margin 10 ps).

How the stage works
-------------------

``make metal-trial`` (``metal/metal.mk``) runs ``flow/metal_change.tcl`` on each level's
``14_finish.odb`` from the spares stage, then the finishing stage and the GDS merge as
release 1.1 does, into ``build/metal/<level>``. The top reads the slice by its release 1.2
views. A change list is Tcl and calls three procedures of ``metal/metal.tcl``:

.. list-table::
   :header-rows: 1

   * - call
     - what it does
   * - ``metal_new_net NAME``
     - adds a net, which is wire alone
   * - ``metal_connect INSTANCE PIN NET``
     - moves the pin to the net, from wherever it was
   * - ``metal_disconnect INSTANCE PIN``
     - leaves the pin open, which the check refuses for an input at the end of the list

The stage goes through these steps:

1. The list is tried once on the start database and taken back. The trial checks that
   every touched net with loads has exactly one driver, that every new net drives
   something and that no input of a touched cell is open. Each sink (a pin of a cell other
   than a spare that the list moved) is traced back through the spares that now drive it
   to the live net, and that chain of spares is the insertion.
2. The start's extracted parasitics give each sink's arrival and setup slack at SS and its
   hold slack at FF, and the setup and hold slack of the live net's other loads. A spare
   flop whose D leaves its tie net is an entry of its own: its data pins are path ends
   (setup at SS, hold at FF) and its output starts paths at its own clock arrival.
3. For the prediction, the touched nets are estimated from the placement with the change
   and every other net keeps the start's extraction; a pin timed at the start gets its
   extracted slack plus the change between the estimates without and with the change, and
   a path that the change creates (a flop's D) is timed on the estimate with it. The change
   is taken back, and ``metal_prediction.tsv`` gets each pin's hop, margin, predicted
   delay and slacks. If any predicted slack is under the margin, or a used flop's D has no
   timed path, the stage stops there with nothing changed. The margin is 10 ps for a spare
   within 25 um of the live net's driver and 10 ps plus 0.25 ps per um beyond.
4. Then the change is made. M5 is kept off the macros' pins as in the flow, the list is
   applied inside an incremental global route, the touched nets lose their wires, and the
   router wires them with the level's settings. The stage stops on any violation the
   router leaves.
5. The layout is extracted and timed at SS and FF, and ``metal_delays.tsv`` puts the
   extracted added delay and slacks beside the prediction. Nothing is repaired.
6. Before the database is written, every cell's master, place, orientation and status
   are compared with the start, fill and taps included.

The spares are don't-touch, and the database refuses to connect or disconnect a pin of a
don't-touch cell, so the flag is lifted for each move and set again.

The trial's lists are generated by ``flow/metal_trial_list.tcl`` (``make
metal-trial-lists``) from the 1.2 database and its extracted timing, and committed as
``metal/trial_mdu_slice.tcl`` and ``metal/trial_mdu_top.tcl``. The script takes live nets
that one logic cell drives into one to eight logic inputs, and leaves out clock nets,
scan connections (any ``SI`` or ``SE`` pin), ties, lockups, clock gates, macros, the
slices, ports, don't-touch cells and every net with a load under 30 ps of hold slack at
either corner. Near each cluster's spare it moves the sinks that stand nearer the spare
than the driver, and ranks the candidates by detour and then by the spare's distance from
the driver. It predicts the nearest candidates with the stage's own procedures and takes:

- a spare buffer on a path with less than 150 ps of setup slack at SS, but more than the
  predicted delay and 10 ps
- a spare inverter pair (``inv0`` and ``inv1``) in a second cluster
- a spare buffer in a third cluster
- at the top, a spare flop of the nearest flop cluster to a north-band net (above the
  slices), its D on that net and its output open.

Every pick keeps 10 ps of predicted slack beyond the stage's margin.

What the trial changed
----------------------

The start databases were the spares stage's ``14_finish.odb`` of the slice (15 clusters,
unchanged from the first 1.2 build but for its flops' leaves) and of the top (51
clusters, 18 of them logic clusters).

.. list-table::
   :header-rows: 1

   * - level
     - insertion
     - live net
     - sinks moved
     - hop
   * - slice
     - ``spare_c09_buf0``
     - ``_03150_``
     - ``_14188_/A``, ``_13574_/CI``
     - 0.4 um
   * - slice
     - ``spare_c14_inv0``, ``spare_c14_inv1``
     - ``_02710_``
     - ``hold2264/A``
     - 0.4 um
   * - slice
     - ``spare_c04_buf0``
     - ``_09632_``
     - ``_20028_/C``
     - 0.3 um
   * - top
     - ``spare_c19_buf0``
     - ``_14963_``
     - ``_30824_/D``, ``_30815_/B1``, ``_30815_/A1``
     - 0.7 um
   * - top
     - ``spare_c13_inv0``, ``spare_c13_inv1``
     - ``_15482_``
     - ``u_train.store_row_q[24]/D``
     - 0.1 um
   * - top
     - ``spare_c08_buf0``
     - ``_12721_``
     - ``u_steer.u_lfst.g_entry[16].sid[7]/D``
     - 0.1 um
   * - top
     - ``spare_c37_ff0`` (D; output open)
     - ``_08463_`` (north band)
     - none
     - 96.1 um

``spare_c37_ff0`` belongs to the cluster in the channel between slices 0 and 1, the
nearest flop cluster to the north band's net ``_08463_``; its predicted clock arrival was
350.3 ps at SS, and the stage logged that its output is open, so no path starts at it.

Predicted and extracted
-----------------------

The figures are from ``metal_delays.tsv`` of each level, in ps: the delay at the sinks
(for the flop, at its D; for the other loads, the live net's change), setup at SS and
hold at FF, predicted before the change and extracted after it.

.. list-table::
   :header-rows: 1

   * - insertion
     - delay predicted
     - delay extracted
     - setup predicted
     - setup extracted
     - hold predicted
     - hold extracted
   * - slice ``c09`` buffer
     - 24.7
     - 26.1
     - 91.7
     - 89.3
     - 95.1
     - 96.1
   * - slice ``c14`` inverter pair
     - 31.8
     - 32.2
     - 708.2
     - 707.7
     - 64.6
     - 64.8
   * - slice ``c14``, other load of ``_02710_``
     - -3.6
     - -3.8
     - 928.8
     - 929.1
     - 31.0
     - 30.9
   * - slice ``c04`` buffer
     - 31.8
     - 33.5
     - 172.9
     - 170.7
     - 166.0
     - 166.9
   * - top ``c19`` buffer
     - 25.7
     - 25.9
     - 24.7
     - 24.6
     - 112.5
     - 112.6
   * - top ``c13`` inverter pair
     - 26.2
     - 26.2
     - 242.9
     - 242.9
     - 69.7
     - 69.6
   * - top ``c08`` buffer
     - 27.4
     - 27.9
     - 289.8
     - 289.2
     - 74.2
     - 74.4
   * - top ``c37`` flop, at its D
     - 27.9
     - 10.3
     - 253.3
     - 290.7
     - 153.9
     - 133.8
   * - top ``c37`` flop, the other loads of ``_08463_``
     - 42.8
     - 36.9
     - 82.2
     - 86.6
     - 169.9
     - 167.9

On the short hops every delay came within 1.7 ps of the prediction and every slack within
2.4 ps. The top's ``c19`` buffer went on a path with 24.7 ps of predicted setup slack,
above its 10 ps margin, and kept it. The flop's 96 um hop is another matter: the estimate
put 27.9 ps on the new wire where extraction found 10.3, so setup at the flop came out
37 ps better than predicted and hold 20.1 ps worse, the direction that the margin of a long
hop is for.

Long hops
---------

``make metal-long-hops`` (``metal/long_hops_mdu_top.tcl``) makes the same kind of change
seven times on a copy of the top's database: a spare flop of the flop clusters nearest the
bands, its D on a port buffer's net in the north or a side band, its output open. The
stage ran it to the end and extracted it. Hold at the flop's D at FF, with the trial's flop:

.. list-table::
   :header-rows: 1

   * - flop
     - hop (um)
     - hold predicted
     - hold extracted
     - hold below prediction
     - margin
   * - ``spare_c33_ff0``
     - 45.0
     - 96.5
     - 89.1
     - 7.4
     - 21.2
   * - ``spare_c33_ff1``
     - 81.4
     - 111.8
     - 96.9
     - 14.9
     - 30.4
   * - ``spare_c37_ff0`` (trial)
     - 96.1
     - 153.9
     - 133.8
     - 20.1
     - 34.0
   * - ``spare_c37_ff1``
     - 116.6
     - 96.4
     - 66.3
     - 30.1
     - 39.2
   * - ``spare_c30_ff0``
     - 128.0
     - 98.1
     - 68.3
     - 29.8
     - 42.0
   * - ``spare_c27_ff0``
     - 129.1
     - 111.6
     - 77.2
     - 34.4
     - 42.3
   * - ``spare_c27_ff1``
     - 129.3
     - 112.4
     - 79.7
     - 32.7
     - 42.3
   * - ``spare_c28_ff0``
     - 141.5
     - 47.2
     - 12.7
     - 34.5
     - 45.4

The miss grows with the hop at 0.16 to 0.27 ps per um, and hold at the live net's other
loads came out 2 to 11 ps below the prediction. Setup at the flop's D was always better
than predicted (by 19 to 67 ps). The first 1.2 top gave the same picture (seven flops,
89 to 127 um, 19 to 32 ps below the prediction). The margin of a hop over 25 um is
therefore the short hop's 10 ps plus 0.25 ps per um, which leaves 7.9 to 13.8 ps above
each miss measured; a flat 35 ps, the first choice from the first top's record, would
have left 0.5 ps at 141.5 um.

The stage refuses what the margin does not cover: ``make metal-refusal``
(``metal/refused_mdu_top.tcl``) asks for a spare flop of c27 on a side-band input net
42.1 um away and for a north-band spare buffer 183.6 um ahead of the sink of the trial's
``c19`` path, and the stage stopped before the change and wrote no database::

   metal: refused: _30824_/D (spare_c48_buf0) setup slack -258.6 ps at SS predicted, margin 55.9 ps for a hop of 183.6 um
   metal: refused: _30815_/B1 (spare_c48_buf0) setup slack -50.2 ps at SS predicted, margin 55.9 ps for a hop of 183.6 um
   metal: refused: _30815_/A1 (spare_c48_buf0) setup slack -47.1 ps at SS predicted, margin 55.9 ps for a hop of 183.6 um
   metal: refused: spare_c27_ff0/D (flop spare_c27_ff0) hold slack -8.2 ps at FF predicted, margin 20.5 ps for a hop of 42.1 um
   metal refusal: PASS, 4 predictions refused, no database written

Sign-off
--------

The second trial was built in the project's build by ``make metal-trial`` on the rebuilt
1.2 databases that the 1.2 sign-off runs judged, and signed off by whole runs with
``--record``:

- ``metal-03-slice``: ``signoff run signoff/mdu_slice_metal.toml -j 4 --record --out
  build/metal/signoff/mdu_slice``: SIGNOFF PASS, 29 passed (``runs/excerpts/metal-trial-slice.txt``)
- ``metal-03-top``: ``signoff run signoff/mdu_top_metal.toml -j 4 --record --out
  build/metal/signoff/mdu_top``: SIGNOFF PASS, 30 passed, ``levels`` against the slice's
  rebuilt release 1.2 run (``runs/excerpts/metal-trial-top.txt``)

A fresh clone of commit b3e022f rebuilt both levels' trial DEFs and GDS and the long hops'
delay table byte for byte (``runs/spares-01-clusters.rst``, "Rebuild from a clean clone").
The top's closing lines::

   PASS  goals        5 of 5 items passed, 0 s
   cell_area_um2=4519.2 power_mw=93.871 setup_slack_ns=0.034665 hold_slack_ns=0.008138
   SIGNOFF PASS mdu_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``frozen`` figures, with the rebuilt 1.2 finished layout as the start:

.. list-table::
   :header-rows: 1

   * - figure
     - ``mdu_slice``
     - ``mdu_top``
     - target
   * - ``cells_added``
     - 0
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - 10
     - 12
     - 50, 100

``base_layers``, ``pins``, ``pin_order`` and ``outline`` all read "0 changes". The top's
twelve nets are the ten of three insertions (three live nets, four new nets, three tie
nets), the north-band net ``_08463_`` and the tie net of ``spare_c37_ff0``'s cluster, which
its D left.

Timing, worst over all modes: the slice stays at +60.7 ps of setup at SS and +11.0 ps of
hold at FF, the top at +34.7 ps and +8.1 ps, as before the change; the worst paths of both
levels pass no changed net. ``equiv`` proved each final netlist equal to release 1.1's
reference synthesis, with the spares, the inserted buffers and inverter pairs and the
flop sampling ``_08463_`` in it.

The first trial, on the first 1.2 layouts, was signed off the same way (``metal-02-slice``,
``metal-02-top``: SIGNOFF PASS, 29 and 30 passed, ten nets rerouted at each level).

The third trial, on the third 1.2 layouts, was signed off the same way:

- ``metal-04-slice`` (commit fc4ad16, with the lists of commit d4505dd): SIGNOFF PASS, 29
  passed, setup +61.4 ps and hold +11.0 ps as on the 1.2 slice, 10 nets rerouted
  (``runs/excerpts/metal-trial-slice.txt``)
- ``metal-04-top`` (commit 9901ba9): SIGNOFF PASS, 30 passed, setup +34.9 ps and hold
  +8.3 ps as on the 1.2 top, 12 nets rerouted, ``levels`` against the slice's third 1.2
  run (``runs/excerpts/metal-trial-top.txt``)

Both kept ``base_layers``, ``pins``, ``pin_order`` and ``outline`` ("0 changes") and added
or moved no cell. The trial's DEFs and GDS that these runs judged were rebuilt by the
metal-only stage of commit 0c27d50 byte for byte.

What failed on the way
----------------------

- The mechanics were first tried on copies of the finished release 1.1 slice and top, with
  three clusters of four scratch cells (two ``INVx1``, a ``BUFx2`` and a ``TIELOx1``) put
  in place of fill. There the predictions missed the extracted delay by up to 10.5 ps
  (the slice's inverter pair 48.2 ps against 56.0 ps, the top's buffers 39.7 and 71.1 ps
  against 47.9 and 81.0 ps), on longer hops than the 1.2 trial took.
- The first run of the list script stopped when it estimated a trial, because the timer
  refuses to estimate a net that still carries an extracted network without a pin that
  the trial moved. The script now replaces the extracted parasitics by estimates before
  the first trial, and the stage tries its list before it reads them.
- On the 1.1 copy of the top, the list script's run then ended on its closing timing
  checks, which judged the placement estimates of the trials (13 ends missed setup on
  them). The script reads the extracted parasitics again before it ends.
- On the 1.2 top, the timing report refused a pin with no timed hold path (a gate input
  that only setup paths reach). The slack procedure now asks the timer's property first and
  reports such a pin as untimed.
- The spares stage rebuilt the 1.2 databases several times while the trial was being
  prepared. A first complete trial ran on an earlier 1.2 (slice ``9ddbe170...`` with 10
  clusters, top ``94ddd49d...``), with predictions within 3 ps. Its partial runs passed
  but for the top's ``clocks``, which failed on a spare flop's clock pin that the trial had
  not touched (``fail slew/func/TT: 62.904 ps (at most 60), spare_c38_ff1/CLK``). A
  ``--only clocks`` run on that start failed in the same four items with the same figure,
  so the fault came with that layout of the spares. The later one passes.
- The slice was then rebuilt with 15 clusters in other places. Its old list, run unchanged
  on the new slice, hung ``spare_c06_buf0`` on a net that was no longer near it: 175.8 ps
  predicted, 131.1 ps extracted, and 7.8 ps of setup slack left. The stage ran to the end,
  because it judges connections and cells but not slack. Both lists were generated again
  on the databases named above (the top's choice did not change), and the trial was run
  again.

- The first trial estimated every net from the placement, with and without the change.
  The second estimates only the touched nets and keeps the start's extraction for the
  rest, so that a slack can be predicted in absolute terms at a flop's D; on the first 1.2
  top the short hops' predictions moved by up to 1 ps between the two methods.
- The first margin for long hops was a flat 35 ps, the worst miss (31.7 ps) of seven long
  hops measured on the first 1.2 top, 89 to 127 um. The second top's set reached 141.5 um
  and missed by 34.5 ps there, so the margin now grows with the hop.
- The first long-hop list on the rebuilt top took port-buffer nets straight from the
  input ports, whose early data left hold at the flops' D at -9.4 to +23.1 ps predicted,
  and the stage refused it (five predictions under the margin). The set above samples the
  nets behind the bands' hold buffers instead.

An estimate that reads the extraction rules, a setting of the router's own, was tried on
the 1.1 copies. It cut the slice's worst miss from 10.5 to 4.8 ps and left the top's near
10 ps, so the stage keeps the plain placement estimate, which needs nothing from
``tools/``.

Checks seen to fail
-------------------

Each of the stage's checks was run on a bad input, on the 1.1 copy with scratch spares,
and stopped the stage before it wrote a database:

.. list-table::
   :header-rows: 1

   * - bad input
     - the stage's message
   * - a spare's output joined to a net that has a driver
     - ``metal: 1 faults in the connections: {_08635_ has 2 drivers}``
   * - a sink disconnected and left open
     - ``metal: 1 faults in the connections: {_19037_/B2 is open}``
   * - an empty list
     - ``metal: ... moves no sink``
   * - the trial list with one more line that moves a cell
     - ``metal: 1 cells differ from the start: {_19040_ changed from {AO331x1_ASAP7_75t_R
       16578 21060 R0 PLACED} to {AO331x1_ASAP7_75t_R 0 0 R0 PLACED}}``
   * - the list script on the release 1.1 slice, which has no spares
     - ``trial list: the trial needs spares of three clusters``

The count of router violations was run on a sign-off routing report with 50 markers and
found 50. The slice's configuration failed ``frozen`` on a copy of the first trial's DEF
with one inverter moved by one site::

   fail base_layers: 2 changes: _12627_ (INVx1_ASAP7_75t_R gone from 17.766 25.38 R0),
   _12627_ (INVx1_ASAP7_75t_R new at 17.82 25.38 R0)

Not checked
-----------

- The top's configuration has no ``[[fault]]`` entries: the own checks' faults are planted
  in the release 1.2 configuration's runs, and the trial is not released.
- The top times and streams in the slice by its release 1.2 views, as the trial changed
  each level on its own. A metal change of the slice that is released needs the slice's
  views written from ``build/metal/mdu_slice``, which ``metal/metal.mk`` does not build
  yet, and the top's configuration pointed at them.
- The prediction was within 3 ps on hops under 1.2 um, and within the margin on the eight
  long hops measured, all into spare flops of the top; a long hop into a gate, or at the
  slice, has not been measured.
- No change used a spare gate other than buffers, inverters and a flop, and the flop's
  output stayed open, so a launch from a spare flop's output was predicted but never
  extracted.
- A list belongs to the database it was generated from. The stage now stops on a predicted
  slack under the margin, but a stale list whose predictions pass is still made.
- A pin that a list ties low (joining a tie net) is not handled by the prediction, which
  only takes pins off tie nets; no list has done it.

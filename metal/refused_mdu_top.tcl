# Three changes that the metal-only stage must refuse on the release 1.2 top, with nothing
# changed (make metal-refusal).

# A spare flop of c26, in the west side band, on a port buffer's net: the inputs' early data
# leaves its hold at the flop's D under the margin.
metal_connect spare_c26_ff0 D net8572

# A spare buffer of a north-band logic cluster, over 100 um away, ahead of a sink with
# little setup slack.
metal_new_net metal_refused_buf
metal_connect spare_c48_buf0 A _14963_
metal_connect spare_c48_buf0 Y metal_refused_buf
metal_connect _30824_ D metal_refused_buf

# The level's latest spare flop, spare_c10_ff0 (clock 12 ps after its local mean at SS), in
# place of the launch of the top's most critical path: it samples check_expect's data and
# drives every load of check_expect's output.
metal_connect spare_c10_ff0 D eco_n1563
metal_new_net metal_refused_launch
metal_connect spare_c10_ff0 QN metal_refused_launch
foreach {cell pin} {_35984_ A hold12774 A eco_g1150 A3 eco_g1170 B eco_g1184 B eco_g1190 B eco_g1194 B
    eco_g1202 B eco_g1204 B eco_g1216 A1 eco_g1240 B3 eco_g1254 B eco_g1258 B eco_g1262 B eco_g1268 B
    eco_g1272 A1 eco_g1292 A1 eco_g1302 B eco_g1314 B eco_g1328 B3} {
  metal_connect $cell $pin metal_refused_launch
}

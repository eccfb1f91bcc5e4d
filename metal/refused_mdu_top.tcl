# Two changes that the metal-only stage must refuse on the release 1.2 top, with nothing
# changed (make metal-refusal).

# A spare flop of c27 on a port buffer's net in the west side band: the inputs' early data
# leaves its hold at the flop's D under the margin of the long hop.
metal_connect spare_c27_ff0 D net8572

# A spare buffer of a north-band logic cluster, over 100 um away, ahead of a sink with
# 24.7 ps of setup slack.
metal_new_net metal_refused_buf
metal_connect spare_c48_buf0 A _14963_
metal_connect spare_c48_buf0 Y metal_refused_buf
metal_connect _30824_ D metal_refused_buf

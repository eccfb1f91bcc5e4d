# Long hops into spare flops of mdu_top, for the metal-only stage's margin: each flop's D
# samples a port buffer's net in the north or a side band, its output left open. A
# measurement on a copy of the release 1.2 database (make metal-long-hops), never made for
# good.
metal_connect spare_c27_ff0 D net12683
metal_connect spare_c27_ff1 D net12682
metal_connect spare_c28_ff0 D net7894
metal_connect spare_c33_ff0 D net8972
metal_connect spare_c33_ff1 D net9116
metal_connect spare_c30_ff0 D net12348
metal_connect spare_c37_ff1 D net12574

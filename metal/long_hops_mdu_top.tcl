# Long hops into spare flops of mdu_top, for the metal-only stage's margin: each flop's D
# samples a port buffer's net in the north or a side band, its output left open. A
# measurement on a copy of the release 1.2 database (make metal-long-hops), never made for
# good. The flops are clk flops on ungated leaves; on the rebuild with spare clock gates
# the nearest of them stand 100 to 141 um from these nets. The input net7894, which the
# rebuild's nearest flop (spare_c26_ff0, 119 um) samples with 32.6 ps of predicted hold
# against a margin of 39.7 ps, is refused and left out.
metal_connect spare_c23_ff1 D net12683
metal_connect spare_c26_ff1 D net12682
metal_connect spare_c10_ff1 D net8972
metal_connect spare_c10_ff0 D net9116
metal_connect spare_c36_ff1 D net12348
metal_connect spare_c33_ff0 D net12574

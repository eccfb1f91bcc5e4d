# CROSSINGS INTO CLK
# Release 1.3 builds the train_dis synchronizer from spare flops, whose names the 1.2 list
# of first stages does not match. Its first stage gets the same bound and no hold check.
set into_core_rev13 [get_pins spare_c13_ff0/D]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to $into_core_rev13
set_false_path -hold -from [get_clocks hclk] -to $into_core_rev13

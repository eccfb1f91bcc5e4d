# CLOCK TREE
# The slices' clock pins are sinks with their own insertion delay from the slice's timing
# model, so the tree reaches them early by that much.
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_cluster_size 24
set clock_cluster_diameter 30
set clock_max_skew 25

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_cluster_size 24
set clock_cluster_diameter 20
set clock_max_skew 25       ;# port registers must stay within 30 ps of the mean

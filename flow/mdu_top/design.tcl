# SYNTHESIS
# The slices are hardened blocks, read as their placed views.
set synth_effort medium
set hardened_blocks {mdu_slice}
set block_dir $::env(BUILD_ROOT)/mdu_slice
set block_libs [list $block_dir/mdu_slice_SS.lib]
set block_lefs [list $block_dir/mdu_slice.lef]

# OUTLINE
# Four slices stand in one row under a band of port buffers along the north edge, with a
# band for the fill bus's port buffers at each end of the row. The top's own logic with the
# SSIT macros fills a strip along the south edge. The strip is sized at 45% to keep room
# for the buffers that the clock tree and hold repair add. At 50%, with the SSIT pairs
# under the channels, global routing overflowed beside them.
set utilization 0.45        ;# cells and macros with their halos over the south strip
set utilization_tolerance 0.08  ;# timing repair buffers the long strip wires
set core_margin 1.08
set max_channel 12.0
set channel_width 5.4
set north_band_rows 16      ;# for some 270 exe and fwd buffers over each slice
set side_band_width 6.48    ;# for 289 fill buffers beside the slice's 22 um pin band
set band_port_pattern {^(exe|fwd)\d|^fill_}

# MACROS
set macro_half south
set macro_halo 1.08
set hold_band_width 2.16

# PINS
# Ports by edge, first match counts. exe<k> and fwd<k> stand above the pins of slice k,
# and the fill bus enters and leaves level with the slices' fill pins.
set pin_edges {
  exe*      north
  fwd*      north
  fill_in*  west
  fill_out* east
  ahb_*     south-west
  hclk      south-west
  hresetn   south-west
  tck       south-east
  tms       south-east
  tdi       south-east
  tdo       south-east
  trst_n    south-east
  *         south
}

# LAYERS
set min_routing_layer M2
set max_routing_layer M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M3 M5}
set top_power_layer M9

# SCAN
set scan_chains 16
set scan_enable_port scan_en
set scan_no_end_patterns {*sync_stage1*}

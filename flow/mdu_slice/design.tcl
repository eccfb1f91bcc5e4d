# SYNTHESIS
set synth_effort medium
set hardened_blocks {}
set block_libs {}
set block_lefs {}

# OUTLINE
set utilization 0.54        ;# cells and macros with their halos over the core
set utilization_tolerance 0.03  ;# growth from timing repair, taps and tie buffers
set aspect_ratio 2.0        ;# die height over die width
set core_margin 1.08        ;# four rows, also a whole number of sites

# MACROS
# About five hold buffers for each of the 145 inputs of a register file need some 65 um2
# in front of its pin face.
set macro_half north
set macro_halo 1.08
set hold_band_width 2.16

# PINS
# Ports by edge, first match counts. Chain k runs from scan_in[k] in the west half of the
# south edge to scan_out[k] in its east half.
set pin_edges {
  exe_*     north
  fwd_*     north
  sp_*      south
  clk       south
  rst_n     south
  scan_en   south
  scan_in*  south-west
  scan_out* south-east
  fill_in*  west
  fill_out* east
}

# LAYERS
set min_routing_layer M2
set max_routing_layer M6
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M3 M5}
set top_power_layer M6

# SCAN
set scan_chains 16
set scan_enable_port scan_en
set scan_no_end_patterns {}

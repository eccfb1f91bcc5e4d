source [file join [pwd] flow common.tcl]
open_stage 2_macros

# TAPS
# Rows are cut around every macro by its halo, and each row piece starts and ends in a tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

close_stage 3_taps

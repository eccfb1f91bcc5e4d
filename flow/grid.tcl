source [file join [pwd] flow common.tcl]
open_stage 3_taps

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $root/flow/$level/grid.tcl
pdngen

close_stage 4_grid

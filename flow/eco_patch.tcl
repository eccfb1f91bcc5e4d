source [file join [pwd] flow common.tcl]
source $root/flow/backend.tcl
source $root/flow/$level/route.tcl
source $root/eco/eco.tcl

# The functional change of release 1.1 on the routed database of release 1.0: the level's
# own script names what it touches and applies the change list.
read_corner_views $repair_corners
read_db $::env(START_DB)
read_routed_constraints
source $root/eco/$level.tcl

close_stage 12_detail_route
report_stage eco_patch

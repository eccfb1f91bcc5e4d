source [file join [pwd] flow common.tcl]
source $root/flow/backend.tcl
source $root/flow/$level/route.tcl
source $root/eco/eco.tcl
source $root/spares/spares.tcl
if {[file exists $root/spares/$level.tcl]} {
  source $root/spares/$level.tcl
}

# Release 1.2's spare clusters on the finished release 1.1 database, timed on its extracted
# wires.
read_corner_views $repair_corners
read_db $::env(START_DB)
read_routed_constraints
set start_dir [file dirname $::env(START_DB)]
foreach corner $repair_corners {
  read_spef -corner $corner $start_dir/final_$corner.spef
}
report_corner_slacks "spares start"
spare_run

close_stage 13_eco
report_stage spares

source [file join [pwd] flow common.tcl]
source $root/flow/backend.tcl
open_backend_stage 13_eco

# MACRO PIN ACCESS
# The obstructions that kept the router's vias off the macros' pins go again.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $macro_access_blocked_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}

# FILL
# Decap cells carry M1 shapes that can break spacing to routed wires, so the rows are
# filled with plain fillers alone.
set filler_cells [lmap vt $vt_flavours {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]
filler_placement [concat {*}$filler_cells]
global_connect
check_placement -verbose

# CHECKS
drt::check_drc -output_file $build_dir/final_drc.rpt
set drc_count 0
set drc_report [open $build_dir/final_drc.rpt]
foreach line [split [read $drc_report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr drc_count
  }
}
close $drc_report
puts "finish: $drc_count design rule markers"
# The kit's technology LEF has no antenna rules, so no antenna check is run.

# HAND-OFF
# The database and DEF are written before extraction, which drops the router's patches.
close_stage 14_finish
write_def $build_dir/final.def
write_verilog -remove_cells [concat {*}$filler_cells] $build_dir/final.v

# GDS INPUTS
# The cells' layouts come from the kit, and a hardened block's from its own final GDS
# beside its LEF.
set inputs [open $build_dir/gds_inputs.txt w]
puts $inputs "def $build_dir/final.def"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
  puts $inputs "lef $lef"
}
foreach vt $vt_flavours {
  puts $inputs "gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds"
}
foreach lef $block_lefs {
  puts $inputs "gds [file dirname $lef]/final.gds"
}
close $inputs

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same parasitics.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final_SS.spef
foreach corner {TT FF} {
  file copy -force $build_dir/final_SS.spef $build_dir/final_$corner.spef
}
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/final_$corner.spef
}

# REPORTS
report_stage final
foreach corner $repair_corners {
  report_clock_skew -scenes $corner
}

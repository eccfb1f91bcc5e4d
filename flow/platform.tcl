set platform_dir $::env(FLOW_HOME)/platforms/asap7

# THRESHOLD VOLTAGES
# The first flavour gives the flops, latches, tie, tap and port cells. The RTL
# instantiates RVT clock gates and reset flops, so RVT comes first.
set vt_flavours {R L SL}
set vt_lib_tag {R RVT L LVT SL SLVT}
set flop_vt [lindex $vt_flavours 0]

# LIBERTY
proc corner_libs {corner} {
  global platform_dir vt_flavours vt_lib_tag
  set dir $platform_dir/lib/NLDM
  set libs {}
  foreach vt $vt_flavours {
    set tag [dict get $vt_lib_tag $vt]
    lappend libs \
      $dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  return $libs
}

# The macros have a typical view only, used at every corner.
set macro_names {fakeregfile_128x64 fakeram_256x64}
set macro_libs [list \
  $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib]

# LEF
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_128x64.lef \
  $platform_dir/lef/fakeram_256x64.lef]

# CELL CHOICE
# Flops without a scan twin (DFFHQx4, DFFLQx4, DFFASRHQNx1), latches and scan cells are
# kept away from synthesis, so that every inferred flop can be swapped to SDFH after the
# floorplan. Flops of the other flavours are barred so that one flavour clocks everything.
set dont_use_common {*x1p*_ASAP7* *xp*_ASAP7*}
set dont_use_synthesis [concat $dont_use_common {
  SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
}]
foreach vt [lrange $vt_flavours 1 end] {
  lappend dont_use_synthesis DFF*_ASAP7_75t_$vt
}
set dont_use_layout [concat $dont_use_common {
  SDFL* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
}]
foreach vt [lrange $vt_flavours 1 end] {
  lappend dont_use_layout DFF*_ASAP7_75t_$vt SDF*_ASAP7_75t_$vt ICG*_ASAP7_75t_$vt
}

set tie_high_cell TIEHIx1_ASAP7_75t_$flop_vt
set tie_low_cell TIELOx1_ASAP7_75t_$flop_vt
set tap_cell TAPCELL_ASAP7_75t_$flop_vt
set port_buffer_cell BUFx4_ASAP7_75t_$flop_vt
set lockup_cell DLLx1_ASAP7_75t_$flop_vt

# SITE AND GRID
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl

# TAPS
# Sign-off allows 30 um from any cell to a tap, so taps stand 25 um apart.
set tap_distance 25

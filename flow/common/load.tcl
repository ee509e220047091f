set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set_thread_count 4

# TIMING LIBRARIES
# Placement and its reports are timed at the slow corner only. Timing views
# are written one corner a session, chosen by LIB_CORNER (SS, TT or FF).
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
set lib_corner SS
if {[info exists ::env(LIB_CORNER)]} {
  set lib_corner $::env(LIB_CORNER)
}
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${lib_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${lib_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

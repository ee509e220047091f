source flow/slice/settings.tcl
source flow/common/load.tcl
read_db $build/3_3_place.odb

# One corner a session: with several loaded, every view takes the slow
# clock-to-output. The SDC leaves out the port drivers here, because the
# model would count them into every arc.
set ::env(SDC_FOR_VIEWS) 1
source flow/common/timing.tcl
estimate_parasitics -placement

file mkdir $build/views
set view [dict get {SS slow TT typ FF fast} $lib_corner]
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
write_timing_model -library_name ${design}_$view -cell_name $design $build/views/${design}_$view.lib

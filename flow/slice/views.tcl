source flow/slice/settings.tcl
source flow/common/load.tcl

# The views come from the final database with extracted parasitics. A quick
# flow (VIEWS_FROM=3_3_place) writes them from placement with ideal clocks.
set source final
if {[info exists ::env(VIEWS_FROM)]} {
  set source $::env(VIEWS_FROM)
}
read_db $build/$source.odb

# One corner a session: with several loaded, every view takes the slow
# clock-to-output. The SDC leaves out the port drivers here, because the
# model would count them into every arc.
set ::env(SDC_FOR_VIEWS) 1
# The final stage's SPEF is read before the SDC, whose port budgets count
# from the registers' mean clock arrival. Extraction alone does not reach the
# timer: run 9's views, written after extract_parasitics without read_spef,
# had no wire load at all, and gave a clock-tree path of 274.8 ps where the
# registers are clocked at 348.8 ps on average (378.4 ps with the SPEF).
if {$source eq "final"} {
  read_spef $build/final.spef
  set ::clock_tree_built 1
  source flow/common/timing.tcl
  set_propagated_clock [all_clocks]
} else {
  source flow/common/timing.tcl
  estimate_parasitics -placement
}

file mkdir $build/views
set view [dict get {SS slow TT typ FF fast} $lib_corner]
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
write_timing_model -library_name ${design}_$view -cell_name $design $build/views/${design}_$view.lib

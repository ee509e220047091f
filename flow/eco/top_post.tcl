source flow/top/settings.tcl
source flow/top/stage.tcl
source flow/eco/eco.tcl
source flow/eco/post.tcl

# POST-ROUTE ROUND OF THE TOP'S ECO
# The second top ECO on run 12 estimated no slew violation and setup +2.8 ps
# at SS, and its extracted wires gave five pins up to 376.1 ps of slew
# (limit 320 ps) and setup -0.8 ps on one endpoint. This round repairs slew,
# setup and hold again on the ECO's extracted wires, with the views of the
# slice's own round, then places and routes only what it changed and fills
# again. As in the slice's round, the detailed router takes up the whole
# level in this session of its own.
set base [base_record $::env(POST_BASE)]
set eco_reasons [read_reasons $::env(POST_CHANGES)]
set banned [banned_cells]

# SLICE ABSTRACT
# The top's wires end on the pins of the base's slice abstract, which the
# views of the slice's round must keep.
set views [odb::dbDatabase_create]
odb::read_lef $views $platform/lef/asap7_tech_1x_201209.lef
odb::read_lef $views $slice_views/lfnst_slice.lef
set spare [odb::dbDatabase_create]
odb::read_db $spare $::env(POST_START)
if {![same_footprint [$views findMaster lfnst_slice] [$spare findMaster lfnst_slice]]} {
  error "$slice_views/lfnst_slice.lef differs from the ECO's slice abstract in outline or pins"
}
odb::dbDatabase_destroy $spare
odb::dbDatabase_destroy $views

read_updated_corners slow fast
read_liberty -corner slow $slice_views/lfnst_slice_slow.lib
read_liberty -corner fast $slice_views/lfnst_slice_fast.lib
read_db $::env(POST_START)
if {[llength [banned_instances [ord::get_db_block] $banned]]} {
  error "the ECO's database holds banned instances"
}
set start [instance_record]

# PARASITICS
# As in the top's ECO: the global route's estimate for the nets that the
# repairs change, the ECO's extracted SPEF for every other net, fill removed
# first.
source flow/common/timing.tcl
source $kit_update/setRC.tcl
set_wire_rc -clock -layer M5
remove_fillers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.2
global_route -start_incremental
proc annotate_parasitics {} {
  estimate_parasitics -global_routing
  read_spef -corner slow $::env(POST_SPEF)
  read_spef -corner fast $::env(POST_SPEF)
  constrain_on_tree
  hold_across_slices
}
annotate_parasitics
report_eco post_start slow fast

# REPAIR
# Slew with the post-route margin, setup with a 5 ps margin for the nets
# that this round routes again, hold first keeping setup, and slew once more
# for the hold buffers. No buffer is removed, as in the slice's round
# (GRT-0013 on merging a slew buffer's net).
repair_design -slew_margin $post_route_slew_margin -cap_margin $post_route_slew_margin
set after_slew [instance_record]
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
set after_setup [instance_record]
repair_hold_guarded {slow fast} -hold_margin 10 -max_buffer_percent 40
repair_design -slew_margin $post_route_slew_margin -cap_margin $post_route_slew_margin
set after_hold [instance_record]
report_eco post_repaired slow fast

# LEGALIZATION, ROUTE AND FILL
# Slices, memories and pins are fixed, and the other unchanged cells locked.
set locked [lock_unchanged $start]
detailed_placement -max_displacement $max_displacement
check_placement -verbose
release $locked
reroute_changes $start
set fillers [fill_changes $banned]

# DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fillers $build/final.v
set counts [write_post_changes $build/eco_changes.csv $base $start $eco_reasons \
  [list slew $after_slew setup $after_setup hold $after_hold] [instance_record]]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_update/rcx_patterns.rules
write_spef $build/final.spef
file delete $design.totCap
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
constrain_on_tree
set final [report_eco post_final slow fast]
summary top_post $final $counts [dict size $base]

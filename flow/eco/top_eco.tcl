source flow/top/settings.tcl
source flow/top/stage.tcl
source flow/eco/eco.tcl

# BANNED CELLS
set spare [odb::dbDatabase_create]
odb::read_db $spare $::env(ECO_START)
set base [instance_record [[$spare getChip] getBlock]]
set banned [banned_cells]
swap_banned_cells $spare $banned
odb::write_db $spare $build/eco_swapped.odb

# SLICE ABSTRACT
# The database keeps the base's abstract of the slice, and the top's wires
# end on its pins. The ECO's abstract must have the same outline and pins.
set views [odb::dbDatabase_create]
odb::read_lef $views $platform/lef/asap7_tech_1x_201209.lef
odb::read_lef $views $slice_views/lfnst_slice.lef
if {![same_footprint [$views findMaster lfnst_slice] [$spare findMaster lfnst_slice]]} {
  error "$slice_views/lfnst_slice.lef differs from the base's slice abstract in outline or pins"
}

read_updated_corners slow fast
read_liberty -corner slow $slice_views/lfnst_slice_slow.lib
read_liberty -corner fast $slice_views/lfnst_slice_fast.lib
read_db $build/eco_swapped.odb
set swapped [instance_record]

# PARASITICS
# As in the slice's ECO: the global route's estimate for the nets that the
# repairs change, the base's wires extracted with the updated rules for the
# rest, and fill removed first (EST-0104).
source flow/common/timing.tcl
source $kit_update/setRC.tcl
set_wire_rc -clock -layer M5
remove_fillers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.2
global_route -start_incremental
proc annotate_parasitics {} {
  estimate_parasitics -global_routing
  read_spef -corner slow $::env(ECO_SPEF)
  read_spef -corner fast $::env(ECO_SPEF)
  constrain_on_tree
  hold_across_slices
}
annotate_parasitics
report_eco eco_start slow fast

# REPAIR
# As in the slice's ECO: the swapped cells on failing paths take the next
# SLVT drive, the estimate is built again (EST-0104), and the first setup
# repair resizes only swapped cells. The rest are the repairs of the top's
# global route and tree stages.
size_swapped_up $base $banned
set after_drive [instance_record]
estimate_parasitics -placement
annotate_parasitics
report_eco eco_next_drive slow fast
# With the post-route stage's margin: without it the top's ECO on the seventh
# run left five pins up to 327.1 ps of slew at SS in sign-off (limit 320 ps).
repair_design -slew_margin $post_route_slew_margin -cap_margin $post_route_slew_margin
set after_slew [instance_record]
set held [hold_unswapped $base $banned]
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal
release_held $held
repair_timing -setup -repair_tns 100
set after_setup [instance_record]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -allow_setup_violations
set after_hold [instance_record]
report_eco eco_repaired slow fast

# LEGALIZATION
# Slices, memories and pins are fixed, and the other unchanged cells locked.
set locked [lock_unchanged $swapped]
detailed_placement -max_displacement $max_displacement
check_placement -verbose
release $locked

# ROUTE AND FILL
reroute_changes $swapped
set fillers [fill_changes $banned]

# ECO DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fillers $build/final.v
set counts [write_changes $build/eco_changes.csv $base \
  [list banned $swapped setup $after_drive slew $after_slew setup $after_setup hold $after_hold] [instance_record]]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_update/rcx_patterns.rules
write_spef $build/final.spef
file delete $design.totCap
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
constrain_on_tree
set final [report_eco eco_final slow fast]
summary top $final $counts [dict size $base]

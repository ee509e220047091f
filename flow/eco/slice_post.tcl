source flow/slice/settings.tcl
source flow/slice/clocking.tcl
source flow/eco/eco.tcl
source flow/eco/post.tcl

# POST-ROUTE ROUND OF THE SLICE'S ECO
# The ECO repairs on the global route's estimate, and its routed and
# extracted wires then missed where the estimate had passed: the second run
# on run 12 estimated hold +12.0 ps at FF and measured -6.7 ps on 11 scan-in
# paths. This round repairs slew, setup and hold again on the ECO's
# extracted wires, places and routes only what it changed, and fills again,
# as the base flow's post-route stage does. It reads the ECO's database in
# a session of its own, so the detailed router takes up the whole slice, at
# the base route's thread count.
set base [base_record $::env(POST_BASE)]
set eco_reasons [read_reasons $::env(POST_CHANGES)]
set banned [banned_cells]

read_updated_corners ss ff
read_db $::env(POST_START)
if {[llength [banned_instances [ord::get_db_block] $banned]]} {
  error "the ECO's database holds banned instances"
}
set start [instance_record]

# PARASITICS
# As in the ECO: the global route's estimate for the nets that the repairs
# change, the ECO's extracted SPEF for every other net, fill removed first.
set ::clock_tree_built 1
source flow/common/timing.tcl
source $kit_update/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
remove_fillers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental
proc annotate_parasitics {} {
  global design
  estimate_parasitics -global_routing
  read_spef -corner ss $::env(POST_SPEF)
  read_spef -corner ff $::env(POST_SPEF)
  read_sdc constraints/$design.sdc
  set_propagated_clock [all_clocks]
}
annotate_parasitics
report_eco post_start ss ff

# REPAIR
# Slew and capacitance with the post-route margin, then setup: sizing,
# threshold and pin swaps on every failing endpoint, and buffering on the
# worst path alone, as in the ECO, with a 5 ps margin for the nets that this
# round routes again. Hold follows with both modes timed (scan_en free),
# first keeping setup, and slew once more for the hold buffers.
# No buffer is removed. A removal merges two nets' global routes, and on the
# ECO of run 13 it stopped the round on a net of a slew buffer that had no
# route (GRT-0013), also with the parasitics annotated again in between.
repair_design -slew_margin $post_route_slew_margin -cap_margin $post_route_slew_margin
set after_slew [instance_record]
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
  -max_utilization 75
report_eco post_sized ss ff
repair_timing -setup -setup_margin 5 -repair_tns 0 -skip_buffer_removal -max_utilization 75
set after_setup [instance_record]
unset_case_analysis [get_ports scan_en]
repair_hold_guarded {ss ff} -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin $post_route_slew_margin -cap_margin $post_route_slew_margin
set after_hold [instance_record]
report_eco post_repaired ss ff

# LEGALIZATION, ROUTE AND FILL
set locked [lock_unchanged $start]
detailed_placement
check_placement -verbose
release $locked
reroute_changes $start
set fillers [fill_changes $banned]
check_power_grid -net VDD
check_power_grid -net VSS

# DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build/final.v
set counts [write_post_changes $build/eco_changes.csv $base $start $eco_reasons \
  [list slew $after_slew setup $after_setup hold $after_hold] [instance_record]]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_update/rcx_patterns.rules
write_spef $build/final.spef
file delete $design.totCap
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
set final [report_eco post_final ss ff]
summary slice_post $final $counts [dict size $base]

source flow/slice/settings.tcl
source flow/common/corners.tcl
source flow/common/post_route.tcl
source flow/slice/clocking.tcl
read_db $build/5_1_grt.odb

# The router's result depends on its thread count, so the rule fixes it.
set_thread_count $::env(ROUTE_THREADS)

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/reports/5_2_route_drc.rpt \
  -output_maze $build/reports/5_2_route_maze.log \
  -drc_report_iter_step 5 -verbose 1

set antennas [check_antennas -report_file $build/reports/5_2_route_antennas.rpt]
puts "5_2_route: $antennas antenna violations"
if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area
write_db $build/5_2_route.odb

# POST-ROUTE REPAIR
# This runs in the router's own session, where the router keeps its state,
# so that its second run reroutes only the changed nets. On a database read
# in a new session it took up the whole slice again: with 3,335 changed
# nets on run 10, its first pass went at the pace of a full route.

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_post_route_before.spef
file delete $design.totCap
set ::clock_tree_built 1
source flow/common/timing.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# Every net is estimated from its global route first, so that the nets that
# the repairs create or change are estimated the same way. The extracted
# values then replace the estimates on the routed nets.
set record [layout_record]
global_route -start_incremental
estimate_parasitics -global_routing
read_spef -corner ss $build/5_3_post_route_before.spef
read_spef -corner ff $build/5_3_post_route_before.spef
report_corners 5_3_post_route_first

# REPAIR
# Routed wires are longer than the global routes that the earlier repairs
# saw, so slew, setup and hold are repaired again on the extracted wires.
# The tree cells stay as built, held by the clock-tree stage. The setup pass
# removes no buffer: on run 14 it removed one beside a net that the slew
# repair had just buffered, and the incremental global route then crashed.
repair_design -slew_margin $post_route_slew_margin -cap_margin $post_route_slew_margin
repair_timing -setup -setup_margin $post_route_setup_margin -skip_last_gasp -skip_buffer_removal -max_utilization 80
repair_hold_both_modes $hold_margin
repair_design -slew_margin $post_route_slew_margin -cap_margin $post_route_slew_margin
place_changed_only $record
check_placement -verbose
set nets [changed_nets $record]
puts "5_3_post_route: [remove_changed_wires $nets] of [llength $nets] changed nets unrouted"
# Overflow is left to the detailed router, as in the ECO: on run 15 the
# incremental route of 2,575 changed nets stopped with GRT-0116 after the
# full route, and make deleted the route with the failed stage.
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_3_post_route_congestion.rpt
write_changes $record $build/reports/5_3_post_route_changes.csv
global_connect

# DETAILED ROUTE OF THE CHANGED NETS
detailed_route -output_drc $build/reports/5_3_post_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1
set antennas [check_antennas -report_file $build/reports/5_3_post_route_antennas.rpt]
puts "5_3_post_route: $antennas antenna violations"
if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area
write_db $build/5_3_post_route.odb

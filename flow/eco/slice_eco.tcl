source flow/slice/settings.tcl
source flow/slice/clocking.tcl
source flow/eco/eco.tcl

# BANNED CELLS
set spare [odb::dbDatabase_create]
odb::read_db $spare $::env(ECO_START)
set base [instance_record [[$spare getChip] getBlock]]
set banned [banned_cells]
swap_banned_cells $spare $banned
odb::write_db $spare $build/eco_swapped.odb

read_updated_corners ss ff
read_db $build/eco_swapped.odb
set swapped [instance_record]

# PARASITICS
# Every net is first estimated from its global route, so that the repairs
# estimate the nets that they change the same way, through the incremental
# global route. The base's extracted SPEF then stands for all other nets. The
# SDC is read again on it, because its port budgets count from the registers'
# mean clock arrival. Fill goes first: removing it after the estimate leaves
# the estimate out of date, and the repairs stop on that (EST-0104).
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
  read_spef -corner ss $::env(ECO_SPEF)
  read_spef -corner ff $::env(ECO_SPEF)
  read_sdc constraints/$design.sdc
  set_propagated_clock [all_clocks]
}
annotate_parasitics
report_eco eco_start ss ff

# REPAIR
size_swapped_up $base $banned
set after_drive [instance_record]

# The resized cells leave their nets invalid in the estimate, and the repairs
# refuse to start on that (EST-0104). A placement estimate clears them, and
# the parasitics are then built again as above.
estimate_parasitics -placement
annotate_parasitics
report_eco eco_next_drive ss ff
repair_design
set after_slew [instance_record]
set held [hold_unswapped $base $banned]
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_utilization 75
release_held $held
report_eco eco_swapped_resized ss ff

# Useful skew on the leaves that the swaps left failing (see eco.tcl). The
# stages are new cells and show in the change list as added.
set stages [skew_failing_leaves 5 10.0 {
  estimate_parasitics -placement
  annotate_parasitics
}]
puts "skew: $stages leaf stages added"
report_eco eco_skewed ss ff

# Every failing endpoint by sizing, threshold and pin swaps, which change one
# instance each, then buffering on the worst path alone. Buffering across all
# endpoints had not ended after 12 minutes.
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_utilization 75
report_eco eco_sized ss ff
repair_timing -setup -repair_tns 0 -max_utilization 75
set after_setup [instance_record]
repair_hold_both_modes $hold_margin
set after_hold [instance_record]
report_eco eco_repaired ss ff

# LEGALIZATION
set locked [lock_unchanged $swapped]
detailed_placement
check_placement -verbose
release $locked

# ROUTE AND FILL
reroute_changes $swapped
set fillers [fill_changes $banned]
check_power_grid -net VDD
check_power_grid -net VSS

# ECO DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build/final.v
set counts [write_changes $build/eco_changes.csv $base \
  [list banned $swapped setup $after_drive slew $after_slew setup $after_setup hold $after_hold] [instance_record]]

# EXTRACTION
# The updated rules are one set, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_update/rcx_patterns.rules
write_spef $build/final.spef
file delete $design.totCap
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
set final [report_eco eco_final ss ff]
summary slice $final $counts [dict size $base]

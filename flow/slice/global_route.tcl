source flow/slice/settings.tcl
source flow/common/corners.tcl
source flow/common/query.tcl
source flow/slice/clocking.tcl
read_db $build/4_1_cts.odb
set ::clock_tree_built 1
source flow/common/timing.tcl
set_propagated_clock [all_clocks]
clock_wires_on_m5

# SCAN ENABLE
# scan_en is held by case analysis in both modes, so buffer_ports and
# repair_design skipped it and the port drove all 8,070 SE pins (9.7 pF,
# 79 ns of slew). It gets a port buffer and a tree with the case lifted.
unset_case_analysis [get_ports scan_en]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en \
  -buffer_name scan_en_buffer -net_name scan_en_buffered
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# GLOBAL ROUTE
# Signals on M2 to M6 and the tree on M4 to M6, with M1 left to pin access.
# The route stops with an error while any overflow remains, so detailed
# routing never starts on a congested plan.
set_global_routing_layer_adjustment $signal_layers 0.25
pin_access
global_route -congestion_iterations 50 \
  -congestion_report_file $build/reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_1_grt_first

# ELECTRICAL REPAIR
# Extraction after routing read up to 8% more slew than the global routes,
# so slew and load are repaired with a margin.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $build/reports/5_1_grt_congestion_design.rpt

# TIMING REPAIR
estimate_parasitics -global_routing
# The last pass of threshold swaps took seven minutes after the tree and
# gained no WNS, so it is left out here.
repair_timing -setup -repair_tns 0 -skip_last_gasp -max_utilization 75
repair_hold_both_modes $hold_margin
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $build/reports/5_1_grt_congestion_timing.rpt

# ANTENNAS
# The kit's technology LEF has no antenna rules and no diode cell, so this
# is expected to find nothing. A finding stops the stage.
set antennas [check_antennas -report_file $build/reports/5_1_grt_antennas.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after global route"
}

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_corners 5_1_grt
write_guides $build/5_1_grt.guide
write_db $build/5_1_grt.odb

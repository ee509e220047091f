read_db $::env(IN)
source [file dirname [info script]]/views.tcl
read_sdc $::env(SDC)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# The flow leaves scan_en free so that the shift paths and the enable's own
# tree are repaired too. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# TIES AND PORT BUFFERS
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# GLOBAL PLACEMENT
# A first pass without the pins places the logic, the pins are then assigned
# within their edges, and the second pass places against them.
global_placement -skip_io -density 0.55
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
global_placement -timing_driven -routability_driven -density 0.55

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT SS
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1

write_db $::env(OUT)

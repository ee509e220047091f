source flow/slice/settings.tcl
source flow/common/load.tcl
read_db $build/3_2_stitch.odb
source flow/common/timing.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Only the worst path is chased before the tree. Repairing every failing
# endpoint took three times as long here and left more total negative slack.
repair_timing -setup -repair_tns 0 -max_utilization 75

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

report_timing_summary 3_3_place
write_db $build/3_3_place.odb

source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/top/stage.tcl
read_db $build/4_1_cts.odb
source flow/common/timing.tcl
set_wire_rc -clock -layer M5

# LAYER ADJUSTMENTS
# M2 carries the rails and most pin access, so half of it is kept back. The
# upper layers keep a fifth for the detailed router.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.2

pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
constrain_on_tree -global_routing
report_stage 5_0_grt

# REPAIR
# Repairs move cells, so the design is routed again after them. Hold is
# repaired after the tree only: here, on global-route parasitics with the
# routed slice views, the hold pass had not finished a single report line
# after 33 minutes.
# Slew and load are repaired here without a margin. With a 20% margin, as
# in the slice, the first pass on global-route parasitics ran 47 minutes
# without a report line and was stopped; the margin is taken after the hold
# buffers of the tree stage instead.
repair_design
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement $max_displacement

# The second route is a whole one. An incremental route of the repaired nets
# met the full south lane at the west end of the band, where slice 2's strip
# and kernel ports are, and gave some of them detours of several hundred um
# (125 fF on one flag net, -2,231 ps at 5_1_grt on the eighth run).
global_route -congestion_report_file $build/reports/5_1_congestion_repair.rpt -verbose

global_connect
estimate_parasitics -global_routing
report_stage 5_1_grt
write_db $build/5_1_grt.odb

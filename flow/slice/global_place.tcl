source flow/slice/settings.tcl
source flow/common/load.tcl
source flow/common/query.tcl
read_db $build/2_5_gates.odb
source flow/common/timing.tcl

# TIES
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# PINS
# A first placement without the pins lets the pins settle in their regions
# against the logic that they serve.
global_placement -skip_io -density $place_density
source flow/slice/pins.tcl

# PLACEMENT
buffer_ports
# A quick run (PLACE_QUICK=1) checks constraints and the floorplan, not
# timing, so it leaves out the timing-driven passes, which take three quarters
# of the stage.
if {[info exists ::env(PLACE_QUICK)] && $::env(PLACE_QUICK)} {
  global_placement -routability_driven -density $place_density
} else {
  global_placement -timing_driven -routability_driven -density $place_density
}

report_timing_summary 3_1_gplace
write_db $build/3_1_gplace.odb

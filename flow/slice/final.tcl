source flow/slice/settings.tcl
source flow/common/corners.tcl
read_db $build/6_2_close.odb

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
global_connect
write_db $build/final.odb
write_def $build/final.def
set physical {TAPCELL_ASAP7_75t_R}
foreach flavour {R L SL} {
  lappend physical FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical $build/final.v

# EXTRACTION
# The kit has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
file delete $design.totCap

# TIMING
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef
set ::clock_tree_built 1
source flow/common/timing.tcl
set_propagated_clock [all_clocks]
report_corners final

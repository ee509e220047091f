source flow/slice/settings.tcl
source flow/common/corners.tcl
source flow/common/query.tcl
source flow/slice/clocking.tcl
read_db $build/3_3_place.odb
source flow/common/timing.tcl
clock_wires_on_m5

# MEMORY CLOCKS
# The tree builder would put the four memories on a macro tree of their own,
# clocked well ahead of the registers. They are taken off the clock here and
# hung on the register tree once it is built.
set memory_clocks [detach_memory_clocks]

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets
attach_memory_clocks $memory_clocks
detailed_placement

# The tree's buffers and dummy loads keep their cells from here on. In run 9
# timing repair swapped 383 of the dummy loads (clkload) to LVT and SLVT,
# which broke the rule that the clock tree is RVT.
hold_clock_tree_cells clk_core

# PROPAGATED CLOCKS
# The port budgets count from the registers' mean arrival, so the SDC is read
# again now that the tree exists.
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 4_1_cts_tree

# SETUP REPAIR
# Only the worst path, as at placement. The misses are in the RTL's depth and
# a full repair here costs far more time than it gains.
repair_timing -setup -repair_tns 0 -max_utilization 75

# HOLD REPAIR
repair_hold_both_modes $hold_margin

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

report_corners 4_1_cts
write_db $build/4_1_cts.odb

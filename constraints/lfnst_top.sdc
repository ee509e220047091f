# MODE
# SDC_MODE selects func (scan_en low) or shift (scan_en high, both clocks at 100 MHz).
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift}} {
  error "SDC_MODE must be func or shift, not $sdc_mode"
}

# CLOCKS
if {$sdc_mode eq "func"} {
  set core_period 1122
  set core_setup_margin 34
  set fabric_period 2500
  set fabric_setup_margin 75
} else {
  set core_period 10000
  set core_setup_margin 300
  set fabric_period 10000
  set fabric_setup_margin 300
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_margin [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup $fabric_setup_margin [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# CASE ANALYSIS
if {$sdc_mode eq "func"} {
  # Functional mode: the scan muxes and the clock-gate test enables are held off.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode: every scan flop takes its scan input and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS, LOADS AND DERATES
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# A slice's timing view has one table an arc, from the slice's maximum path
# (write_timing_model takes no derate into it). Its clock-to-output is then
# later than the slice's own minimum: at SS, the slice's dec_total[37] is
# 491.7 ps in the view and 468.5 ps as the slice's minimum path without
# derates (0.953 of it), and flat timing on the third top run read hold at
# -11.2 ps on those outputs where the views passed. The early derate on the
# slice views is therefore 0.95 x 0.953, rounded down to 0.90. It applies to
# the views only: flat timing links the slices' netlists, and no
# lfnst_slice cell is found there.
set slice_view_cells [get_lib_cells -quiet */lfnst_slice]
if {[llength $slice_view_cells]} {
  set_timing_derate -early 0.90 -cell_delay $slice_view_cells
  # The view's hold checks at the slice inputs are written the same way,
  # without the slice's derates and hold uncertainty: at FF, u_slice2's
  # strip_data[55] has a hold check of 143.1 ps in the fast view and
  # 156.8 ps in the slice with them (1.096 times), and flat timing of the
  # fourth top run read hold at -2.1 ps on 18 such inputs where the views
  # passed. The early check derate of 1.10 on the views raises every hold
  # check at a slice input by that share (on the fourth run's database,
  # strip_data[55] went from +10.4 to -3.9 ps at FF), so the top's hold
  # repair meets them. Setup checks at the slice inputs are not derated:
  # flat timing passed setup at every corner on the fourth run.
  set_timing_derate -early 1.10 -cell_check $slice_view_cells
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
# Flat timing links the slices' netlists, where at_mean_arrival would take in
# the slices' registers too. That run measures the mean over the top's own
# registers, as every other run does here, and passes the reference registers
# in port_edges.
if {[info exists ::port_edges]} {
  set core_edge [dict get $::port_edges clk_core]
  set fabric_edge [dict get $::port_edges clk_fabric]
} else {
  set core_edge [at_mean_arrival clk_core]
  set fabric_edge [at_mean_arrival clk_fabric]
}

# coef_ (west)
set coef_inputs [get_ports coef_* -filter "direction == input"]
set_input_delay {*}$core_edge -max 505 $coef_inputs
set_input_delay {*}$core_edge -min 0 $coef_inputs
set_output_delay {*}$core_edge -max 450 [get_ports coef_ready]
set_output_delay {*}$core_edge -min 0 [get_ports coef_ready]

# recon_ (west)
set recon_outputs [get_ports recon_* -filter "direction == output"]
set_output_delay {*}$core_edge -max 450 $recon_outputs
set_output_delay {*}$core_edge -min 0 $recon_outputs
set_input_delay {*}$core_edge -max 505 [get_ports recon_ready]
set_input_delay {*}$core_edge -min 0 [get_ports recon_ready]

# rate_ (east)
set rate_outputs [get_ports rate_* -filter "direction == output"]
set_output_delay {*}$core_edge -max 560 $rate_outputs
set_output_delay {*}$core_edge -min 0 $rate_outputs
set_input_delay {*}$core_edge -max 560 [get_ports rate_ready]
set_input_delay {*}$core_edge -min 0 [get_ports rate_ready]

# ahb_ (south, clk_fabric)
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric_edge -max 1250 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 1250 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# HRESETn (south, clk_fabric)
# It comes straight from the bus's reset register, so it is given a fifth of
# the fabric period outside. That leaves its branch into the core's
# synchronizer within the crossing bound below.
set_input_delay {*}$fabric_edge -max 500 [get_ports rst_fabric_n]
set_input_delay {*}$fabric_edge -min 0 [get_ports rst_fabric_n]

# scan_ (south)
# The last chain shifts on clk_fabric and every other chain on clk_core. The
# tester budget is a fifth of the shift period. In functional mode the pins
# are not sampled, so they get a nominal 100 ps.
if {$sdc_mode eq "func"} {
  set scan_budget 100
} else {
  set scan_budget 2000
}
set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_in [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_out [get_ports "scan_out\[$fabric_chain\]"]
set_input_delay {*}$core_edge -max $scan_budget $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $scan_budget $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$fabric_edge -max $scan_budget $fabric_scan_in
set_input_delay {*}$fabric_edge -min 0 $fabric_scan_in
set_output_delay {*}$fabric_edge -max $scan_budget $fabric_scan_out
set_output_delay {*}$fabric_edge -min 0 $fabric_scan_out

# CLOCK CROSSINGS
# Every path from clk_core to clk_fabric ends in a two-stage synchronizer or in
# a handshake payload register that is loaded only after its request has been
# synchronized, so only the wire and logic delay is bounded, to one core period.
set_max_delay 1122 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# The fabric side samples those paths at an unknown phase, so hold has no meaning there.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Every path from clk_fabric to clk_core, HRESETn included, ends in a two-stage
# synchronizer or in a payload register that is loaded after its synchronized
# request, so only the wire and logic delay is bounded, to one core period.
set_max_delay 1122 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# The core side samples those paths at an unknown phase, so hold has no meaning there.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# ASYNCHRONOUS RESET
# rst_core_n is asserted at any time and reaches only the core reset
# synchronizer and the first stage of the fabric side's copy of the core
# reset state, so its wire is bounded to one core period.
set_max_delay 1122 -ignore_clock_latency -from [get_ports rst_core_n]
# Both synchronizers sample rst_core_n at an unknown phase, so hold has no meaning there.
set_false_path -hold -from [get_ports rst_core_n]

# MODE
# SDC_MODE is func (the default) or shift. Times are in ps, loads in fF.
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}

# CLOCK
if {$sdc_mode eq "shift"} {
  set period 10000
  set setup_uncertainty 300
} else {
  set period 1122
  set setup_uncertainty 34
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# CASE ANALYSIS
if {$sdc_mode eq "func"} {
  # Scan enable is held low in functional mode, so only capture paths are timed.
  set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "shift"} {
  # Scan enable is held high in shift mode, so only the chains are timed.
  set_case_analysis 1 [get_ports scan_en]
}

# PORT ELECTRICAL
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_load 3 $outputs

# Timing views are written with SDC_FOR_VIEWS=1 and no drivers, because
# write_timing_model counts the driving cell into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# PORT BUDGETS
# Every port is registered on both sides of the boundary. The slice keeps 60%
# of the period inside and leaves 40% to the top.
source /opt/signoff/sdc.tcl
set budget [expr {round(0.4 * $period)}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

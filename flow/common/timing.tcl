# PARASITICS AND CONSTRAINTS
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc constraints/$design.sdc
set_dont_use $dont_use

proc report_timing_summary {stage} {
  global build
  estimate_parasitics -placement
  file mkdir $build/reports
  sta::redirect_file_begin $build/reports/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -digits 1
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  puts "$stage: wns [format %.1f [sta::worst_slack -max]] ps"
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_design_area
}

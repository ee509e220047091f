set platform $::env(FLOW_HOME)/platforms/asap7
set lib_corner $::env(LIB_CORNER)
set sdc_mode $::env(SDC_MODE)
set out $::env(FLAT_OUT)
foreach name {SLICE_NETLIST SLICE_SPEF TOP_NETLIST TOP_SPEF} {
  if {![file isfile $::env($name)]} {
    error "$name: no file $::env($name)"
  }
}
if {$lib_corner ni {SS TT FF}} {
  error "LIB_CORNER must be SS, TT or FF, not $lib_corner"
}

# TIMING LIBRARIES
# The memories have a typical view only, which stands at every corner. The
# kit's own suppression file is written for openroad, so its one warning (a
# timing group on an output pin) is suppressed here by number. With
# KIT_UPDATE set, the cells come from the kit update's Liberty (without the
# banned cells), which may be stored with or without the .gz.
suppress_msg 1212
set lib_dir $platform/lib/NLDM
proc cell_liberty {name} {
  global lib_dir
  if {![info exists ::env(KIT_UPDATE)]} {
    return $lib_dir/$name
  }
  foreach candidate [list $name [file rootname $name]] {
    if {[file isfile $::env(KIT_UPDATE)/lib/$candidate]} {
      return $::env(KIT_UPDATE)/lib/$candidate
    }
  }
  error "the kit update $::env(KIT_UPDATE) has no $name"
}
foreach vt {RVT LVT SLVT} {
  read_liberty [cell_liberty asap7sc7p5t_AO_${vt}_${lib_corner}_nldm_211120.lib.gz]
  read_liberty [cell_liberty asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz]
  read_liberty [cell_liberty asap7sc7p5t_OA_${vt}_${lib_corner}_nldm_211120.lib.gz]
  read_liberty [cell_liberty asap7sc7p5t_SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz]
  read_liberty [cell_liberty asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# NETLISTS
# The slice is linked from its own netlist, so no slice Liberty view is read.
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)

# The top's netlist keeps its tap cells, which have no timing view and no
# pins. They are linked as black boxes, and any other black box stops the run.
suppress_msg 198
link_design lfnst_top
set black_boxes {}
set taps 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
  if {[get_property $cell ref_name] eq "TAPCELL_ASAP7_75t_R" && ![llength [get_pins -of_objects $cell]]} {
    incr taps
  } else {
    lappend black_boxes [get_full_name $cell]
  }
}
if {[llength $black_boxes]} {
  error "[llength $black_boxes] black boxes, first [lindex $black_boxes 0]"
}

set slices [get_cells -filter "ref_name == lfnst_slice" u_slice*]
if {[llength $slices] == 0} {
  error "no lfnst_slice instance in lfnst_top"
}
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    error "[get_full_name $slice] is a leaf cell, not the slice netlist"
  }
}
puts "flat: linked [llength $slices] slices, $taps tap cells without timing"

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}
file mkdir $out
set name ${lib_corner}_$sdc_mode
report_parasitic_annotation -report_unannotated > $out/$name.annotation.rpt

# A driver without parasitics is accepted only if it drives nothing, such as
# a clock tree's dummy load or an unused input port.
set unannotated 0
set loaded {}
set file [open $out/$name.annotation.rpt]
foreach line [split [read $file] "\n"] {
  if {![string match " *" $line]} continue
  incr unannotated
  set driver [string trim $line]
  if {[string first / $driver] < 0} {
    set net [sta::find_net $driver]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $driver]]
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $driver
  }
}
close $file
puts "flat: unannotated $unannotated drivers, [llength $loaded] with loads [lrange $loaded 0 4]"

# CONSTRAINTS
# The SDC is read on propagated clocks, as after the flow's clock tree. Its
# port budgets count from the mean clock arrival at the top's own registers,
# as in the top's flow and sign-off, where the slices are views and the
# memories are skipped. at_mean_arrival would take in the slices' registers
# here: on the fourth top run that moved the reference and read hold at
# -13.4 ps at SS in shift mode on two input ports that sign-off passes. So a
# first read counts the budgets from the ideal clock edge, the mean is taken
# here over the registers outside the slices and memories, the register
# nearest it becomes each clock's reference, and a second read counts the
# budgets from that. Unlike the flow, each mode keeps its case analysis on
# scan_en.
set ::clock_tree_built 1
set ::port_edges {clk_core {-clock clk_core} clk_fabric {-clock clk_fabric}}
read_sdc constraints/lfnst_top.sdc
set_propagated_clock [all_clocks]

proc top_reference {clock} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    if {[string first / [get_full_name $inst]] >= 0} continue
    if {[string match fakeram* [get_property $inst ref_name]]} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set at [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $at $clock]} continue
    set corners [dict get $at $clock]
    if {[dict size $corners] != 1} {
      error "top_reference: $clock has [dict size $corners] corners at [get_full_name $pin]"
    }
    lappend arrivals [list $pin [lindex [dict values $corners] 0]]
  }
  if {![llength $arrivals]} {
    error "top_reference: no top register on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set ranked {}
  foreach entry $arrivals {
    set pin [lindex $entry 0]
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} continue
    set time [lindex [dict values [dict get $rising $clock]] 0]
    lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin]]
  }
  if {![llength $ranked]} {
    error "top_reference: $clock reaches every top register inverted"
  }
  set name [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  puts "flat: $clock reference $name, mean [format %.1f [sta::time_sta_ui $mean]] ps\
    over [llength $arrivals] top registers"
  return $name
}

set edges [dict create]
foreach clock {clk_core clk_fabric} {
  dict set edges $clock [list -clock $clock -reference_pin [get_pins [top_reference $clock]]]
}
set ::port_edges $edges
read_sdc constraints/lfnst_top.sdc
set_propagated_clock [all_clocks]

# SUMMARY
proc ps {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}

proc path_line {label path_end} {
  puts "flat: $label [format %.1f [get_property $path_end slack]]\
    [get_full_name [get_property $path_end startpoint]]\
    [get_full_name [get_property $path_end endpoint]]"
}

set sides {min}
if {$lib_corner ne "FF"} {
  set sides {max min}
}
foreach side $sides {
  puts "flat: $side wns [ps [sta::worst_slack_cmd $side]]\
    tns [ps [sta::total_negative_slack_cmd $side]]\
    failing [sta::endpoint_violation_count $side]"
}

# BOUNDARY PATHS
# Every path that crosses a slice boundary passes one of its data pins.
set boundary {}
foreach pin [get_pins -of_objects $slices -filter "direction != internal"] {
  if {![string match */clk_core [get_full_name $pin]]} {
    lappend boundary $pin
  }
}
puts "flat: [llength $boundary] boundary pins"
sta::redirect_file_begin $out/$name.rpt
foreach side $sides {
  puts "SECTION worst $side"
  report_checks -path_delay $side -sort_by_slack -fields {slew cap fanout} -digits 1
  puts "SECTION boundary $side"
  report_checks -path_delay $side -through $boundary -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
}
sta::redirect_file_end
foreach side $sides {
  path_line "worst $side" [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  set paths [find_timing_paths -path_delay $side -through $boundary \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $paths 0 9] {
    path_line "boundary $side" $path_end
  }
}
puts "flat: done $lib_corner $sdc_mode"

source flow/top/settings.tcl

# TIMING LIBRARIES
# One corner a session (LIB_CORNER SS, TT or FF), with each slice at its view
# of that corner. An ECO build (KIT_UPDATE set) reads the kit update's cells.
if {[info exists ::env(KIT_UPDATE)]} {
  source flow/eco/eco.tcl
  source $platform/liberty_suppressions.tcl
  set lib_corner SS
  if {[info exists ::env(LIB_CORNER)]} {
    set lib_corner $::env(LIB_CORNER)
  }
  read_updated_cells $lib_corner
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
} else {
  source flow/common/load.tcl
}
set view [dict get {SS slow TT typ FF fast} $lib_corner]
read_liberty $slice_views/lfnst_slice_$view.lib
read_db $build/final.odb

# CONSTRAINTS
# The SPEF goes ahead of the SDC, whose port budgets count from the
# registers' mean clock arrival. The top's SDC sets a driving cell on every
# input in every case, and write_timing_model would count it into every arc,
# so the views read a copy without that line.
read_spef $build/final.spef
set source [open constraints/$design.sdc]
set text [read $source]
close $source
if {![regsub -all -line {^set_driving_cell .*$} $text "" text]} {
  error "constraints/$design.sdc has no set_driving_cell line to leave out"
}
set sdc $build/${design}_views.sdc
set copy [open $sdc w]
puts -nonewline $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# VIEWS
file mkdir $build/views
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
write_timing_model -library_name ${design}_$view -cell_name $design $build/views/${design}_$view.lib

# CLOCK-TREE ARCS
# write_timing_model picks each clock's earliest and latest sink by the top's
# latency plus the slice view's own clock-tree arcs, but writes the top's part
# alone. On the top's ECO that put u_slice2/clk_core (441.4 ps at SS) in place
# of the latest sink, a slice register at 913.3 ps. The arcs are therefore set
# to the whole insertion delay from the same search, without derates as the
# model is written.
proc group_end {text open} {
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        if {[incr depth -1] == 0} {
          return $index
        }
      }
    }
  }
  error "unbalanced group at $open"
}

proc set_clock_tree_arc {text pin type table value} {
  set start [string first "pin(\"$pin\") \{" $text]
  if {$start < 0} {
    error "no pin $pin"
  }
  set end [group_end $text [string first "\{" $text $start]]
  set found [string first "timing_type : $type;" $text $start]
  if {$found < 0 || $found > $end} {
    error "no $type on $pin"
  }
  set timing [string last "timing() \{" $text $found]
  set timing_end [group_end $text [string first "\{" $text $timing]]
  set arc [string first "${table}(scalar) \{" $text $timing]
  if {$arc < 0 || $arc > $timing_end} {
    error "no $table in the $type of $pin"
  }
  set first [expr {[string first "values(\"" $text $arc] + 8}]
  set last [expr {[string first "\"" $text $first] - 1}]
  return [string replace $text $first $last $value]
}

proc clock_latency {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 5
  set report [sta::redirect_string_end]
  set latency [dict create]
  foreach edge {rise fall} {
    if {![regexp "$edge -> $edge\n(?:\[^\n\]*\n)*?\\s*(\\S+)\\s+(\\S+) latency\n" $report -> min max]} {
      error "report_clock_latency gave no $edge latency for $clock"
    }
    dict set latency $edge [list $min $max]
  }
  return $latency
}

unset_timing_derate
set model $build/views/${design}_$view.lib
set source [open $model]
set text [read $source]
close $source
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set latency [clock_latency $name]
  foreach {type index} {min_clock_tree_path 0 max_clock_tree_path 1} {
    foreach {table edge} {cell_rise rise cell_fall fall} {
      set text [set_clock_tree_arc $text $name $type $table [lindex [dict get $latency $edge] $index]]
    }
  }
  puts "views: $name clock-tree path [dict get $latency rise] ps rise, [dict get $latency fall] ps fall"
}
set copy [open $model w]
puts -nonewline $copy $text
close $copy

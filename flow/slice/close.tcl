source flow/slice/settings.tcl
source flow/common/corners.tcl
read_db $build/6_1_fill.odb

# CLOSING SWAPS
# The last setup misses of the routed slice are closed by threshold swaps
# alone, up to a small margin. A cell's LVT and SLVT twins have the same size and pin shapes as its
# RVT cell, so a swap leaves every wire as routed and needs no new route.
# Flops and clock cells stay RVT. A swap is kept only while hold stays met at
# both corners.

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_2_close.spef
file delete $design.totCap

# TIMING
read_spef -corner ss $build/6_2_close.spef
read_spef -corner ff $build/6_2_close.spef
set ::clock_tree_built 1
source flow/common/timing.tcl
set_propagated_clock [all_clocks]
report_corners 6_2_close_start

proc setup_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
}

proc hold_slack {} {
  set worst ""
  foreach corner {ss ff} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Faster twin of a logic cell, or nothing
proc faster_twin {inst} {
  set cell [get_name [get_lib_cells -of_objects $inst]]
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|TAP|FILLER|DECAP)} $cell]} {
    return ""
  }
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $cell -> stem flavour]} {
    return ""
  }
  set twin [expr {$flavour eq "R" ? "${stem}_ASAP7_75t_L" : "${stem}_ASAP7_75t_SL"}]
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

# Cells of the worst setup path, launch flop excluded
proc worst_path_cells {} {
  set path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

proc hold_slack_both_modes {} {
  unset_case_analysis [get_ports scan_en]
  set slack [hold_slack]
  set_case_analysis 0 [get_ports scan_en]
  return $slack
}

set hold_floor [expr {min([hold_slack], 0.0)}]
set hold_floor_both [expr {min([hold_slack_both_modes], 0.0)}]
set setup_target 2.0  ;# ps, for the sign-off's own extraction
set swaps {}
for {set round 0} {$round < 200} {incr round} {
  set before [setup_slack]
  if {$before >= $setup_target} {
    break
  }

  # Try each cell of the worst path and keep the best swap
  set best_gain 0.0
  set best ""
  foreach inst [worst_path_cells] {
    set twin [faster_twin $inst]
    if {$twin eq ""} {
      continue
    }
    set cell [get_name [get_lib_cells -of_objects $inst]]
    replace_cell $inst $twin
    set gain [expr {[setup_slack] - $before}]
    if {$gain > $best_gain && [hold_slack] >= $hold_floor} {
      set best_gain $gain
      set best [list $inst $cell $twin]
    }
    replace_cell $inst $cell
  }
  if {$best eq ""} {
    break
  }
  lassign $best inst cell twin
  replace_cell $inst $twin
  lappend swaps [list [get_full_name $inst] $cell $twin]
  puts [format "close: %s %s -> %s, wns %.1f ps" [get_full_name $inst] $cell $twin [setup_slack]]
}

set out [open $build/reports/6_2_close_changes.csv w]
puts $out "instance,old_cell,new_cell"
foreach swap $swaps {
  puts $out [join $swap ,]
}
close $out

# Hold with scan_en free, so that the shift paths are held too
set hold_both [hold_slack_both_modes]
puts [format "close: %d cells swapped, hold %.1f ps in both modes" [llength $swaps] $hold_both]
if {$hold_both < $hold_floor_both} {
  error "the swaps broke hold with scan_en free"
}
report_corners 6_2_close

# DATABASE
# Extraction drops the router's patches, so the swaps are made again on a
# copy of the filled database read apart from the timer, and that is written.
set spare [odb::dbDatabase_create]
odb::read_db $spare $build/6_1_fill.odb
set spare_block [[$spare getChip] getBlock]
foreach swap $swaps {
  lassign $swap name cell twin
  set inst [$spare_block findInst $name]
  set master [$spare findMaster $twin]
  if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $cell} {
    error "cannot repeat the swap of $name to $twin"
  }
  if {![$inst swapMaster $master]} {
    error "swapMaster failed on $name"
  }
}
odb::write_db $spare $build/6_2_close.odb

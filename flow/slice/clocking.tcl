set clock_buffer BUFx12_ASAP7_75t_R
set hold_margin 12  ;# ps, for extraction and flat timing at the top

# MEMORY CLOCKS
proc detach_memory_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm clk]
    lappend detached $pin
    $pin disconnect
  }
  return $detached
}

# True when the net is reached from the clock port through buffers and
# inverters alone, so that no clock gate lies between.
proc ungated_clock {net} {
  while {[$net getBTerms] eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      return 0
    }
    set input ""
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal]} {
        set input [$term getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return 0
    }
    set net $input
  }
  return 1
}

# Each memory takes the leaf net of the nearest register on an ungated branch
# with an upright clock.
proc attach_memory_clocks {pins} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && $clock ne "" && [$clock getNet] ne "NULL"} {
        lassign [$clock getAvgXY] found x y
        lappend registers [list $x $y $clock]
      }
    }
  }
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set ranked {}
    foreach register $registers {
      lassign $register rx ry clock
      lappend ranked [list [expr {abs($rx - $x) + abs($ry - $y)}] $clock]
    }
    set leaf ""
    foreach candidate [lsort -integer -index 0 $ranked] {
      set net [[lindex $candidate 1] getNet]
      if {[ungated_clock $net]} {
        set leaf $net
        break
      }
    }
    if {$leaf eq ""} {
      error "no ungated clock leaf for [[$pin getInst] getName]"
    }
    $pin connect $leaf
    puts [format "memory clock: %s on %s, %.1f um from its register" [[$pin getInst] getName] \
      [$leaf getName] [microns [lindex $candidate 0]]]
  }
}

# HOLD
# Hold is repaired with scan_en free, so that the shift paths are mended in
# the same pass as capture. Setup misses are already present, so hold
# buffers may not be held back by them.
proc repair_hold_both_modes {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin -allow_setup_violations
  set_case_analysis 0 [get_ports scan_en]
}

# PORT REGISTERS
# Registers on port paths must lie within 5% of the period of the mean clock
# arrival, and the builder does not balance them as a group. Each one outside
# the window moves to a nearby leaf of the same branch whose registers arrive
# nearest the mean.
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name ne "scan_en" && ![string match scan_in* $name]} {
      lappend inputs $port
    }
  }
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
  set pins {}
  foreach cell [lsort -unique $cells] {
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} {
      continue
    }
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin ne ""} {
      lappend pins [get_full_name $pin]
    }
  }
  return [lsort -unique $pins]
}

# The first driver above a net that is not a buffer or an inverter, or the
# port, names the branch.
proc clock_branch {net} {
  while {[$net getBTerms] eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set input [$term getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return port
}

proc balance_port_registers {corner window radius} {
  set block [ord::get_db_block]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set total 0.0
  set count 0
  set leaf_sum [dict create]
  set leaf_count [dict create]
  set register_latency [dict create]
  set register_term [dict create]
  dict for {pin corners} $latencies {
    set latency [dict get $corners $corner]
    set total [expr {$total + $latency}]
    incr count
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    dict set register_latency $name $latency
    dict set register_term $name $iterm
    set net [$iterm getNet]
    if {[string match clknet_leaf_* [$net getName]]} {
      dict incr leaf_count [$net getName]
      set sum [expr {[dict exists $leaf_sum [$net getName]] ? [dict get $leaf_sum [$net getName]] : 0.0}]
      dict set leaf_sum [$net getName] [expr {$sum + $latency}]
    }
  }
  set mean [expr {$total / $count}]

  # Leaves with their branch, driver location and mean register arrival
  set leaves {}
  dict for {name sum} $leaf_sum {
    set net [$block findNet $name]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    lappend leaves [list $net [clock_branch $net] $x $y [expr {$sum / [dict get $leaf_count $name]}]]
  }

  set limit [expr {$window * 1e-12}]
  set reach [ord::microns_to_dbu $radius]
  set outside 0
  set moved 0
  foreach name [port_register_pins] {
    if {![dict exists $register_latency $name]} {
      continue
    }
    set error [expr {[dict get $register_latency $name] - $mean}]
    if {abs($error) <= $limit} {
      continue
    }
    incr outside
    set iterm [dict get $register_term $name]
    set net [$iterm getNet]
    set branch [clock_branch $net]
    lassign [[$iterm getInst] getLocation] rx ry
    set best ""
    set best_error [expr {abs($error)}]
    foreach leaf $leaves {
      lassign $leaf candidate candidate_branch x y latency
      if {$candidate_branch ne $branch || abs($x - $rx) + abs($y - $ry) > $reach} {
        continue
      }
      if {abs($latency - $mean) < $best_error - 5e-12} {
        set best $candidate
        set best_error [expr {abs($latency - $mean)}]
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  puts [format "port registers: mean %.1f ps at %s, %d outside %.0f ps, %d moved" \
    [expr {$mean * 1e12}] $corner $outside $window $moved]
}

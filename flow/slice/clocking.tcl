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


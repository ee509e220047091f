proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return $found
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# CLOCK TREE CELLS
# The tree builder picks its dummy loads (clkload) from every threshold, so
# each tree cell is set to its RVT twin, which has the same footprint.
proc rvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem]} {
    return
  }
  set twin [[ord::get_db] findMaster ${stem}R]
  if {$twin eq "NULL" || $twin eq ""} {
    error "no RVT twin of $name for [$inst getName]"
  }
  $inst setDoNotTouch 0
  $inst swapMaster $twin
}

# Every buffer, inverter and dummy load reached from the named clock ports
# through buffers, inverters and clock gates alone is held from the resizer,
# so that no later repair changes its cell or its threshold. Registers,
# memories and blocks end the walk. The clock gates stay free, because a
# held gate's SE pin cannot take the scan enable tree's buffers (RSZ-3006).
# They are RVT at synthesis and no repair has swapped one.
proc hold_clock_tree_cells {ports} {
  # A held cell is skipped by global_connect, so the supplies are tied first.
  global_connect
  set block [ord::get_db_block]
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || $bterm eq ""} {
      error "hold_clock_tree_cells: no port $port"
    }
    lappend nets [$bterm getNet]
  }
  set seen [dict create]
  set held 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[dict exists $seen [$inst getName]] || [$master isBlock]} {
        continue
      }
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $name]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {![string match ICG* $name]} {
        rvt_master $inst
        $inst setDoNotTouch 1
        incr held
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ne ""} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  if {$held == 0} {
    error "hold_clock_tree_cells: no clock tree cell found from $ports"
  }
  puts "clock tree: $held cells held from repair"
}

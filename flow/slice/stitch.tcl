source flow/slice/settings.tcl
source flow/common/load.tcl
source flow/common/query.tcl
read_db $build/3_1_gplace.odb

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc new_buffer {name input output location} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [$box xMin] [expr {[$box yMax] + 600}]]
}

# UNITS
# A synchronizer's first stage travels with its second stage, so that its
# output feeds only that flop and no chain ends on it.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set follower {}
foreach inst $flops {
  if {![string match *meta* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  foreach other $flops {
    set data [[$other findITerm D] getNet]
    set driver [driver_of $data]
    if {$data eq $output || ($driver ne "NULL" && [[[$driver getInst] findITerm A] getNet] eq $output)} {
      dict set follower $inst $other
    }
  }
}
set units {}
foreach inst $flops {
  if {[dict exists $follower $inst]} {
    lappend units [list {*}[centre $inst] [list $inst [dict get $follower $inst]]]
  } elseif {$inst ni [dict values $follower]} {
    lappend units [list {*}[centre $inst] [list $inst]]
  }
}

# ORDER
# There is one chain for each scan_in port of the RTL. The core is cut into
# vertical strips of equal flop count, one a chain.
# Each chain climbs the west half of its strip and comes back down the
# east half, so both of its ends lie near the pins on the south edge.
set scan_chains 0
while {[$block findBTerm "scan_in\[$scan_chains\]"] ne "NULL"} {
  incr scan_chains
}
set units [lsort -integer -index 0 $units]
set count [llength $units]
set per_chain [expr {($count + $scan_chains - 1) / $scan_chains}]
set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set strip [lrange $units [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set chain {}
  foreach unit [concat $up $down] {
    lappend chain {*}[lindex $unit 2]
  }
  lappend chains $chain
}

# STITCH
set report [open $build/reports/scan_chains.txt w]
for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]
  # An over-long chain is stitched all the same and left to the floorplan check.
  if {[llength $chain] > $scan_chain_limit} {
    puts "scan: chain $k has [llength $chain] flops, over $scan_chain_limit"
  }

  set in_port [$block findBTerm "scan_in\[$k\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $in_port connect $in_net
  }
  set chain_net [odb::dbNet_create $block "scan_chain${k}_in"]
  new_buffer "scan_in_buffer$k" $in_net $chain_net [pin_location $in_port]

  foreach inst $chain {
    [$inst findITerm SI] connect $chain_net
    set chain_net [[$inst findITerm QN] getNet]
  }

  # The RTL ties the port low. Its tie and buffer give way to the last flop.
  set out_port [$block findBTerm "scan_out\[$k\]"]
  set out_net [$out_port getNet]
  set driver [driver_of $out_net]
  if {$driver ne "NULL"} {
    $driver disconnect
  }
  new_buffer "scan_out_buffer$k" $chain_net $out_net [pin_location $out_port]

  puts $report "chain $k: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
close $report

# DEAD DRIVERS
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName] -> kind]} {
      continue
    }
    set output [[$inst findITerm [dict get {TIELO L TIEHI H BUF Y} $kind]] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set changed 1
  }
}
puts "scan: $count units in $scan_chains chains of at most $per_chain, $removed dead drivers removed"

write_db $build/3_2_stitch.odb

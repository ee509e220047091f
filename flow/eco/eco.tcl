set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set kit_update $::env(KIT_UPDATE)
set_thread_count 4
source flow/common/query.tcl

# UPDATED KIT
# The kit update may ship its Liberty decompressed, so each file is looked up
# under the kit's own name with and without the .gz.
proc kit_liberty {name} {
  global kit_update
  foreach candidate [list $name [file rootname $name] $name.gz] {
    if {[file exists $kit_update/lib/$candidate]} {
      return $kit_update/lib/$candidate
    }
  }
  error "the kit update has no $name in $kit_update/lib"
}

# Extra arguments go to read_liberty, for a corner.
proc read_updated_cells {lib_corner args} {
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$args [kit_liberty asap7sc7p5t_AO_${vt}_${lib_corner}_nldm_211120.lib.gz]
    read_liberty {*}$args [kit_liberty asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz]
    read_liberty {*}$args [kit_liberty asap7sc7p5t_OA_${vt}_${lib_corner}_nldm_211120.lib.gz]
    read_liberty {*}$args [kit_liberty asap7sc7p5t_SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz]
    read_liberty {*}$args [kit_liberty asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib]
  }
}

# The cells at SS and FF from the kit update, and the memories' typical view
# at both corners. The fast corner reads a renamed copy of each memory view,
# because a library read twice under one name is skipped (STA-1140).
proc read_updated_corners {slow fast} {
  global platform build macros
  source $platform/liberty_suppressions.tcl
  define_corners $slow $fast
  foreach {corner lib_corner} [list $slow SS $fast FF] {
    read_updated_cells $lib_corner -corner $corner
    foreach macro $macros {
      set view $platform/lib/NLDM/$macro.lib
      if {$corner eq $fast} {
        file mkdir $build/libs
        set source [open $view]
        regsub {library\s*\(\s*\w+\s*\)} [read $source] "library (${macro}_$fast)" text
        close $source
        set view $build/libs/${macro}_$fast.lib
        set copy [open $view w]
        puts -nonewline $copy $text
        close $copy
      }
      read_liberty -corner $corner $view
    }
  }
}

proc banned_cells {} {
  global kit_update
  set file [open $kit_update/banned_cells.txt]
  set names {}
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne ""} {
      dict set names $line 1
    }
  }
  close $file
  if {![dict size $names]} {
    error "$kit_update/banned_cells.txt names no cell"
  }
  return $names
}

# INSTANCE RECORDS
# One entry an instance: master, x, y, orientation and pin=net pairs. Fill
# and taps are left out: fill is removed and placed again, and taps stay.
proc instance_record {{block ""}} {
  if {$block eq ""} {
    set block [ord::get_db_block]
  }
  set record [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne ""} {
        lappend pins [[$iterm getMTerm] getName]=[$net getName]
      }
    }
    lassign [$inst getLocation] x y
    dict set record [$inst getName] [list [$master getName] $x $y [$inst getOrient] [lsort $pins]]
  }
  return $record
}

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Masters of one footprint: the same size and the same pin shapes, so that a
# swap between them leaves every wire connected.
proc same_footprint {first second} {
  return [expr {[$first getWidth] == [$second getWidth] && [$first getHeight] == [$second getHeight]
    && [pin_shapes $first] eq [pin_shapes $second]}]
}

# BANNED CELLS
# The swap runs on a database of its own, which the timer does not watch: the
# timer's swap callback reads the Liberty of both cells and crashes on a
# banned cell, which the updated kit no longer has.
# Flops take their RVT twin, as every flop of the design is RVT. Logic takes
# its LVT twin, else its RVT twin, else the next SLVT drive of the same
# footprint.
proc allowed_twin {db master banned} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_SL$} $name -> stem]} {
    error "$name is banned but is no SLVT cell"
  }
  set flavours {L R}
  if {[$master isSequential]} {
    set flavours {R L}
  }
  foreach flavour $flavours {
    set twin [$db findMaster ${stem}_ASAP7_75t_$flavour]
    if {$twin ne "NULL" && $twin ne "" && ![dict exists $banned [$twin getName]]
        && [same_footprint $master $twin]} {
      return $twin
    }
  }
  regexp {^(.*?)x[p0-9]} $stem -> family
  set drives {}
  foreach lib [$db getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {[string match ${family}x*_ASAP7_75t_SL $other_name] && ![dict exists $banned $other_name]
          && [same_footprint $master $other]} {
        lappend drives $other_name
      }
    }
  }
  if {![llength $drives]} {
    error "no allowed cell of the footprint of $name"
  }
  return [$db findMaster [lindex [lsort -dictionary $drives] 0]]
}

proc swap_banned_cells {db banned} {
  set block [[$db getChip] getBlock]
  set swapped 0
  set twins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $banned [$master getName]]} {
      continue
    }
    if {![dict exists $twins [$master getName]]} {
      dict set twins [$master getName] [allowed_twin $db $master $banned]
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster [dict get $twins [$master getName]]]} {
      error "swapMaster failed on [$inst getName]"
    }
    $inst setDoNotTouch $held
    incr swapped
  }
  set left [banned_instances $block $banned]
  if {[llength $left]} {
    error "[llength $left] instances still banned, first [lindex $left 0]"
  }
  puts "banned cells: $swapped instances swapped, none left"
  return $swapped
}

proc banned_instances {block banned} {
  set found {}
  foreach inst [$block getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# NEXT SLVT DRIVE
# A swapped cell on a failing path takes the next SLVT drive of its family in
# place of its twin (MAJx2 to MAJx3, AO21x1 to AO21x2), where that cell loads
# no input more than 10% over the twin. The repairs' sizing does not find
# these, because it changes drive and threshold in separate moves. The
# larger cells overlap their neighbours until legalization.
proc next_slvt_drive {twin} {
  if {![regexp {^(.*?)x[p0-9].*_ASAP7_75t_[A-Z]+$} [get_name $twin] -> family]} {
    return ""
  }
  set loads [dict create]
  foreach pin [get_lib_pins -of_objects $twin] {
    dict set loads [get_name $pin] [get_property $pin capacitance]
  }
  set best ""
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_SL] {
    if {[get_property $cell dont_use] || ($best ne "" && [get_property $cell area] >= [get_property $best area])} {
      continue
    }
    set fits 1
    set pins [get_lib_pins -of_objects $cell]
    if {[llength $pins] != [dict size $loads]} {
      continue
    }
    foreach pin $pins {
      set name [get_name $pin]
      if {![dict exists $loads $name] || [get_property $pin capacitance] > 1.1 * [dict get $loads $name]} {
        set fits 0
        break
      }
    }
    if {$fits} {
      set best $cell
    }
  }
  return $best
}

proc size_swapped_up {base banned} {
  set faster [dict create]
  set chosen {}
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {![dict exists $base $name] || ![dict exists $banned [lindex [dict get $base $name] 0]]} {
      continue
    }
    set twin [get_lib_cells -of_objects $inst]
    set twin_name [get_name $twin]
    if {![dict exists $faster $twin_name]} {
      dict set faster $twin_name [next_slvt_drive $twin]
    }
    set cell [dict get $faster $twin_name]
    if {$cell eq ""} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < 0} {
        lappend chosen $inst $cell
        break
      }
    }
  }
  foreach {inst cell} $chosen {
    replace_cell $inst $cell
  }
  puts "next SLVT drive: [expr {[llength $chosen] / 2}] swapped cells resized"
}

# SWAPPED CELLS FIRST
# A banned instance may take any allowed cell in its own place and still
# counts as its swap, so the first setup repair resizes only those, with every
# other instance held. Returns the instances held here, for release_held.
proc hold_unswapped {base banned} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $base $name] && [dict exists $banned [lindex [dict get $base $name] 0]]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}

proc release_held {held} {
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# USEFUL SKEW
# On slice run 12 the endpoints that the repairs left failing were clocked
# about 50 ps before their launching registers (eco_repaired at SS:
# u_columns.product_route[33] at 455.1 ps, u_inverse.accumulator[1106] at
# 403.1 ps, -76.9 ps), and no sizing recovers a chain of LVT twins. So a leaf
# buffer of the tree with failing registers on it gets a BUFx4 stage ahead of
# its input, which delays every sink of the leaf alike, as long as the paths
# that those sinks launch keep margin ps beyond the stage's estimated delay.
# One stage a leaf a round, the timing built again after each round, until
# no failing leaf can take one more or the rounds run out. Hold at the
# delayed registers is left to the hold repair that follows.
set skew_stage_estimate 15.0 ;# ps, a BUFx4 driving one leaf buffer at SS

# The worst setup slack (ps) of the paths that the sinks of leaf's output net
# launch, or "" when none of them starts a timed path.
proc leaf_launch_slack {leaf} {
  set worst ""
  set net [get_nets -of_objects [get_pins $leaf/Y]]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set sink [get_cells -of_objects $load]
    foreach pin [get_pins -of_objects $sink -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || $slack > 1e6} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# {leaf buffer {worst failing endpoint slack}} for the failing endpoints whose
# register is clocked straight from a buffer.
proc failing_leaves {} {
  set leaves [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set inst [get_cells -of_objects [get_property $path endpoint]]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {![llength $clock_pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $clock_pin]
    if {![llength $net]} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      continue
    }
    set leaf [get_full_name $cell]
    set slack [get_property $path slack]
    if {![dict exists $leaves $leaf] || $slack < [dict get $leaves $leaf]} {
      dict set leaves $leaf $slack
    }
  }
  return $leaves
}

# Registers on a timed path from an input port or to an output port. Their
# clocks stay as built: the port budgets count from their mean clock arrival,
# and sign-off bounds their skew. In the routed slice ECO on run 12, stages on
# their leaves took pick_valid 88.4 ps past the mean at SS (limit 56.1 ps).
proc port_registers {} {
  set registers [dict create]
  foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 1000000 \
      -endpoint_path_count 1] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000000 \
      -endpoint_path_count 1000000] {
    set cells [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {[llength $cells]} {
      dict set registers [get_full_name $cells] 1
    }
  }
  return $registers
}

proc leaf_clocks_any {leaf registers} {
  set net [get_nets -of_objects [get_pins $leaf/Y]]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[dict exists $registers [get_full_name [get_cells -of_objects $load]]]} {
      return 1
    }
  }
  return 0
}

# Returns the number of stages added; reparse is run after each round to
# rebuild the parasitics and the constraints.
proc skew_failing_leaves {rounds margin reparse} {
  set added 0
  set ports [port_registers]
  puts "skew: [dict size $ports] port registers keep their clocks"
  for {set round 0} {$round < $rounds} {incr round} {
    set leaves [failing_leaves]
    set chosen {}
    dict for {leaf slack} $leaves {
      if {[leaf_clocks_any $leaf $ports]} {
        continue
      }
      set launch [leaf_launch_slack $leaf]
      if {$launch ne "" && $launch - $::skew_stage_estimate >= $margin} {
        lappend chosen $leaf
      }
    }
    puts [format "skew round %d: %d failing leaves, %d take a stage" $round [dict size $leaves] [llength $chosen]]
    if {![llength $chosen]} {
      break
    }
    # Written in odb: insert_buffer refuses the tree's leaf buffers
    # (RSZ-3017 on clkbuf_leaf_30_u_inverse.g_group[2].group_clk).
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    foreach leaf $chosen {
      set inst [sta::sta_to_db_inst [get_cells $leaf]]
      set input [$inst findITerm A]
      set old_net [$input getNet]
      # The net takes a name of its own: a net named as its driver made the
      # SPEF's node names (skew_1:10) read as pins of the stage, and the timer
      # dropped their parasitics (STA-1652 on 153 stage nets in sign-off).
      set name skew_[incr added]
      set stage [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      # The tree's cells and nets are held from repair (dont_touch), which
      # odb also enforces on connections: released for the edit only.
      set held_inst [$inst isDoNotTouch]
      set held_net [$old_net isDoNotTouch]
      $inst setDoNotTouch 0
      $old_net setDoNotTouch 0
      $input disconnect
      $input connect $net
      [$stage findITerm A] connect $old_net
      [$stage findITerm Y] connect $net
      $inst setDoNotTouch $held_inst
      $old_net setDoNotTouch $held_net
      # global_connect passes over dont_touch cells, so the stage takes its
      # supplies here (the first slice ECO on run 12 left 173 stages' VDD and
      # VSS on no net, which sign-off's grid check caught).
      foreach supply {VDD VSS} {
        [$stage findITerm $supply] connect [$block findNet $supply]
      }
      $stage setLocation {*}[$inst getLocation]
      $stage setPlacementStatus PLACED
      $stage setDoNotTouch $held_inst
      $net setDoNotTouch $held_net
    }
    uplevel #0 $reparse
  }
  return $added
}

# LEGALIZATION OF THE CHANGES
# Unchanged cells are locked, so that the detailed placer moves only new and
# resized cells. Their own status is put back afterwards.
proc lock_unchanged {reference} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $reference $name]} {
      continue
    }
    lassign [dict get $reference $name] master x y
    lassign [$inst getLocation] now_x now_y
    if {$master eq [[$inst getMaster] getName] && $x == $now_x && $y == $now_y} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc release {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# CHANGED NETS
# Every net on an instance that is new, removed, moved or rewired, or whose
# cell has other pin shapes. A swap within one footprint changes no wire.
proc changed_nets {before after} {
  set db [ord::get_db]
  set nets [dict create]
  foreach name [dict keys [dict merge $before $after]] {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
    if {$old eq $new} {
      continue
    }
    if {[llength $old] && [llength $new] && [lrange $old 1 end] eq [lrange $new 1 end]
        && [same_footprint [$db findMaster [lindex $old 0]] [$db findMaster [lindex $new 0]]]} {
      continue
    }
    foreach pin [concat [lindex $old 4] [lindex $new 4]] {
      dict set nets [lindex [split $pin =] 1] 1
    }
  }
  set block [ord::get_db_block]
  set found {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne "" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend found $net
    }
  }
  return $found
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# DETAILED ROUTE
# An ECO's route on a routed block can stop with DRT-1231 (a pin without an
# access point) on a net that was not touched. The wires of each net named
# are destroyed and the route runs again, at most three times.
proc route_changes {report} {
  global build
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set log $build/logs/eco_route_$attempt.log
    utl::teeFileBegin $log
    set failed [catch {
      detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1
    } message]
    utl::teeFileEnd
    if {!$failed} {
      return
    }
    set file [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![llength $pins] || $attempt == 4} {
      error "detailed route failed: $message"
    }
    set nets {}
    foreach {match pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set term NULL
      if {$split > 0 && $inst ne "NULL" && $inst ne ""} {
        set term [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      } elseif {$split < 0} {
        set term [$block findBTerm $pin]
      }
      if {$term ne "NULL" && $term ne "" && [$term getNet] ne "NULL"} {
        lappend nets [$term getNet]
      }
    }
    if {![llength $nets]} {
      error "DRT-1231 on pins that name no net: [lindex $pins 1]"
    }
    puts "eco route: DRT-1231 on [expr {[llength $pins] / 2}] pins, wires of [destroy_wires $nets] nets destroyed"
  }
}

# REROUTE
# The changed nets lose their wires, global route takes them up again, and
# the detailed router runs at the pinned thread count of ROUTE_THREADS.
# Global route may end with overflow and leave it to the detailed router: the
# slice's resized cells change the pins of some 15,000 nets, and the
# incremental route stopped on them with GRT-0116.
proc reroute_changes {reference} {
  global build
  set nets [changed_nets $reference [instance_record]]
  puts "eco: wires of [destroy_wires $nets] of [llength $nets] changed nets destroyed"
  # Pin access again for the cells as they now stand, as the base flows run
  # it ahead of their global route. The routes of both levels' ECOs on run 12,
  # which ran without it, stopped with DRT-1231 on pins of flops that the ECO
  # had not changed (accumulator[1104]/D, entry_operand[17]/SI in the slice,
  # out_data[132]/SE, second_data[46]/D in the top), each costing a route
  # from its first pass. Whether this step prevents that is not yet known.
  pin_access
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_congestion.rpt

  set_thread_count $::env(ROUTE_THREADS)
  route_changes $build/reports/eco_route_drc.rpt
  set_thread_count 4
  set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]
  puts "eco: $antennas antenna violations"
  if {![design_is_routed]} {
    error "unrouted nets remain"
  }
}

# Plain fillers in each threshold flavour, as the base flows fill, less any
# that the kit update bans. Returns the filler cells.
proc fill_changes {banned} {
  set fillers {}
  foreach flavour {R L SL} {
    foreach filler [list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour] {
      if {![dict exists $banned $filler]} {
        lappend fillers $filler
      }
    }
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
  return $fillers
}

proc summary {level figures counts total} {
  set changed [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "eco_%s: %s; %d of %d instances changed (%.1f%%): %s" $level $figures $changed $total \
    [expr {100.0 * $changed / $total}] [join [lmap {reason count} $counts {list $reason $count}] ", "]]
}

# CHANGE LIST
# One row an instance that is new, removed, resized or moved, with the cells
# and places (um) of the base and of the ECO; a new instance leaves the base's
# fields empty, a removed one the ECO's. The reason is the first step whose
# record differs from the base for that instance: banned for the swaps, then
# the repairs (slew, setup, hold) in the order that they ran. steps is a list
# of step and record, and a step may stand more than once.
proc change_reasons {base steps final} {
  set reasons [dict create]
  foreach name [dict keys [dict merge $base $final]] {
    set was [expr {[dict exists $base $name] ? [lrange [dict get $base $name] 0 2] : {}}]
    set now [expr {[dict exists $final $name] ? [lrange [dict get $final $name] 0 2] : {}}]
    if {$was eq $now} {
      continue
    }
    set reason ""
    foreach {step record} $steps {
      set then [expr {[dict exists $record $name] ? [lrange [dict get $record $name] 0 2] : {}}]
      if {$then ne $was} {
        set reason $step
        break
      }
    }
    if {$reason eq ""} {
      error "$name changed after the last repair"
    }
    dict set reasons $name $reason
  }
  return $reasons
}

proc write_changes {file base steps final} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set reasons [change_reasons $base $steps $final]
  set counts [dict create banned 0 slew 0 setup 0 hold 0]
  set out [open $file w]
  puts $out instance,old_cell,new_cell,old_x,old_y,new_x,new_y,reason
  foreach name [lsort [dict keys $reasons]] {
    set cells {}
    set places {}
    foreach record [list $base $final] {
      if {[dict exists $record $name]} {
        lassign [dict get $record $name] cell x y
        lappend cells $cell
        lappend places [format %.3f [expr {double($x) / $units}]] [format %.3f [expr {double($y) / $units}]]
      } else {
        lappend cells {}
        lappend places {} {}
      }
    }
    set reason [dict get $reasons $name]
    puts $out [join [list $name {*}$cells {*}$places $reason] ,]
    dict incr counts $reason
  }
  close $out
  return $counts
}

# TIMING REPORT
proc report_eco {stage slow fast} {
  global build
  file mkdir $build/reports
  sta::redirect_file_begin $build/reports/$stage.timing.rpt
  report_checks -path_delay max -scenes $slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
  foreach corner [list $slow $fast] {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1
  }
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set setup [sta::worst_slack_scene [sta::find_scene $slow] max]
  set hold_slow [sta::worst_slack_scene [sta::find_scene $slow] min]
  set hold_fast [sta::worst_slack_scene [sta::find_scene $fast] min]
  set figures [format "wns %.1f ps, tns %.1f ps, hold %.1f ps at SS and %.1f ps at FF" \
    [sta::time_sta_ui $setup] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui $hold_slow] [sta::time_sta_ui $hold_fast]]
  puts "$stage: $figures"
  report_design_area
  return $figures
}

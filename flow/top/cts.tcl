source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/common/query.tcl
source flow/top/stage.tcl
read_db $build/3_1_place.odb
source flow/common/timing.tcl
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5 and
# above, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# OUTPUT PORT BUFFERS
# Global placement pulls a port buffer toward the logic that drives it. On
# the sixth run the coef_ready buffer (BUFx2, output468) sat at x 132.4 um,
# beside its driver, and drove the 132 um wire to its pin on the west edge:
# sign-off read 323.6 ps of slew against 320 ps at SS, and the post-route
# rounds left it. A buffer of buffer_ports that lies more than
# port_buffer_reach um from its pin is moved to the nearest point of the
# core; the repairs below then buffer its input net, which the placement's
# repair_design handled for the other long port nets (BUFx16f wire buffers).
set port_buffer_reach 40.0
proc port_buffers_to_pins {reach} {
  set block [ord::get_db_block]
  set u [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved {}
  foreach bt [$block getBTerms] {
    if {[$bt getIoType] ne "OUTPUT" || [$bt getNet] eq "NULL"} continue
    set bpins [$bt getBPins]
    if {[llength $bpins] == 0} continue
    set box [[lindex $bpins 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [[$bt getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match output* [$inst getName]] || [$inst isFixed]} continue
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      set cx [expr {$x + [$master getWidth] / 2}]
      set cy [expr {$y + [$master getHeight] / 2}]
      set distance [expr {(abs($cx - $px) + abs($cy - $py)) / double($u)}]
      if {$distance <= $reach} continue
      set nx [expr {min(max($px, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set ny [expr {min(max($py - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $nx $ny
      lappend moved [format "%s (%s, %.1f um)" [$inst getName] [$bt getName] $distance]
    }
  }
  puts "output port buffers moved to their pins: [llength $moved] [join $moved {, }]"
}
port_buffers_to_pins $port_buffer_reach

# MACRO CLOCKS
# The tree builder puts every sink that is not a register (the memories, the
# slices and the clock gates) on one macro tree and delays the register tree
# to meet the slices' insertion delay. The gated registers then run a full
# slice latency ahead of the others. So the memories and slices come off the
# clock here: the memories go onto the register tree (see MEMORY CLOCKS), and the
# slices get a branch of their own, balanced below.
set memory_clocks {}
set slice_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $macros} {
    set iterm [$inst findITerm clk]
    lappend memory_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
  } elseif {$master eq "lfnst_slice"} {
    set iterm [$inst findITerm clk_core]
    lappend slice_clocks $iterm
    $iterm disconnect
  }
}

# TREE
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_R \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# The builder splits each clock into a tree for the clock gates and one for
# the registers (named _regs). The memories are hung on the register tree
# once it is balanced, below.

# INGRESS BRANCH
# The ingress strip's port registers (u_ingress.load_data, 256 of them) line
# the west edge, far from the rest of the register tree. In one tree with
# the others, the builder reached them through leaf-level wires of about
# 100 um from buffers in the band, and on slice run 12's views sign-off read
# them at up to 873.5 ps against a mean of 755.0 ps, beyond the port
# registers' window of 56.1 ps (the estimate had them 29 to 134 ps after the
# others, leaf by leaf). A buffer placed on the clock net ahead of the tree
# stops the builder (CTS-0105: the net already has a clock buffer, and no
# tree is built), so the strip is given a tree of its own once the builder
# is done: a root buffer at the strip's centroid and one leaf buffer for
# each cluster of at most ingress_leaf_size registers. The clusters come
# from halving the strip across its longer side until each is small enough.
# The second run took runs of 24 registers in x order instead: the strip is
# 30 um wide and 45 um high, so each leaf spanned up to 46 um in y (one
# 50 um in x as well), its routed wire on M2 and M3 was far slower than the
# tree stage's M5 estimate, and sign-off read the strip up to 90.6 ps after
# the registers' mean with 82.2 ps of clock slew at TT.
# The unit's other registers sit in the band with the rest of the tree and
# stay on it (taken into the strip's tree, they came out up to 82 ps after
# the mean on their 114 um leaf net). Leaf buffers of the builder's tree
# that are left without a register go, with their dummy loads. The balance
# below treats the strip as a group, delayed at its root buffer like a
# clock gate.
set ingress_leaf_size 16
set ingress_leaf_span 40.0
set ingress_outlier_limit 40.0
set ingress_root_clearance 10.0
set ingress_leaf_clearance 5.0

# Moves a placed instance along its row to at least clearance um from either
# end of the row segment under it (the rows stop at the macros' halos). The
# supply rails reach a segment's end from one strap only: on the fourth run
# the strip's root, at the strip's centroid 0.2 um from the end of a row
# against u_cubuf_h, drew 33.0 uW of the 91.2 uW within 10 um of the worst
# VDD node (1.64%), and two leaves beside it 16.3 uW more.
proc clear_of_row_ends {inst clearance} {
  set block [ord::get_db_block]
  set clear [expr {round($clearance * [$block getDbUnitsPerMicron])}]
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set low [$box xMin]
    set high [expr {[$box xMax] - $width}]
    set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $low $high]
    }
  }
  if {$best eq ""} {
    error "[$inst getName]: no row at y [microns $y] um"
  }
  lassign $best distance low high
  if {$high - $low < 2 * $clear} {
    set new_x [expr {($low + $high) / 2}]
  } else {
    set new_x [expr {max($low + $clear, min($high - $clear, $x))}]
  }
  $inst setLocation $new_x $y
  return [expr {abs($new_x - $x)}]
}

# Splits a list of {x y ...} entries in two across its longer side, again and
# again, into clusters of at most size entries whose box has a half perimeter
# of at most span (in database units). Split by count alone, the third run's
# leaf 15 took strip registers together with u_ingress registers placed
# 30 to 60 um east of the strip (a box of 60 x 47 um), and sign-off read up
# to 108.2 ps of clock slew at TT there.
proc bisect {pins size span} {
  set xs [lsort -integer [lmap pin $pins {lindex $pin 0}]]
  set ys [lsort -integer [lmap pin $pins {lindex $pin 1}]]
  set extent [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $pins] == 1 || ([llength $pins] <= $size && $extent <= $span)} {
    return [list $pins]
  }
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set pins [lsort -integer -index $index $pins]
  set half [expr {[llength $pins] / 2}]
  concat [bisect [lrange $pins 0 [expr {$half - 1}]] $size $span] [bisect [lrange $pins $half end] $size $span]
}

proc ingress_branch {leaf_size} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set pins {}
  foreach net [$block getNets] {
    if {![string match "clknet_*_clk_core_regs" [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match "u_ingress.load_data*" [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lassign [$inst getLocation] x y
        lappend pins [list $x $y $iterm $net]
      }
    }
  }
  if {![llength $pins]} {
    error "no ingress port register on the register tree"
  }
  set pins [lsort -integer -index 0 $pins]
  set old_nets [dict create]
  foreach pin $pins {
    lassign $pin x y iterm net
    dict set old_nets [$net getName] $net
  }
  # OUTLIERS
  # Clusters whose centroid lies farther than ingress_outlier_limit from the
  # strip's median stay on the builder's tree. On the fourth run, eight
  # u_ingress registers placed 30 to 60 um east of the strip got leaves of
  # their own under the strip's root, far from it, and sign-off read them up
  # to 65.3 ps after the registers' mean at SS (56.1 ps allowed); the root
  # then drove 24 leaves, beside the VDD drop's worst node (1.64%). Left on
  # the register tree in a trial on the same placement, no u_ingress
  # register was beyond the window at the tree stage (3 before).
  set span [expr {round($::ingress_leaf_span * [$block getDbUnitsPerMicron])}]
  set limit [expr {round($::ingress_outlier_limit * [$block getDbUnitsPerMicron])}]
  set median_x [lindex [lsort -integer [lmap pin $pins {lindex $pin 0}]] [expr {[llength $pins] / 2}]]
  set median_y [lindex [lsort -integer [lmap pin $pins {lindex $pin 1}]] [expr {[llength $pins] / 2}]]
  set runs {}
  set outliers 0
  set sum_x 0
  set sum_y 0
  set count 0
  foreach run [bisect $pins $leaf_size $span] {
    set run_x 0
    set run_y 0
    foreach pin $run {
      incr run_x [lindex $pin 0]
      incr run_y [lindex $pin 1]
    }
    set cx [expr {$run_x / [llength $run]}]
    set cy [expr {$run_y / [llength $run]}]
    if {abs($cx - $median_x) + abs($cy - $median_y) > $limit} {
      incr outliers [llength $run]
      continue
    }
    lappend runs $run
    incr sum_x $run_x
    incr sum_y $run_y
    incr count [llength $run]
  }
  puts [format "ingress outliers: %d registers in clusters beyond %.0f um of the strip's median stay on the register tree" \
    $outliers $::ingress_outlier_limit]
  set root_net [odb::dbNet_create $block ingress_clock]
  set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] ingress_clock_root]
  $root setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $root setPlacementStatus PLACED
  set moved [clear_of_row_ends $root $::ingress_root_clearance]
  puts [format "ingress root at (%.1f, %.1f) um, moved %.1f um clear of the row's ends" \
    {*}[lmap v [$root getLocation] {microns $v}] [microns $moved]]
  [$root findITerm Y] connect $root_net
  set leaves 0
  foreach run $runs {
    set leaf_net [odb::dbNet_create $block clknet_leaf_${leaves}_ingress_clock]
    set leaf [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_R] ingress_leaf_$leaves]
    set run_x 0
    set run_y 0
    foreach pin $run {
      lassign $pin x y iterm
      $iterm disconnect
      $iterm connect $leaf_net
      incr run_x $x
      incr run_y $y
    }
    $leaf setLocation [expr {$run_x / [llength $run]}] [expr {$run_y / [llength $run]}]
    $leaf setPlacementStatus PLACED
    set moved [clear_of_row_ends $leaf $::ingress_leaf_clearance]
    if {$moved > 0} {
      puts [format "ingress leaf %d moved %.1f um clear of the row's ends" $leaves [microns $moved]]
    }
    [$leaf findITerm Y] connect $leaf_net
    [$leaf findITerm A] connect $root_net
    incr leaves
  }
  # Builder's leaves left with dummy loads alone
  set removed 0
  dict for {name net} $old_nets {
    set sinks 0
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match "clkload*" [$inst getName]]} {
        lappend loads $inst
      } else {
        incr sinks
      }
    }
    if {$sinks == 0 && $driver ne "" && [string match "clkbuf_leaf_*" [$driver getName]]} {
      foreach inst [concat $loads [list $driver]] {
        odb::dbInst_destroy $inst
        incr removed
      }
      odb::dbNet_destroy $net
    }
  }
  puts [format "ingress branch: %d registers on %d leaves, %d cells of the old leaves removed" $count $leaves $removed]

  # ROOT
  # The root takes the register tree's net, among the ingress_taps nets
  # below the trunk whose drivers lie nearest to it, that brings the strip's
  # mean arrival closest to the rest of the register tree's, each tried on
  # the placement estimate. The strip then moves with that tree when the
  # balance below delays it (matched to the latest gated group instead, the
  # strip took the tree's delay on top and came out 70 ps after the rest).
  set input [$root findITerm A]
  lassign [$root getLocation] root_x root_y
  set candidates {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match "clknet_*_clk_core_regs" $name] || [trunk_net $name] || [string match "clknet_leaf_*" $name]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend candidates [list [expr {abs($x - $root_x) + abs($y - $root_y)}] $net]
      }
    }
  }
  set candidates [lrange [lsort -integer -index 0 $candidates] 0 [expr {$::ingress_taps - 1}]]
  set pins [get_pins -of_objects [get_nets clknet_leaf_*_ingress_clock] -filter "direction == input"]
  $input connect [lindex $candidates 0 1]
  estimate_parasitics -placement
  set target [mean_arrival [dict get [register_groups] clk_core_regs]]
  set best ""
  foreach candidate $candidates {
    lassign $candidate distance net
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set mean [mean_arrival $pins]
    puts [format "ingress root on %s (%.1f um): strip at %.1f ps, register tree at %.1f ps" [$net getName] \
      [microns $distance] $mean $target]
    if {$best eq "" || abs($mean - $target) < abs($best_mean - $target)} {
      set best $net
      set best_mean $mean
    }
  }
  $input disconnect
  $input connect $best
  set ::ingress_tap [$best getName]
  puts [format "ingress root on %s: strip at %.1f ps" [$best getName] $best_mean]
}

# The register tree's first three levels (clknet_0_, _1_ and _2_) carry
# half the tree or more: a tap there moves every register below it.
proc trunk_net {name} {
  return [regexp {^clknet_[0-2]_} $name]
}

# Register clock pins by the root net of their tree (clk_core_regs, a clock
# gate's output or ingress_clock), the fabric clock's aside.
proc register_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -of_objects $pin]
    if {$net eq "" || [get_property [get_cells -of_objects $pin] ref_name] in [concat $::macros lfnst_slice]} {
      continue
    }
    regsub {^clknet_[0-9_]*(leaf_)?[0-9_]*} [get_full_name $net] {} root
    if {![string match "*clk_fabric*" $root]} {
      dict lappend groups $root $pin
    }
  }
  return $groups
}


# GATED BRANCHES
# The builder balances the clock gates' pins, not the registers behind them,
# so the groups of registers under each gate land up to 200 ps apart. Each
# group is delayed at its gate's clock pin,
# or the free registers at their tree's root, until its mean arrival at SS
# meets the latest group's.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

proc insert_delay {root name count} {
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $root 0]]] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -load_pins $root -buffer_cell BUFx4_ASAP7_75t_R -location [list [microns $x] [microns $y]] \
      -buffer_name ${name}_$i -net_name ${name}_$i
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $root 0]] -filter "direction == output"]
    set root [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
  }
}

# Delays root by BUFx4 stages until the lag script reaches zero, a first
# count estimated from the delay of one stage.
proc delay_until {root name lag} {
  set stage 0
  set step 0.0
  set remaining [uplevel 1 $lag]
  while {$remaining > 0 && $stage < 120} {
    set count [expr {$step > 0 ? max(1, min(120 - $stage, int($remaining / $step))) : 1}]
    insert_delay $root ${name}_$stage $count
    set driver [get_pins -of_objects [get_nets -of_objects $root] -filter "direction == output"]
    set root [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    incr stage $count
    estimate_parasitics -placement
    set before $remaining
    set remaining [uplevel 1 $lag]
    set step [expr {($before - $remaining) / $count}]
  }
  return $stage
}

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set ingress_taps 12
ingress_branch $ingress_leaf_size
set groups [register_groups]
estimate_parasitics -placement
set step 30.0
for {set pass 0} {$pass < 2} {incr pass} {
  set means [dict map {root pins} $groups {mean_arrival $pins}]
  set latest [tcl::mathfunc::max {*}[dict values [dict remove $means ingress_clock]]]
  set added 0
  dict for {root mean} $means {
    set count [expr {int(round(($latest - $mean) / $step))}]
    if {$count < 1 || $root eq "ingress_clock"} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets $root] -filter "direction == output"]
    if {$root eq "clk_core_regs"} {
      set pins [get_pins -of_objects [get_nets clk_core_regs] -filter "direction == input"]
    } elseif {$driver ne "" && [string match "ICG*" [get_property [get_cells -of_objects $driver] ref_name]]} {
      set pins [get_pins [get_full_name [get_cells -of_objects $driver]]/CLK]
    } else {
      continue
    }
    insert_delay $pins gate_delay_${pass}_[incr added] $count
  }
  estimate_parasitics -placement
  # The ingress strip hangs below the register tree's root, so it takes that
  # root's delay as well: it is matched to that tree alone, after the others.
  # Counted with them, it took both delays and the groups ran away (means
  # of 668.6 to 746.0 ps after the second pass); matched to the latest
  # group, it came out 38 ps after its tree at the tree stage.
  set means [dict map {root pins} $groups {mean_arrival $pins}]
  set count [expr {int(round(([dict get $means clk_core_regs] - [dict get $means ingress_clock]) / $step))}]
  if {$count >= 1} {
    insert_delay [get_pins ingress_clock_root/A] gate_delay_${pass}_[incr added] $count
    estimate_parasitics -placement
    set means [dict map {root pins} $groups {mean_arrival $pins}]
  }
  puts [format "gated balance, pass %d: %d groups delayed, group means %.1f to %.1f ps" $pass $added \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
}

# SLICE BRANCH
# The top's two trees get one root buffer beside the port, so that the delay
# below lands ahead of both. The slices hang on the port net through one
# buffer in the middle of the band and a driver at each slice's pin.
insert_buffer -net clk_core -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name top_clock_root -net_name top_clock
set root_cell [get_cells top_clock_root*]
set port_net [[$block findBTerm clk_core] getNet]
set slice_pins {}
foreach iterm $slice_clocks {
  $iterm connect $port_net
  lappend slice_pins [get_pins [[$iterm getInst] getName]/clk_core]
}
lassign [box_microns [$block getDieArea]] - - die_x die_y
set band_middle [expr {([lindex [box_microns [[find_macro u_slice0] getBBox]] 1] + \
  [lindex [box_microns [[find_macro u_slice2] getBBox]] 3]) / 2}]
insert_buffer -load_pins $slice_pins -buffer_cell BUFx16f_ASAP7_75t_R \
  -location [list [expr {$die_x / 2}] $band_middle] -buffer_name slice_clock_root -net_name slice_clock
foreach pin $slice_pins {
  set slice [lindex [split [get_full_name $pin] /] 0]
  set box [[[find_macro $slice] findITerm clk_core] getBBox]
  set y [expr {[microns [$box yCenter]] > $band_middle ? [microns [$box yMin]] - 2.0 : [microns [$box yMax]] + 2.0}]
  insert_buffer -load_pins $pin -buffer_cell BUFx24_ASAP7_75t_R \
    -location [list [microns [$box xCenter]] $y] -buffer_name ${slice}_clock_driver -net_name ${slice}_clock
}
repair_clock_nets

# SLICE BALANCE
# A slice's registers see its clk_core pin plus the insertion delay of its
# timing view (max_clock_tree_path). The register tree is delayed at its root
# until its mean arrival at SS meets that, one buffer at a time after a first
# estimate from the delay of one buffer.
#
# A view written with an ideal clock leaves the insertion delay out of its
# arcs, and its clock pin carries the slice's whole clock net (2.7 pF in the
# placed view), which takes 1.4 ns to drive at SS. Balancing the top to that
# cost 790 ps of delay at the root, whose 5% derates alone broke hold by
# 80 ps on every port, and 11,317 hold buffers still left -116 ps (RSZ-0060).
# Such a view is therefore not balanced, and its boundary waits for the
# routed views.
set insertion [clock_tree_path $slice_views/lfnst_slice_slow.lib]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "slice insertion %.1f ps, slices at %.1f ps, registers at %.1f ps" $insertion \
  [slice_arrival $slice_pins 0.0] [mean_clock_arrival clk_core slow]]
if {![ideal_slice_view $insertion]} {
  set root [get_pins [get_full_name $root_cell]/A]
  set count [delay_until $root slice_delay {
    expr {[slice_arrival $slice_pins $insertion] - [mean_clock_arrival clk_core slow]}
  }]
  puts [format "slice balance: %d delay buffers, registers at %.1f ps, slices at %.1f ps" $count \
    [mean_clock_arrival clk_core slow] [slice_arrival $slice_pins $insertion]]
}

# MEMORY CLOCKS
# Each memory takes the net of the register tree, at any level, whose
# arrival at its clock pin best meets the early edge (the tenth percentile) of the registers that write
# the memory. The memories' hold time is 50 ps, so a memory clocked after
# its earliest writers needs long chains of hold buffers. The arrival at the
# pin is the leaf driver's plus the wire, which grows with the square of its
# length: in a trial on run 9's placement a 97 um wire from the leaf driver
# added 84 ps at FF (191 ps of slew), and the hold repair stopped at
# -24.6 ps with that wire (-84.9 ps on global-route parasitics). Run 9 itself
# took the nearest leaf before the tree was balanced, and u_cubuf_h came out
# 222 ps after its writers (hold -113 ps at the tree). Every leaf near the
# memories arrives 50 to 100 ps after their writers, which sit on gated
# branches, so the earlier levels of the tree are candidates too.
proc tree_nets {root} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match "clknet_*_${root}_regs" [$net getName]]} {
      lappend found $net
    }
  }
  return $found
}

set wire_delay_per_um2 0.012  ;# ps at SS, from that trial
# Each memory's clock pin is driven by a buffer of its own beside the tap's
# driver. On the third top run the memories hung straight on their taps, and
# their wires stretched the taps' nets: u_cubuf_v's pin, 38 um from its leaf
# driver, shared clknet_leaf_57_clk_core_regs with two registers 6 and 51 um
# away, and sign-off read 136.9 ps of clock slew at TT on the far one
# (u_feeder.slot_header[1][13], 60 ps allowed); u_cubuf_h's pin lay 117 um
# from its level-3 driver, which also drives a buffer of the tree. The
# buffer's delay is taken as 20 ps at SS in the choice of tap; the arrival at
# each pin is reported after.
set memory_buffer_delay 20.0
proc writer_arrival {inst} {
  set inputs [get_pins -of_objects [get_cells $inst] -filter "direction == input"]
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq "" || [get_pins -quiet [get_full_name $cell]/CLK] eq ""} {
      continue
    }
    lappend arrivals [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]
  }
  if {![llength $arrivals]} {
    error "no register writes $inst"
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 10}]]
}

estimate_parasitics -placement
foreach {iterm root} $memory_clocks {
  set pin [$iterm getBBox]
  set writers [writer_arrival [[$iterm getInst] getName]]
  set best ""
  set best_offset 1e12
  foreach net [tree_nets $root] {
    # A trunk net is no tap: with the ingress branch in, u_cubuf_h took
    # clknet_1_0_1 at 125.9 um, which moved half the tree (setup -330.0 ps
    # at the tree stage, against -113.8 ps before).
    # Nor is the ingress strip's tap: u_cubuf_h on it, 100.8 um from the
    # driver, put the strip 188 ps after the registers' mean at the tree
    # stage and cost 3,600 more hold buffers on the coef_ port.
    if {[trunk_net [$net getName]] || [$net getName] eq $::ingress_tap} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [microns [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]]
      set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      set estimate [expr {$arrival + $memory_buffer_delay + $wire_delay_per_um2 * $distance * $distance}]
      set offset [expr {abs($estimate - $writers)}]
      if {$offset < $best_offset} {
        set best $net
        set best_offset $offset
        set best_distance $distance
        set best_estimate $estimate
        set best_driver $driver
      }
    }
  }
  if {$best eq ""} {
    error "no register tree net of $root for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  # The memory's own buffer stands beside the tap's driver, so that the wire
  # to the memory loads that buffer alone.
  set name [[$iterm getInst] getName]
  lassign [[$best_driver getInst] getLocation] x y
  estimate_parasitics -placement
  insert_buffer -load_pins [get_pins $name/clk] -buffer_cell BUFx12f_ASAP7_75t_R \
    -location [list [microns $x] [microns $y]] -buffer_name ${name}_clock -net_name ${name}_clock
  puts [format "memory clock %s on %s through its buffer, driver %.1f um away, estimated at %.1f ps against its writers at %.1f ps" \
    $name [$best getName] $best_distance $best_estimate $writers]
}
estimate_parasitics -placement
foreach {iterm root} $memory_clocks {
  set name [[$iterm getInst] getName]/clk
  puts [format "memory clock %s at %.1f ps" $name [get_property [get_pins $name] arrival_max_rise]]
}

# FAR SINKS
# On the third top run every register over the clock slew limit at TT sat
# far from its net's driver: the builder's level-4 buffers of clk_fabric
# (clkbuf_4_4__f and 4_5__f, at x 319 um) drove u_handshake's and u_ahb's
# registers 70 um away; a gated level of u_regs.kw_clk drove registers 75 um
# away; the ingress strip's leaf 15 took, besides the strip, registers at up
# to 60 um from the strip (see the span bound above); and u_feeder.slot_header[1][13] lay 51 um from its leaf driver. The
# routed leaf wires run on M2 and M3, far slower than the M5 estimate, and
# sign-off read 60 to 137 ps there. So each clock net's sinks farther than
# far_sink_limit from its driver are taken off it in groups of sinks within
# far_group_radius of one another, each group on a buffer at its centroid.
# Memories and slices keep their own drivers, and the ingress strip's leaves
# are bounded by their span above.
set far_sink_limit 30.0
set far_group_radius 20.0
proc far_sink_buffers {limit radius} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  set added 0
  set moved 0
  set lifted 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [string match "ingress_leaf_*" [$driver getName]]} {
      continue
    }
    lassign [$driver getLocation] dx dy
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {[microns [expr {abs($x - $dx) + abs($y - $dy)}]] > $limit} {
        lappend far [list $x $y [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    # Groups: each far sink joins the first group whose seed lies within
    # radius, or seeds a new one.
    set groups {}
    foreach sink [lsort -integer -index 0 $far] {
      lassign $sink x y
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i 0] sx sy
        if {[microns [expr {abs($x - $sx) + abs($y - $sy)}]] <= $radius} {
          lset groups $i end+1 $sink
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $sink]
      }
    }
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach sink $group {
        lassign $sink x y pin
        incr sum_x $x
        incr sum_y $y
        lappend pins [get_pins $pin]
      }
      set count [llength $group]
      insert_buffer -load_pins $pins -buffer_cell BUFx8_ASAP7_75t_R \
        -location [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]] \
        -buffer_name far_clock_$added -net_name far_clock_$added
      # Behind a buffer, the group's buffer takes that buffer's input, so
      # that the group sits at the level of the sinks that it left instead
      # of a buffer's delay after them. On the sixth run, u_recon.recon_valid
      # alone on such a buffer below its leaf came out 59.4 ps after the
      # registers' mean at SS (56.1 ps allowed), and the hold buffers that
      # its lateness called for on recon_ready cost the recon port gates
      # 19.3 ps of setup. Behind a clock gate it stays below the gate.
      if {[string match "BUF*" [[$driver getMaster] getName]]} {
        set upstream [[$driver findITerm A] getNet]
        # insert_buffer appends a number to the name that it is given.
        set group_driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
        set input [[sta::sta_to_db_inst [get_cells -of_objects $group_driver]] findITerm A]
        $input disconnect
        $input connect $upstream
        incr lifted
      }
      incr added
      incr moved $count
    }
  }
  puts [format "far sinks: %d sinks beyond %.0f um of their drivers moved onto %d buffers, %d of them beside their driver's buffer" \
    $moved $limit $added $lifted]
}
far_sink_buffers $far_sink_limit $far_group_radius
estimate_parasitics -placement

# PORT REGISTERS
# Sign-off holds every register on a port path within 5% of the period
# (56.1 ps) of the registers' mean clock arrival. The tree's figure for that
# is reported here, by unit, as the estimate sees it.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set cells [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]]
  set registers [dict create]
  foreach cell $cells {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin ne "" && "clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  return [dict keys $registers]
}

proc register_mean {} {
  set pins {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni [concat $::macros lfnst_slice]} {
      lappend pins $pin
    }
  }
  return [mean_arrival $pins]
}

proc report_port_registers {stage registers} {
  set mean [register_mean]
  set late 0
  set worst 0.0
  set units [dict create]
  foreach name $registers {
    set offset [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) > 56.1} {
      incr late
      dict incr units [lindex [split $name .] 0]
    }
  }
  puts [format "port registers, %s: %d, worst %.1f ps from the mean of %.1f ps, %d beyond 56.1 ps (%s)" \
    $stage [llength $registers] $worst $mean $late $units]
}

set port_regs [port_registers]
estimate_parasitics -placement
report_port_registers "tree" $port_regs

# The tree's buffers, delay stages and dummy loads keep their cells
# from here on: run 9's repairs swapped 322 dummy loads (clkload) off RVT.
hold_clock_tree_cells {clk_core clk_fabric}

# CONSTRAINTS ON THE BUILT TREE
constrain_on_tree -placement
report_stage 4_0_tree

# REPAIR
# Setup at SS first, then hold at SS and FF. The memories' inputs need most
# of the hold buffers.
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
hold_across_slices
# The routed slice views bring the slices' own buses into hold repair, and
# with the memories' inputs that passes the default limit of 20% of the
# instances (RSZ-0060 at 11,316 buffers). Without leave to break setup, run
# 9's pass stopped at -44.2 ps on scan inputs of the strip feeder's port
# registers (RSZ-0064).
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -allow_setup_violations
# A second pass on the placed buffers: the first stops short on the memories'
# inputs (RSZ-0064, -23.7 ps at FF in a trial on run 9's placement).
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -allow_setup_violations
# The hold buffers' own loads are repaired here and again at global route:
# run 9 left 168 pins over the slew limit after routing.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_stage 4_1_cts
write_db $build/4_1_cts.odb

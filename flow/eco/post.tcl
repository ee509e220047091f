# POST-ROUTE ROUND OF AN ECO
# Procs for the round that follows each level's ECO on its routed and
# extracted database (flow/eco/slice_post.tcl, flow/eco/top_post.tcl). It
# sources flow/eco/eco.tcl for the instance records, the kit update's
# Liberty, legalization, reroute and fill.

# The base's instance record, read in a database of its own.
proc base_record {file} {
  set spare [odb::dbDatabase_create]
  odb::read_db $spare $file
  set record [instance_record [[$spare getChip] getBlock]]
  odb::dbDatabase_destroy $spare
  return $record
}

# instance -> reason, from the ECO's change list.
proc read_reasons {file} {
  set in [open $file]
  set reasons [dict create]
  gets $in header
  if {$header ne "instance,old_cell,new_cell,old_x,old_y,new_x,new_y,reason"} {
    error "$file: unexpected header $header"
  }
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 8} {
      error "$file: a row without eight fields: $line"
    }
    dict set reasons [lindex $fields 0] [lindex $fields 7]
  }
  close $in
  if {![dict size $reasons]} {
    error "$file lists no change"
  }
  return $reasons
}

# CHANGE LIST OF THE ECO AND ITS ROUND
# The list covers both against the base, in the ECO's format. An instance
# that the ECO changed keeps the ECO's reason, the first step that changed
# it; one that only the round changed takes the round's first step whose
# record differs from the base (slew, setup or hold). A swapped instance
# that the round removed is no swap any more, as a banned row has a cell on
# both sides: it takes the round's first step whose record differs from the
# ECO's (start). The first slice round on run 12 removed such a buffer
# (place8369) in its setup repair, and the ECO check failed on the row.
proc step_reason {name reference steps} {
  set was [expr {[dict exists $reference $name] ? [lrange [dict get $reference $name] 0 2] : {}}]
  foreach {step record} $steps {
    set then [expr {[dict exists $record $name] ? [lrange [dict get $record $name] 0 2] : {}}]
    if {$then ne $was} {
      return $step
    }
  }
  error "$name changed after the round's last repair"
}

proc write_post_changes {file base start eco_reasons steps final} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set counts [dict create banned 0 slew 0 setup 0 hold 0]
  set round 0
  set out [open $file w]
  puts $out instance,old_cell,new_cell,old_x,old_y,new_x,new_y,reason
  foreach name [lsort [dict keys [dict merge $base $final]]] {
    set was [expr {[dict exists $base $name] ? [lrange [dict get $base $name] 0 2] : {}}]
    set now [expr {[dict exists $final $name] ? [lrange [dict get $final $name] 0 2] : {}}]
    if {$was eq $now} {
      continue
    }
    if {[dict exists $eco_reasons $name]} {
      set reason [dict get $eco_reasons $name]
      if {$reason eq "banned" && ![llength $now]} {
        set reason [step_reason $name $start $steps]
      }
    } else {
      set reason [step_reason $name $base $steps]
      incr round
    }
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
    puts $out [join [list $name {*}$cells {*}$places $reason] ,]
    dict incr counts $reason
  }
  close $out
  puts "post-route round: $round instances changed that the ECO had left as in the base"
  return $counts
}

# HOLD
# First without leave to break setup, so that no hold buffer lands on a path
# that misses setup (the second slice ECO put a 36.6 ps hold buffer on the
# launch net of its worst setup path). Where hold still fails at a corner,
# the repair runs again with that leave, since a hold miss is not traded for
# setup. args go to both runs.
proc worst_hold {corners} {
  set worst ""
  foreach corner $corners {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc repair_hold_guarded {corners args} {
  repair_timing -hold {*}$args
  set worst [worst_hold $corners]
  puts [format "post-route hold: %.1f ps after the repair that keeps setup" $worst]
  if {$worst < 0} {
    repair_timing -hold {*}$args -allow_setup_violations
    puts [format "post-route hold: %.1f ps after the repair that may break setup" [worst_hold $corners]]
  }
}

# Every signal pin is on the south edge, grouped by interface and kept out
# from under the winner memories.
lassign [box_microns [[ord::get_db_block] getCoreArea]] core_left core_bottom core_right core_top
lassign [box_microns [[find_macro *u_win_h*] getBBox]] win_h_left - win_h_right
lassign [box_microns [[find_macro *u_win_v*] getBBox]] win_v_left - win_v_right
set west_end [expr {$win_h_left - $macro_halo}]
set centre_start [expr {$win_h_right + $macro_halo}]
set centre_end [expr {$win_v_left - $macro_halo}]
set east_start [expr {$win_v_right + $macro_halo}]

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set_io_pin_constraint -region bottom:$core_left-$west_end \
  -pin_names [ports strip_* fetch_* kw_valid kw_write kw_kernel kw_addr* kw_data* scan_*]
set_io_pin_constraint -region bottom:$centre_start-$centre_end \
  -pin_names [ports clk_core rst_core_n lvl_* dec_*]
set_io_pin_constraint -region bottom:$east_start-$core_right \
  -pin_names [ports rec_* kw_rvalid kw_rdata*]
place_pins -hor_layers M4 -ver_layers $pin_layers \
  -exclude left:* -exclude right:* -exclude top:* \
  -exclude bottom:$west_end-$centre_start -exclude bottom:$centre_end-$east_start

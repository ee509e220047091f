source flow/slice/settings.tcl
source flow/common/load.tcl
source flow/common/query.tcl
read_db $build/2_1_floorplan.odb

lassign [box_microns [[ord::get_db_block] getCoreArea]] core_left core_bottom core_right core_top

# Snap y to the 2.16 um grid common to rows (0.27) and M4 tracks (0.048),
# so that the memory pins sit on tracks. Snap x to the site grid.
proc snap_y {y} {
  return [expr {floor($y / 2.16 + 1e-6) * 2.16}]
}
proc snap_x {x origin} {
  return [expr {$origin + floor(($x - $origin) / 0.054 + 1e-6) * 0.054}]
}

# KERNEL MEMORIES
# Both sit at the north corners with their pins facing the column array
# between them: u_kern1 mirrored (pins east), u_kern2 as drawn (pins west).
set kern1 [find_macro *u_kern1*]
set kern2 [find_macro *u_kern2*]
set kern_width [microns [[$kern1 getMaster] getWidth]]
set kern_height [microns [[$kern1 getMaster] getHeight]]
set kern_y [snap_y [expr {$core_top - $kern_height}]]
place_macro -macro_name [$kern1 getName] -orientation [dict get $macro_orientation *u_kern1*] \
  -location [list $core_left $kern_y]
place_macro -macro_name [$kern2 getName] -orientation [dict get $macro_orientation *u_kern2*] \
  -location [list [snap_x [expr {$core_right - $kern_width}] $core_left] $kern_y]

# WINNER MEMORIES
# Both stand on the south edge facing each other across the output stage,
# with the lvl_ pins between them.
set win_h [find_macro *u_win_h*]
set win_v [find_macro *u_win_v*]
set win_width [microns [[$win_h getMaster] getWidth]]
set centre [expr {($core_left + $core_right) / 2.0}]
set win_y [snap_y $core_bottom]
place_macro -macro_name [$win_h getName] -orientation [dict get $macro_orientation *u_win_h*] \
  -location [list [snap_x [expr {$centre - $winner_gap / 2.0 - $win_width}] $core_left] $win_y]
place_macro -macro_name [$win_v getName] -orientation [dict get $macro_orientation *u_win_v*] \
  -location [list [snap_x [expr {$centre + $winner_gap / 2.0}] $core_left] $win_y]

foreach inst [list $kern1 $kern2 $win_h $win_v] {
  $inst setPlacementStatus FIRM
}

source flow/slice/pins.tcl

write_db $build/2_2_macros.odb

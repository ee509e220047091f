source flow/top/settings.tcl
source flow/common/load.tcl
source flow/common/read_lef.tcl
source flow/common/query.tcl
read_lef $slice_views/lfnst_slice.lef
read_liberty $slice_views/lfnst_slice_slow.lib

# NETLIST
read_verilog $build/1_synth.v
link_design $design
set block [ord::get_db_block]

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# OUTLINE
# The die is two slices and a channel wide plus the east strip, and two slices
# high plus the band. The shorter side then grows to the aspect ratio, the
# extra width going to the east strip and the extra height to the band.
set site_width 0.054
set row_height 0.27
lassign [master_size lfnst_slice] slice_width slice_height
lassign [master_size fakeram7_64x256] cubuf_width cubuf_height
lassign [master_size fakeram_256x64] declog_width declog_height

# The east strip is never narrower than the keep-out and a halo, so that the
# keep-out stays clear of S1 when the height binds.
set east_min [expr {max($east_min, $keepout_size + $macro_halo)}]
set slice_pitch [snap_up [expr {$slice_width + $channel}] $site_width]

# The CU buffers close M1 to M4 over most of the band's height at its west
# end, where every bus between the west edge and the slices crosses it. The
# band keeps a lane of full layers beside them, so it is never lower than a
# buffer, its halos and that lane.
set band_min [expr {max($band_min, $cubuf_height + 2 * $macro_halo + $bus_lane)}]
set width [snap_up [expr {$slice_pitch + $slice_width + $east_min}] $site_width]
set height [snap_up [expr {2 * $slice_height + $band_min}] $row_height]
if {$width < $aspect * $height} {
  set width [snap_up [expr {$aspect * $height}] $site_width]
} else {
  set height [snap_up [expr {$width / $aspect}] $row_height]
}

set upper_y [snap_down [expr {$height - $slice_height}] $row_height]
set band_bottom $slice_height
set band_top $upper_y
set band_middle [expr {($band_bottom + $band_top) / 2}]
set east_left [expr {$slice_pitch + $slice_width}]

puts [format "slice %.3f x %.3f um, channel %.3f um" $slice_width $slice_height [expr {$slice_pitch - $slice_width}]]
puts [format "die %.3f x %.3f um, aspect %.3f, area %.0f um2" $width $height [expr {$width / $height}] [expr {$width * $height}]]
puts [format "band %.3f to %.3f um (%.3f um), east strip %.3f um" $band_bottom $band_top [expr {$band_top - $band_bottom}] [expr {$width - $east_left}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SLICES
# Every slice faces the band: S0 and S1 above it with pins south, S2 and S3
# below it mirrored so that their pins face north.
place_macro -macro_name [[find_macro u_slice0] getName] -location [list 0 $upper_y] -orientation R0
place_macro -macro_name [[find_macro u_slice1] getName] -location [list $slice_pitch $upper_y] -orientation R0
place_macro -macro_name [[find_macro u_slice2] getName] -location [list 0 0] -orientation MX
place_macro -macro_name [[find_macro u_slice3] getName] -location [list $slice_pitch 0] -orientation MX

# CU BUFFERS
# Near the west end of the band, pins facing each other across the ingress
# logic: u_cubuf_h mirrored with pins east, u_cubuf_v upright with pins west.
set cubuf_y [snap_down [expr {$band_middle - $cubuf_height / 2}] $row_height]
set cubuf_h_x [snap_up $west_margin $site_width]
set cubuf_v_x [snap_up [expr {$cubuf_h_x + $cubuf_width + $ingress_width}] $site_width]
place_macro -macro_name [[find_macro *u_cubuf_h*] getName] -location [list $cubuf_h_x $cubuf_y] -orientation MY
place_macro -macro_name [[find_macro *u_cubuf_v*] getName] -location [list $cubuf_v_x $cubuf_y] -orientation R0

# DECISION LOG
# Against the east edge at the height of the band, pins west toward decision_ctrl.
set declog_x [snap_down [expr {$width - $declog_width - 1.0}] $site_width]
set declog_y [snap_down [expr {$band_middle - $declog_height / 2}] $row_height]
place_macro -macro_name [[find_macro *u_declog*] getName] -location [list $declog_x $declog_y] -orientation R0

# KEEP-OUT
# The die's process monitor sits in the northeast corner: nothing is placed
# there and no layer is routed.
set keepout [list [expr {$width - $keepout_size}] [expr {$height - $keepout_size}] $width $height]
create_blockage -region $keepout
lassign [lmap value $keepout {ord::microns_to_dbu $value}] x1 y1 x2 y2
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  }
}

# ROWS AND TAPS
# Rows are cut here, a halo clear of every macro and clear of the keep-out.
# tapcell's own cut leaves rows under a slice where its halo overlaps a
# memory's halo, as it does across the narrow gaps of the band. The rows on
# the south and north edges go too, so that the outer rails and their vias
# stay inside the die.
set halo [ord::microns_to_dbu $macro_halo]
set obstacles [list [list $x1 $y1 $x2 $y2]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set die [$block getDieArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
    continue
  }
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle left bottom right top
    if {$top <= [$box yMin] || $bottom >= [$box yMax]} {
      continue
    }
    set remaining {}
    foreach span $spans {
      lassign $span start end
      if {$right <= $start || $left >= $end} {
        lappend remaining $span
        continue
      }
      if {$left > $start} {
        lappend remaining [list $start $left]
      }
      if {$right < $end} {
        lappend remaining [list $right $end]
      }
    }
    set spans $remaining
  }
  set site [$row getSite]
  set step [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  odb::dbRow_destroy $row
  set part 0
  foreach span $spans {
    lassign $span start end
    set start [expr {$origin_x + int(ceil(double($start - $origin_x) / $step)) * $step}]
    set sites [expr {($end - $start) / $step}]
    if {$sites >= 20} {
      odb::dbRow_create $block ${name}_$part $site $start $origin_y $orient HORIZONTAL $sites $step
      incr part
    }
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# PINS
# coef_, recon_ and the core clock and reset enter the band from the west, and
# rate_ leaves from the east edge just below the decision log. The AHB port,
# the fabric clock and reset, scan_en and the top's own chains sit on the
# south edge of the east strip. The chains of S1 and S3 use the south end of
# the channel, next to those slices' scan pins, where rows run up to the band.
set slice_chains 0
foreach mterm [[[ord::get_db] findMaster lfnst_slice] getMTerms] {
  if {[string match {scan_in*} [$mterm getName]]} {
    incr slice_chains
  }
}
set north_scan {}
set south_scan {}
set channel_scan {}
for {set slice 0} {$slice < 4} {incr slice} {
  for {set bit 0} {$bit < $slice_chains} {incr bit} {
    set chain [expr {$slice * $slice_chains + $bit}]
    set pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    switch $slice {
      0 {lappend north_scan {*}$pins}
      2 {lappend south_scan {*}$pins}
      default {lappend channel_scan {*}$pins}
    }
  }
}
set top_scan {}
foreach port [get_ports {scan_in* scan_out*}] {
  if {[get_full_name $port] ni [concat $north_scan $south_scan $channel_scan]} {
    lappend top_scan [get_full_name $port]
  }
}

# The chains of S0 and S2 enter and leave on the west edge at the two ends of
# the band, a few um from those slices' scan pins, which sit at the band's
# west end. On the south edge below S2 (the first and second runs), their
# nets crossed 150 um of S2 on M7, where no buffer can stand, and sign-off
# read 30 pins over the slew limit on them (557 ps at SS against 320 ps).
# The band's west edge keeps the rest for coef_ and recon_.
set scan_window 4.0
set west_scan_bottom [list $band_bottom [expr {$band_bottom + $scan_window}]]
set west_scan_top [list [expr {$band_top - $scan_window}] $band_top]

# The rate port's registers hang below the rate stage's two port clock gates.
# Along the whole east edge (357 um, the first and second runs) their tree
# put the gates' clock pins 275.6 ps ahead of the port's reference register,
# and rate_ready missed setup into the gates' enables by 28.0 ps at SS. The
# port now takes a stretch of the east edge just below the decision log,
# about 18 slots a um on M4 and M6 for its 196 pins.
set rate_span 48.0
lassign [box_microns [[find_macro *u_declog*] getBBox]] declog_left declog_bottom
set rate_top [expr {$declog_bottom - $macro_halo - 0.4}]
set rate_bottom [expr {$rate_top - $rate_span}]

set_io_pin_constraint -pin_names [get_ports {coef_* recon_* clk_core rst_core_n}] \
  -region [format "left:%.3f-%.3f" [expr {$band_bottom + $scan_window + 0.5}] [expr {$band_top - $scan_window - 0.5}]]
set_io_pin_constraint -pin_names $south_scan -region [format "left:%.3f-%.3f" {*}$west_scan_bottom]
set_io_pin_constraint -pin_names $north_scan -region [format "left:%.3f-%.3f" {*}$west_scan_top]
set_io_pin_constraint -pin_names [get_ports rate_*] -region [format "right:%.3f-%.3f" $rate_bottom $rate_top]
set_io_pin_constraint -pin_names [concat [get_ports {ahb_* clk_fabric rst_fabric_n scan_en}] $top_scan] \
  -region [format "bottom:%.3f-%.3f" $east_left $width]
set_io_pin_constraint -pin_names $channel_scan \
  -region [format "bottom:%.3f-%.3f" $slice_width $slice_pitch]
place_pins -hor_layers $hor_pin_layers -ver_layers $ver_pin_layers

report_design_area
write_db $build/2_1_floorplan.odb

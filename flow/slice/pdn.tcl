source flow/slice/settings.tcl
source flow/common/load.tcl
read_db $build/2_2_macros.odb

# TAPS
# Rows stop the halo short of every memory, and the taps close each row.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails follow the rows. M5 and M6 straps carry the current and
# the M6 straps are the block's supply pins, where the top's M7 lands.
# At a 5.4 um M5 pitch the rails between two straps dropped 4.5 mV under a
# row of clock buffers, over the 0.4% share, so M5 runs at half that pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MEMORY GRID
# The memories bring VDD and VSS as M4 bars across their full width. M5
# straps over each memory pick them up and meet the core M6 straps.
# The memory grid's halo is 1 um short of the placement halo. At the full
# halo the core straps stopped short of the first row's rail beside each
# memory, which then had no M2 to M5 via along the memory's width: in run 9
# that rail above u_win_h and u_win_v dropped 3.0 mV (0.431%), the block's
# worst, while the next rail up dropped 0.13 mV.
set memory_grid_halo [expr {$macro_halo - 1.0}]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macros \
  -halo [list $memory_grid_halo $memory_grid_halo $memory_grid_halo $memory_grid_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_3_pdn.odb

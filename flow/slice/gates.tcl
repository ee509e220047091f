source flow/slice/settings.tcl
source flow/common/load.tcl
read_db $build/2_4_scan.odb

# CLOCK GATES
# The RTL places every ICG through the clock_gate wrapper with SE on
# scan_en. Synthesis may have tied an SE whose wrapper input it saw as
# constant, so every test enable is put back on scan_en here, and the
# registers behind each gate shift in scan mode.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
set reconnected 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr reconnected
  }
}
puts "gates: $gates clock gates, $reconnected test enables reconnected to scan_en"

write_db $build/2_5_gates.odb

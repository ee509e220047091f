source flow/slice/settings.tcl
source flow/common/load.tcl
read_db $build/2_4_scan.odb

# CLOCK GATES
# The RTL places every ICG through clock_gate with SE on scan_en. Each test
# enable is checked here and put back on scan_en where it is not, so that
# every gated register shifts in scan mode.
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

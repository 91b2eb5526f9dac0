# SLVT share of the standard cells

set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/hru_layer/settings.tcl"}]
source $settings

# Count the cells by threshold voltage, leaving out macros, taps and fill
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    puts "FAIL [$inst getName] ([$master getName]) has no threshold voltage suffix"
    exit 1
  }
  dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
puts [format "Cells %d: LVT %d, RVT %d, SLVT %d" $total [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
puts [format "SLVT share %.1f%% (limit %.0f%%)" $share $slvt_limit]
if {$share > $slvt_limit} {
  puts "FAIL SLVT share is above the limit"
  exit 1
}
puts "SLVT share passed"

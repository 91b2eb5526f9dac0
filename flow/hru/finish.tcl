# Top final database

set flow [file dirname [file normalize [info script]]]
source $flow/settings.tcl
source $flow/../common/session.tcl
source $flow/corners.tcl
source $flow/clocks.tcl
set build $::env(HRU_BUILD)
set ::clock_tree_built 1
open_corners $build/5_3_eco.odb
set_propagated_clock [all_clocks]

# Write the layout before extraction, which drops the router's patches
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
puts "finish: wrote $build/6_final.odb and $build/6_final.def"

# Leave taps, fill and decap cells out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $build/6_final.v -remove_cells $physical

# Extract parasitics, and read them into each corner
# The platform has one set of extraction rules, so both corners take the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

report_stage 6_final

# Every endpoint constrained
tee -variable unconstrained [list check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops]
if {[regexp -nocase {warning|error|unconstrained|unclocked} $unconstrained]} {
  error "Timing setup is incomplete"
}
puts "finish: check_setup clean"

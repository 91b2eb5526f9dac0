# Layer partition final database

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/session.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings.tcl

set ::clock_tree_built 1
open_corners $::env(RESULTS_DIR)/5_2_route.odb $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write the layout before extraction, which drops the router's patches
global_connect
save_stage 6_final $::env(SDC_FILE)
write_def $::env(RESULTS_DIR)/6_final.def

# Leave taps, fill and decap cells out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells $physical

# Extract parasitics, and read them into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

report_stage 6_final

# Every endpoint constrained
tee -variable unconstrained [list check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops]
if {[regexp -nocase {warning|error|unconstrained|unclocked} $unconstrained]} {
  error "Timing setup is incomplete"
}

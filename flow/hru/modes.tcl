# Top final timing by mode

set flow [file dirname [file normalize [info script]]]
source $flow/settings.tcl
source $flow/../common/session.tcl
source $flow/corners.tcl
source $flow/clocks.tcl
set build $::env(HRU_BUILD)
set mode $::env(REPORT_MODE)
set odb [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : "$build/6_final.spef"}]

# Read the mode as sign-off reads it
# Sign-off holds scan_en and test_mode by case analysis in func, and times shift from its own constraints,
# without the flow's false path on the scan controls.
if {$mode eq "func"} {
  set ::env(SCAN_CASE) 1
}
# The parasitics go in first, because the port budgets count from the register nearest the mean arrival
# when the constraints are read.
set ::clock_tree_built 1
read_corner_libraries
read_db $odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef -corner slow $spef
read_spef -corner fast $spef
read_constraints $flow/$mode.sdc
set_propagated_clock [all_clocks]

report_stage 6_final_$mode

# Layer partition scan stitching and timing repair

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/session.tcl
source $flow_dir/../common/scan.tcl
source $flow_dir/settings.tcl

open_stage $::env(RESULTS_DIR)/4_place.odb $::env(SDC_FILE)

# Let repair resize the scan flops
unset_dont_use [get_lib_cells */SDFH*]

# Stitch the chains by location
set lengths [stitch_scan_chains $scan_clock $scan_in_port $scan_out_port 0 $scan_chains $scan_strip_height]

# Check that no scan flop was left out
set scan_flops [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {is_scan_flop $inst}] 1]]
if {[tcl::mathop::+ {*}$lengths] != $scan_flops} {
  error "Only [tcl::mathop::+ {*}$lengths] of $scan_flops scan flops are clocked from $scan_clock"
}

# Buffer the scan ports like the other ports
set buffer_cell [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  buffer_port $scan_in_port\[$chain\] $buffer_cell
  buffer_port $scan_out_port\[$chain\] $buffer_cell
}
estimate_parasitics -placement

# Repair the new scan nets, then setup timing
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Supplies of every new cell
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Every endpoint constrained
tee -variable unconstrained [list check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops]
if {[regexp -nocase {warning|error|unconstrained|unclocked} $unconstrained]} {
  error "Timing setup is incomplete"
}

# Timing reports, with port paths in groups of their own
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
set report $::env(REPORTS_DIR)/4_stitch_timing.rpt
file mkdir $::env(REPORTS_DIR)
tee -file $report [list report_worst_slack -max]
tee -file $report -append [list report_tns]
tee -file $report -append [list report_worst_slack -min]
tee -file $report -append [list report_checks -path_delay max -group_path_count 10 -format summary]
tee -file $report -append [list report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}]
tee -file $report -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
tee -file $report -append [list report_design_area]

save_stage 4_stitch $::env(SDC_FILE)

# Partition timing at the grade's period

set flow_dir $::env(PLAN_FLOW)
source $flow_dir/../common/session.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings.tcl

# Read the routed partition with its extraction
set ::clock_tree_built 1
open_corners $::env(RESULTS_DIR)/6_final.odb $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

# Report the stage and the worst path to each endpoint
report_stage plan
set summary $::env(REPORTS_DIR)/plan_setup_summary.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format summary > $summary
puts "Wrote $summary"

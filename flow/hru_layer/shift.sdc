# Layer partition, scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The fakeram macros have a typical view only, so their arcs take 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Scan control
# Shift selects SI on every flop and holds the clock gates open, so scan_en and scan_mode are held high.
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE)} {
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# The tester side of a shift cycle takes 3 ns of the 10 ns period on the top's ports, and the crossing from a
# top pin to the farthest partition takes up to about 0.5 ns, so the outside gets 4 ns on every port. The hold
# budgets are those of the functional mode, since the clock tree is the same.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_max 4000
set input_min -30
set output_min -110

# Scan
set_input_delay {*}$outside -max $outside_max [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$outside -max $outside_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]

# Functional ports
set functional_inputs [get_ports {rst_n cfg_rst_n link_valid link_eoe link_data[*] req_* resp_ready evt_release
  evt_release_buffer cfg_valid cfg_write cfg_address[*] cfg_write_data[*]}]
set functional_outputs [get_ports {link_ready resp_valid resp_slot[*] resp_hit[*] resp_last resp_overflow
  resp_token_* evt_close evt_close_buffer cfg_read_data[*]}]
set_input_delay {*}$outside -max $outside_max $functional_inputs
set_input_delay {*}$outside -min $input_min $functional_inputs
set_output_delay {*}$outside -max $outside_max $functional_outputs
set_output_delay {*}$outside -min $output_min $functional_outputs

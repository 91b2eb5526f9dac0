# Layer partition, functional mode

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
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
# Scan is off in this mode, so scan_en and scan_mode are held low. The mode sets SCAN_CASE. The flow leaves it
# unset, so that placement and hold repair also see the shift paths through SI and the clock gates' test enable.
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE)} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Every port is registered at both ends, and the spine crossing (up to about 420 um) is wire and buffers only.
# Such a crossing placed alone measured 401 ps from register clock to the far D pin at the slow corner with
# 5% derate, so the outside gets 650 ps and the partition keeps 1111 - 35 - 650 = 426 ps for its side of each
# port. The same set serves all eight copies in both orientations.
# Hold budgets count on-chip variation across the boundary, which no single level sees whole: the launch clock
# takes the early derate and the capture clock the late one over the top's tree as well. Flat timing of the
# unit measured the spine capturing partition outputs up to 92.1 ps (SS) after the mean, and the partition's
# inputs seeing the spine's data up to 13.3 ps (FF) earlier than the partition's own view. So an output is held
# for 110 ps after the mean arrival, and an input may change 30 ps before it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max 650
set output_max 650
set input_min -30
set output_min -110

# Hit link
set_input_delay {*}$outside -max $input_max [get_ports {link_valid link_eoe link_data[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {link_valid link_eoe link_data[*]}]
set_output_delay {*}$outside -max $output_max [get_ports link_ready]
set_output_delay {*}$outside -min $output_min [get_ports link_ready]

# List requests
set_input_delay {*}$outside -max $input_max [get_ports {req_valid req_slot[*] req_event req_superstrip[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {req_valid req_slot[*] req_event req_superstrip[*]}]

# Responses
set_output_delay {*}$outside -max $output_max [get_ports {resp_valid resp_slot[*] resp_hit[*] resp_last resp_overflow}]
set_output_delay {*}$outside -min $output_min [get_ports {resp_valid resp_slot[*] resp_hit[*] resp_last resp_overflow}]
set_output_delay {*}$outside -max $output_max [get_ports {resp_token_valid resp_token_slot[*] resp_token_overflow}]
set_output_delay {*}$outside -min $output_min [get_ports {resp_token_valid resp_token_slot[*] resp_token_overflow}]
set_input_delay {*}$outside -max $input_max [get_ports resp_ready]
set_input_delay {*}$outside -min $input_min [get_ports resp_ready]

# Event close and release
set_output_delay {*}$outside -max $output_max [get_ports {evt_close evt_close_buffer}]
set_output_delay {*}$outside -min $output_min [get_ports {evt_close evt_close_buffer}]
set_input_delay {*}$outside -max $input_max [get_ports {evt_release evt_release_buffer}]
set_input_delay {*}$outside -min $input_min [get_ports {evt_release evt_release_buffer}]

# Configuration
set_input_delay {*}$outside -max $input_max [get_ports {cfg_valid cfg_write cfg_address[*] cfg_write_data[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {cfg_valid cfg_write cfg_address[*] cfg_write_data[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {cfg_read_data[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {cfg_read_data[*]}]

# Resets
# Both come from the spine's reset pipeline and are synchronous to clk, so they take the data budget.
set_input_delay {*}$outside -max $input_max [get_ports {rst_n cfg_rst_n}]
set_input_delay {*}$outside -min $input_min [get_ports {rst_n cfg_rst_n}]

# Scan
set_input_delay {*}$outside -max $input_max [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]

# Serles-HRU top, functional mode

# Core and APB clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The fakeram macros have a typical view only. They sit inside the partitions, which the top times by their
# own views, so this takes effect only in a flat session that has them loaded.
set typical_only [get_lib_cells -quiet */fakeram*]
if {[llength $typical_only]} {
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late 1.10 $typical_only
}

# Scan control
# Scan is off in this mode, so scan_en and test_mode are held low. The mode sets SCAN_CASE. The flow leaves it
# unset, so that placement and hold repair also see the shift paths through SI and the clock gates' test enable.
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE)} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Hit links
set_input_delay {*}$core -max 555 [get_ports {hit_valid[*] hit_eoe[*] hit_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {hit_valid[*] hit_eoe[*] hit_data[*]}]
# The ready outputs (hit_ready here, road_ready below) reach the link receivers and the pattern bank over the
# same kind of boundary as the fitter, so they take the fitter's 500 ps.
set_output_delay {*}$core -max 500 [get_ports {hit_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {hit_ready[*]}]

# Road input
set_input_delay {*}$core -max 445 [get_ports {road_valid road_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {road_valid road_data[*]}]
set_output_delay {*}$core -max 500 [get_ports road_ready]
set_output_delay {*}$core -min 0 [get_ports road_ready]

# Track fitter
set_output_delay {*}$core -max 500 [get_ports {trk_valid trk_lane[*] trk_done[*]}]
set_output_delay {*}$core -min 0 [get_ports {trk_valid trk_lane[*] trk_done[*]}]
# trk_ready comes from a fitter register over the same boundary as a hit link, so it takes the hit links' 555 ps.
set_input_delay {*}$core -max 555 [get_ports trk_ready]
set_input_delay {*}$core -min 0 [get_ports trk_ready]

# APB
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan
# The chains carry no data here and the chip holds the scan pins still, but the paths into SI and out of each
# chain's last flop are still timed. The scan pins on clk pass straight to the partitions' scan ports, whose
# budget of 650 ps must also hold the crossing, up to 490 ps to the farthest partition (flat timing, SS), so
# these pins take 100 ps. Chain 39 shifts on pclk and keeps 3 ns. Chains 0 to 38 shift on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 100 [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_output_delay {*}$core -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 3000 [get_ports {scan_in[39]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$apb -max 3000 [get_ports {scan_out[39]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[39]}]

# Resets
# rst_n and presetn are asynchronous at the pins and are synchronized inside. The zero input delays give the
# timer a launch clock. Bound every path from the pins to one clk period, which also covers the gate of rst_n
# on hit_ready, road_ready and trk_valid, and drop the hold check, because the synchronizers absorb the release.
# The pins take their clocks without a reference register, because OpenSTA adds that register's latency to
# the launch even where the bound ignores clock latency, which would charge the whole tree to these paths.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
# presetn also holds apb_pready and apb_pslverr low through a gate. Bound that path to one pclk period, of
# which the output delay takes the APB master's 4 ns.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn] -to [get_ports {apb_pready apb_pslverr}]

# APB crossing
# clk and pclk meet only in the request/acknowledge handshake, whose toggles pass two-flop synchronizers and
# whose held words are read two or more cycles later. Bound every path between them to one clk period and
# drop the hold check, rather than cutting them.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Serles-HRU top, scan shift mode

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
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
# Shift holds scan_en and test_mode high, so every flop takes SI and every clock gate stays open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# The tester drives and samples every port 3 ns into the 10 ns shift period, on the clock of the logic behind
# it. Chain 39 and the APB port shift on pclk, everything else on clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[39]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[39]}]
set fixed [get_ports {clk pclk rst_n presetn scan_en test_mode}]
set core_inputs [delete_from_list [all_inputs] [concat $apb_inputs $fixed]]
set core_outputs [delete_from_list [all_outputs] $apb_outputs]

set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max 3000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 3000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Resets
# rst_n and presetn stay asynchronous in shift. The zero input delays give the timer a launch clock. Bound every
# path from the pins, also through their gates on the ready, valid and APB outputs, to one shift period, and drop
# the hold check, because the synchronizers absorb the release.
# The pins take their clocks without a reference register, because OpenSTA adds that register's latency to
# the launch even where the bound ignores clock latency, which would charge the whole tree to these paths.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossing
# The two clocks stay unrelated in shift, and no chain crosses between them. Bound the functional crossing paths
# to one shift period and drop their hold check, rather than cutting them.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Layer partition, timing views

# Core clock
# Only the clock is set here. The top applies its own uncertainty, derates, port budgets, drivers and loads to
# the arcs, and a driving cell on clk would be counted into every arc.
create_clock -name clk -period 1111 [get_ports clk]
set_propagated_clock [get_clocks clk]

# The fakeram macros take 10% where the top applies 5% to the whole view, so their arcs keep the difference.
set_timing_derate -cell_delay -early 0.947 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.048 [get_lib_cells */fakeram*]

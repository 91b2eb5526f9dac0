# Serles-HRU top, timing views

# Core and APB clocks
# Only the clocks are set here. The chip applies its own uncertainty, derates, port budgets, drivers and loads to
# the arcs, and a driving cell on a clock port would be counted into every arc.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk
set_propagated_clock [all_clocks]

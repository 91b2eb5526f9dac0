# Layer partition views for the top

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views
puts "partition views: $::env(PARTITION_ODB) at $corner"

# Read one corner only
# With several corners loaded, write_timing_model gives every view the slow clock-to-output, which hides hold
# misses at the top, so the make rule starts one session a corner.
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[0-2\]*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(PARTITION_ODB)

# Constrain the clock alone
# The partition's own SDC sets a driving cell on clk, which write_timing_model would count into every arc
# (about 25 ps). The top applies its own derates, uncertainty and port budgets to these arcs.
create_clock -name clk -period 1111 [get_ports clk]
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the timing model
write_timing_model -library_name hru_layer_$corner -cell_name hru_layer $views/hru_layer_$corner.lib

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/hru_layer.lef
}
puts "partition views: written to $views"

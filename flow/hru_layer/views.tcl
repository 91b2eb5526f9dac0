# Layer partition views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/session.tcl

# Read one corner only
# With several corners loaded, write_timing_model gives every view the slow clock-to-output, which hides hold
# misses at the top, so the make rule starts one session a corner.
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
puts "hru_layer views: corner $corner"
source $::env(PLATFORM_TCL)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_constraints $flow_dir/views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write the timing model
file mkdir $views
write_timing_model -library_name hru_layer_$corner -cell_name hru_layer $views/hru_layer_$corner.lib
puts "hru_layer views: wrote $views/hru_layer_$corner.lib"

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/hru_layer.lef
  puts "hru_layer views: wrote $views/hru_layer.lef"
}

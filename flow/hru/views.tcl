# Top views

set flow [file dirname [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(HRU_BUILD)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views
puts "hru views: corner $corner"

# Read one corner only
# With several corners loaded, write_timing_model gives every view the slow clock-to-output, which hides hold
# misses at the chip, so the make rule starts one session a corner.
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[0-2\]*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $::env(HRU_VIEWS)/hru_layer_$corner.lib
read_db $build/6_final.odb
read_sdc $flow/views.sdc
read_spef $build/6_final.spef

# Write the timing model
write_timing_model -library_name hru_$corner -cell_name hru $views/hru_$corner.lib
puts "hru views: wrote $views/hru_$corner.lib"

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/hru.lef
  puts "hru views: wrote $views/hru.lef"
}

# Resolved constraints for hand-off

# Read the slow corner
# The port budgets in the project's constraints count from the layout's mean clock arrival, so they are resolved
# here on the routed database at the slow corner, and the written file holds plain numbers.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2\[0-2\]*.lib*]] {
    read_liberty $lib
  }
}
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_db $::env(SDC_ODB)
read_spef $::env(SDC_SPEF)

# Read the mode's constraints with the clock tree built
set ::clock_tree_built 1
foreach file $::env(SDC_FILES) {
  puts "write_sdc: reading $file"
  read_sdc $file
}
set_propagated_clock [all_clocks]

# Write them
write_sdc -no_timestamp $::env(SDC_OUT)
puts "write_sdc: wrote $::env(SDC_OUT)"

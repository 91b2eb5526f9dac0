# Slow-corner timing libraries

set platform $::env(FLOW_HOME)/platforms/asap7

foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2\[0-2\]*.lib*]] {
    read_liberty $lib
  }
}

# The partition's own view at this corner
read_liberty $::env(HRU_VIEWS)/hru_layer_SS.lib

# Spine cell count

# Point the shared counter at the top's netlist and views
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(TECH_LEF) $platform/lef/asap7_tech_1x_201209.lef
set ::env(SC_LEF) $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
set ::env(ADDITIONAL_LEFS) [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $::env(HRU_VIEWS)/hru_layer.lef]
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2\[0-2\]*.lib*]]
}
set ::env(LIB_FILES) [concat $libs $::env(HRU_VIEWS)/hru_layer_SS.lib]
set ::env(RESULTS_DIR) $::env(HRU_SYNTH_RESULTS)
set ::env(DESIGN_NAME) hru

source [file dirname [info script]]/../common/count_cells.tcl

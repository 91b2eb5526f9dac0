# Layer partition power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/session.tcl
source $flow_dir/settings.tcl

read_db $::env(RESULTS_DIR)/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid, with its M6 straps as the block pins
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memory grid
# The SRAMs' supply pins are M4 strips across the whole macro, so closer M5 straps over them are joined to M6.
define_pdn_grid -name memories -macro -cells {fakeram7_256x32 fakeram_256x128} -halo "$macro_row_halo $macro_row_halo"
add_pdn_stripe -grid memories -layer M5 -width $m5_width -spacing $m5_spacing -pitch $memory_m5_pitch \
  -offset $memory_m5_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Keep the supply pins on M6 alone. Because the core fills the die, the grid also gives each M1 and M2 rail a
# pin where it meets the east and west edges, and the top would take them for supply pins in the abstract.
foreach net_name {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $net_name]
  set kept {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  foreach shape $kept {
    odb::dbBox_create $pin {*}$shape
  }
  $pin setPlacementStatus FIRM
}

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn $::env(SDC_FILE)

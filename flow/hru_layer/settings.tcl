# Layer partition flow settings

# Floorplan
# Die and core are one 2:1 outline of 326 rows, the smallest that holds the 84 um table macro with its halo.
set die_width 176.04
set die_height 88.02
set site asap7sc7p5t
set grid 8.64
set row_min_width 14.0
set tap_distance 25

# Macro slots
# Instances of each master fill its slots in name order, so bank b and table t land in the same place in
# every build. A slot is {x y orientation {left bottom right top halo}}. Each mirrored column faces its pins
# (M4, on the macro's west edge) east into the channel it shares with the next column. Halos are 0 um where
# macros stand back to back or nearly abut in a column. The upper banks stand 0.096 um (two M4 tracks) above the
# lower ones, because a bank's lowest M4 pin lies 0.048 um above its edge and the spacing rule wants 0.072 um to
# the next bank's obstruction.
set macro_slots {
  fakeram7_256x32 {
    {69.12 44.256 MY {2 0 2 2}}
    {69.12 2.16 MY {2 2 2 0}}
    {103.68 44.256 R0 {2 0 0 2}}
    {103.68 2.16 R0 {2 2 0 0}}
  }
  fakeram_256x128 {
    {112.32 2.16 MY {0 2 2 2}}
    {155.52 2.16 R0 {2 2 2 2}}
  }
}
set macro_row_halo 2.0

# Ports
set pin_file [file join [file dirname [info script]] pins.txt]
set pin_edge west
set pin_layers {M4 M6}
set pin_pitch 0.432
set pin_group_gap 2
set pin_center clk
set pin_depth 0.192

# Power grid
set supply_pin_layer M6
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 4.32
set m5_offset 1.08
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 4.32
set m6_offset 0.864
set memory_m5_pitch 2.16
set memory_m5_offset 0.54

# Placement
set place_density 0.55
set setup_margin 0.0

# Scan
set scan_clock clk
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 4
set scan_strip_height 5.4

# Routing
set min_routing_layer M2
set max_routing_layer M6

# Targets
# Utilization below the plan's 50% is reported, not failed. Above 65% of the core the rows beside the macros
# would be over 60% full at placement, and the clock tree and hold buffers add 7 to 10 points before routing,
# past the 68% at which a block on four routing layers has been seen to route clean.
set top_routing_layer M6
set utilization_target 50.0
set utilization_ceiling 65.0
set slvt_limit 25.0

# Clock tree
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M6, so CTS and every later
# estimate use M5's own RC.
set clock_wire_layer M5
set clock_routing_layers M4-M6
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_wire 50.0
set port_arrival_limit 30.0

# Repair after the tree
# Hold keeps 16 ps in hand, because the flow's global-route parasitics read fast-corner hold about 6 ps better
# than sign-off's extraction, and flat timing at the top reads hold inside a partition 4 to 6 ps worse again.
# Every scan hop is a direct QN to SI connection, so nearly every register takes a hold buffer, past the
# repair's default cap of 20% of the cells.
set hold_margin 16.0
set hold_buffer_percent 40
set repair_setup_margin 10.0

# Routing stage
# Detailed routing starts only when global route leaves no worse slack than these (ps), at either corner.
set route_setup_floor -20.0
set route_hold_floor -5.0
set routing_adjustment 0.25

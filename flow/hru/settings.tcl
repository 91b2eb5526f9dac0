# Top flow settings

# Floorplan
# Two columns of 176.04 um partitions abut a 60.48 um spine, with 5.40 um to the side edges, so the die is
# 423.36 um wide. Four rows at a pitch of 95.04 um (88.02 um partitions, 7.02 um channels), with 8.64 um below
# the first row and above the last, make it 390.42 um high, 1446 rows of 0.27 um. Origins, the row pitch and the
# spine width lie on the 8.64 um grid, the common multiple of the row height, the site and every routing pitch.
set die_width 423.36
set die_height 390.42
set core_margin 0.54
set site asap7sc7p5t
set grid 8.64
set spine_width 60.48
set row_pitch 95.04
set first_row 8.64
set row_halo 2.16
set max_channel 10.0

# Sensor keep-out
set sensor_size {28 36}
set sensor_halo 4
set sensor_height 0.4
set sensor_layers {M1 M2 M3 M4 M5 M6 M7}
# Rows this close to the keep-out (um) are split round it, since their rails get no via to the M5 straps
set keepout_rail_gap 0.55

# Ports
set pin_layer M5
set pin_tracks 2
set pin_size {0.024 0.192}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set mesh_width 1.6
set mesh_pitch 8.64

# Placement
set place_density 0.6
set boundary_inset 2.0
set max_fanout 24
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Scan
set scan_enable scan_en
set core_chains 7
set core_first_chain 32
set apb_chains 1
set apb_first_chain 39

# Routing
set min_routing_layer M2
set max_routing_layer M7
set clock_routing_layers M4-M7
# Nets from trk_ready to its capture registers whose pins span more than this (um) keep double spacing
set spaced_span 30.0
set routing_adjustment 0.25

set grt_slew_margin 20

# Engineering change on the routed database
# Hold keeps 5 ps in hand against the extraction, which sign-off repeats.
set eco_slew_margin 10
set eco_setup_margin 5.0
set eco_hold_margin 5.0
set eco_hold_buffer_percent 5

# Detailed routing starts only when global route leaves no worse slack than these (ps), at either corner.
# Routing lost 35 ps of setup on trk_ready's path (run T6), so setup must be met here.
set route_setup_floor 0.0
set route_hold_floor -5.0

# Targets
set slvt_limit 25.0

# Clock tree
# The trunk runs down the spine axis from a root buffer near the clk pin. Trunk and tap buffers are strong
# enough to drive a channel's length of wire with a sharp edge. The platform estimates clock wires at a flat
# 51 ohm/um, so every estimate after the tree uses M5's own RC.
set clock_wire_layer M5
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_root_depth 6.0
set trunk_keepout_gap 2.16
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_delay_buffer BUFx2_ASAP7_75t_L
set port_arrival_limit 30.0

# Repair after the tree
# Port paths count from a reference register's clock, which gets no reconvergence credit, so every input
# needs hold delay for the derates on the whole insertion. The stock cap of 20% new buffers is too low for that.
set hold_margin 15.0
set hold_buffer_percent 40
set repair_setup_margin 10.0
# trk_ready's capture registers take this much more setup margin at global route (see grt.tcl)
set trk_setup_extra 35.0

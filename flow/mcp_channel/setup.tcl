# floorplan
set core_utilization 0.63
set die_height 204.0
set core_margin 1.08
set macro_halo 2.0
set macro_gap 20.0
set register_file_gap 2.0
set pin_edge_clearance 4.0
# port buffers within this distance of their pins
set port_buffer_reach 30.0
set tap_distance 25.0

# pins
# up_ ports face east in the block's own frame, dn_ ports west
set chain_pin_layers {M4 M6}
set chain_pin_track_step 2
set chain_pin_end_margin 2.0
set pass_registers {u_pass_down.* u_pass_up.*}
set pass_band 16.0
set side_pin_layer M5
set side_pin_step 0.48
set side_pin_margin 10.0
set north_pins {clk rst_n chan_id* ring_*}
set south_pins {test_mode scan_en mbist_en scan_in* scan_out*}

# power grid
# At 2.2 W/mm2 the shadow register files set the drop, each drawing about 6.5 mW through its M4 straps
# (4.19% in R14). They get M5 and M6 straps of their own, and the core M5 and M6 half the pitch. Denser
# grids left router violations beside the memories' pin edges, and M6 over the files led a memory output
# round them (-77 ps), until the placer was kept back from the pin edges (R17). M7, which carries no
# signals here, takes half the pitch as well.
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.7
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 5.4
set register_file_m5_width 0.12
set register_file_m5_pitch 0.54
set register_file_m6_width 0.288
set register_file_m6_pitch 2.16

# placement
set place_density 0.70
set max_wire_length 100
set setup_margin 20
set min_routing_layer M2
set max_routing_layer M6
set clock_min_layer M4

# scan
set scan_chain_count 8
set scan_chain_limit 2500
set scan_exclude {}

# clock tree
# Clock buffers are LVT, which keeps the insertion delay and the share of it that varies with the derates low.
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 40
set cts_max_skew 30
set memory_clock_buffer BUFx4_ASAP7_75t_L
# The register files' clock pins lie on the die's edge rows, where two clock buffers side by side were
# the worst points of VDD once the files' own grid was dense.
set memory_clock_inset 5.4
set hold_margin 10

# global route and ECO
# the ECO stage moves the second clock buffer of each register file this far out from the first
set memory_clock_spread 3.24
set route_hold_margin 10
# Sign-off read the worst end 6.5 ps below the flow's own extraction, so the ECO aims 15 ps above it.
set eco_setup_margin 15

# routing
set route_time_limit 1200
set route_rounds 2
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

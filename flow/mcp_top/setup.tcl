# floorplan
set core_utilization 0.63
set core_margin 1.08
set strip_height 7.104
set channel_width 10.0
set end_width 10.0
set partition_grid 0.432
set macro_halo 2.0
# The core grid's straps stop this far outside each partition. Without it they ran on into the band at
# the partition's edge that its abstract draws in detail, and an M6 strap ended 35 nm from a partition wire.
set partition_strap_halo 0.5
set tap_distance 25.0
set partitions {0 R0 1 R0 top - 2 MY 3 MY}

# pins
set north_pins {axi_*}
set south_pins {d2d_*}
set west_pins {rst_n ring_* test_mode scan_en mbist_en scan_clk* scan_in* scan_out*}
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}

# power grid
# The top's M3 is a quarter used, so M5 takes half the pitch and its via stacks, which brought the drop
# along the rails down most, and M7 takes half the pitch too: the R14 layout read 0.96% on VSS and 0.82%
# on VDD in place of 1.95% and 1.59%. M6 at half the pitch as well (0.72%) left 60 router violations,
# 43 of them at the M6 chain pins of u_chan0's west edge.
set rail_width 0.018
set m5_width 0.216
set m5_pitch 2.7
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 5.4
set bump_pitch 50.0
set bump_origin 25.0
set bump_pad 16.0
set m8_width 1.6
set m8_pitch [expr {$bump_pitch / 9}]
set m9_width 1.6
set m9_pitch [expr {$bump_pitch / 9}]

# placement
set place_density 0.70
set setup_margin 20
set min_routing_layer M2
set max_routing_layer M7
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
set memory_clock_inset 0.0
set hold_margin 5

# partition clock balance
set clock_root_clearance 15.0
set branch_buffer BUFx12f_ASAP7_75t_L
set branch_spacing 90.0
set register_clock_roots {u_top_clkmux.u_mux}
set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 10

# shift clock balance
# In shift mode the ring station runs on the same scan clock as the core registers, and its chain joins
# theirs, so its root stands beside the core root and its tree is delayed to end where theirs does.
set shift_balanced_roots {u_ring_clkmux.u_mux ring_clk}
set shift_root_offset 4.0
set cts_gate_copies 0

# global route and ECO
# Hold is repaired to the bare limit on routed wires, and only at ends that miss it, since padding there
# adds thousands of buffers to ends that already meet hold, and the d2d_rx inputs leave no room for it at SS.
set route_hold_margin 0
set hold_padding 0
# The d2d_rx buffers become SLVT in the ECO stage, which leaves room at SS for a hold margin there that
# covers the sign-off extraction.
set window_ports {d2d_rx* d2d_link_up}
set eco_hold_margin 3
# routing took up to 5 ps of setup from the window ends that the mend left at 5 ps
set window_setup_margin 10
set eco_setup_margin 5
# Sign-off read the window ends up to 5.2 ps worse in setup than the flow (R25), and 2.1 ps worse in hold
# at one end whose flop the mend had swapped (R26). A second round on the routed layout takes the ends
# that the first round's routing moved.
set routed_mend_rounds 2
set routed_setup_margin 7
set routed_hold_margin 4
# With the partition's response ports about 130 ps later in its R28 views, four response line registers of
# the west chain end missed setup by up to 10.8 ps after the ECO, and three d2d_tx_flit ports by up to
# 2.4 ps. Registers short of setup on the routed layout take a later clock where their hold in every mode
# keeps more than the clock buffer's delay at FF and the margin (about 12 ps), and the paths they launch
# 30 ps, and output port buffers the next size.
set routed_clock_room {12 30}
# The last buffers of some chains stand far from their west-edge scan_out pins, and sign-off read up to
# 325.8 ps of slew at two of them against 320 ps (R19), where the flow's own extraction read less. Port
# buffers over this flow slew are upsized in the ECO stage.
set port_buffer_slew_limit 280
set port_buffer_upsize {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
# Setup repair in the routing stage takes the clock muxes' select inverters down to INVx1 as loads off a
# critical net. The top's select wire runs 122 um to its first buffer, and sign-off then read 328.8 ps of
# slew at the inverter and 333.5 ps at that buffer against 320 ps at SS (R26), which design repair here,
# with both corners loaded, did not report. The ECO stage gives them back the RTL's INVx2.
set eco_restore_masters {*clkmux.u_sel_inv INVx2_ASAP7_75t_R}

# routing
set route_time_limit 1200
set route_rounds 2
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

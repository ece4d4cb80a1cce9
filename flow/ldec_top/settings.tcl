# OUTLINE
# The width is a multiple of 0.432 um (site and M3 to M5 tracks), the height
# of 2.16 um (row height and M4 pitch).
set die_width   542.160
set die_height  410.400
set core_margin 1.08

# TILES
set tile_master     ldec_tile
set tile_columns    4
set tile_west       11.664
set tile_gap        11.664
set tile_south_y    6.480
set spine_height    56.160
set tile_halo       1.0

# PHY
# The PHY's origin sits on the M7 grid (0.064 um) and the M4 grid (0.048 um),
# so its stripes and pins land on tracks.
set phy_master      rx_phy
set phy_grid        0.192
set phy_x           1.152
set phy_halo        1.0
set phy_bump_cut    40.0
set capture_pattern {^u_rx_capture\.}
set capture_width   20.0

# SPINE STAGES
set stage_pattern   {u_spine_(west|east)_([0-9]+)\.}
set stage_width     30.0
set stage_depth     7.0
set router_x        160.0

# PINS
# West pins sit in the spine band beside the PHY, whose body blocks the
# edge between them. Scan ports follow the tiles of their chains.
set west_north_pins {clk axi_clk rst_n axi_rst_n scan_en}
set west_south_pins {
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
}
set east_pins {
    res_* s_axi_*
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
}
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# TAPS
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set rail_width    0.018
set m5_width      0.12
set m5_spacing    0.072
set m5_pitch      5.4
set m6_width      0.288
set m6_spacing    0.096
set m6_pitch      5.4
set m7_width      0.544
set m7_pitch      8.192
# Straps of 1.0 um and wider need 1.0 um of space on M8 and M9.
set m8_width      1.6
set m8_pitch      5.4
set m9_width      1.6
set m9_pitch      5.4
set bump_pitch    40.0
set bump_size     16.0

# SCAN
set scan_swaps {
    DFFHQNx1_ASAP7_75t_* SDFHx1_ASAP7_75t_
    DFFHQNx2_ASAP7_75t_* SDFHx2_ASAP7_75t_
    DFFHQNx3_ASAP7_75t_* SDFHx3_ASAP7_75t_
}
set scan_mux_flops  {DFFASRHQNx1_ASAP7_75t_*}
set scan_mux_master AO22x1_ASAP7_75t_R
set scan_inv_master INVx2_ASAP7_75t_R
set sync_first_stage {*meta*}
set scan_columns    4

# PLACEMENT
set min_layer       M2
set max_layer       M7
set place_density   0.35
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root    BUFx16f_ASAP7_75t_SL
set clock_skew    40
set trunk_layers  M6-M7

# The PHY's 110 ps internal insertion is not in its view, so its clock pin is
# hung on the tree by hand that much ahead of the mean flop arrival, and at
# least the margin inside its limit.
set phy_clock_pin    clk
set phy_clock_buffer BUFx4_ASAP7_75t_SL
set phy_clock_net    phy_clock
set phy_insertion    110
set phy_pin_limit    485
set phy_pin_margin   30
set phy_tap_delay    25

# axi_clk is delayed at its root in steps of about one buffer.
set axi_delay_buffer BUFx4_ASAP7_75t_SL
set axi_delay_step   20

# HOLD
set hold_margin 15

# ROUTING
set route_adjustment 0.25
set route_setup_margin 10
# The spine is mostly empty, and plain fillers alone would take about 1.5 million cells.
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx10_ASAP7_75t_L DECAPx10_ASAP7_75t_SL}
set fill_cells {
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# SPARE CELLS
# The spine is placed at a low density, so the groups can sit closer than in the tile.
source [file join [file dirname [info script]] .. common spare_group.tcl]
set spare_min_groups      14
# At 22 um release 3.0's placement needed 19 groups, 2.09% of the cells. At 24 um 18 groups reach
# every flop (largest distance 26.1 um, under the 30 um rule) and keep the share under 2%.
set spare_place_reach     24.0
set spare_step            1.08
set spare_row_step        4
set spare_bin             2.16
set spare_spacing         10.0
# Spread groups keep to the spine logic.
set spare_spread_near_flops 1
set spare_macro_clearance 1.0

# METAL-ONLY ECO
# Changed nets are routed no higher than M4, so the masks of M5 and up stay.
set eco_max_layer M4

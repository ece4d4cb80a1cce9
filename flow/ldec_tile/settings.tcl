# OUTLINE
# The height follows from the netlist's area after scan at the target utilization, unless it is given.
# It is given since release 3.0, whose clock gates took out the enable multiplexers: the outline of
# releases 2.0 to 2.2 stays, and so does the top's floorplan.
set die_width          120.96
set die_height         170.64
set core_margin        1.08
set target_utilization 0.54

# MACRO ROW
set bank_master  fakeram_256x128
set log_master   fakeram_256x64
set back_gap     1.5
set south_gap    1.08
set macro_halo   1.0

# PINS
set pin_edge       top
set pin_layers     {M5 M3}
set pin_span       0.6
set pin_depth      0.4
# The clock enters near the middle of the row, between the beat and register groups.
set pin_groups {
    scan_en scan_in* scan_out*
    in_valid in_ready in_data*
    reg_req reg_write reg_addr*
    clk rst_n
    reg_wdata* reg_ack reg_rdata*
    res_valid res_ready res_data*
}

# TAPS AND GRID
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_width   0.018
set m5_width     0.12
set m5_spacing   0.072
set m5_pitch     5.4
set m6_width     0.288
set m6_spacing   0.096
set m6_pitch     5.4
set sram_strap_pitch 4.32

# SCAN
set scan_chains     4
set scan_swaps {
    DFFHQNx1_ASAP7_75t_* SDFHx1_ASAP7_75t_
    DFFHQNx2_ASAP7_75t_* SDFHx2_ASAP7_75t_
    DFFHQNx3_ASAP7_75t_* SDFHx3_ASAP7_75t_
}
set scan_mux_flops  {DFFASRHQNx1_ASAP7_75t_*}
set scan_mux_master AO22x1_ASAP7_75t_R
set scan_inv_master INVx2_ASAP7_75t_R
set sync_first_stage {*meta*}

# PLACEMENT
set min_layer       M2
set max_layer       M6
set place_density   0.62

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root    BUFx16f_ASAP7_75t_SL
set clock_skew    50

# HOLD
# Hold inside the tile reads 4 to 6 ps worse in flat timing of the top, so it is repaired to 10 ps.
set hold_margin 10

# ROUTING
set route_adjustment 0.25
set route_setup_margin 10
# Plain fillers only. They carry nothing but the rails, so they can go in after routing without
# breaking spacing to the wires.
set decap_cells {}
# Each threshold voltage needs fillers of its own implant.
set fill_cells {
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# SPARE CELLS
source [file join [file dirname [info script]] .. common spare_group.tcl]
set spare_min_groups      40
set spare_place_reach     22.0
set spare_step            1.08
set spare_row_step        4
set spare_bin             2.16
set spare_spacing         10.0
# Spread groups may go anywhere in the standard-cell area.
set spare_spread_near_flops 0
set spare_macro_clearance 0.0

# design
set top atrium
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

# floorplan: core and die. The core side was derived from the first
# synthesis, 30.24 um steps at 53 %, and is held there: the die-area goal
# allows no larger die. The repairs of revision C start it at 56.2 %, so
# the floorplan stops when the cells fill it past 3.5 points over 53 %.
set core_utilization 0.53
set core_utilization_slack 0.035
set core_side 2237.76
set core_to_pads 60.0
set pad_depth 180.0
set pad_width 80.0
# the pads stand in from the die edge by a 70 um bond pad and the seal ring's space
set bond_and_seal 140.0

# floorplan: tiles and strips, in um from the core edges
set west_band 70.0
set south_band 70.0
set north_strip 290.0
set east_column 160.0
set sram_column 785.0
set sram_channel 40.0
set sram_halo 20.0
set mouth_depth 40.0
set min_band_height 350.0
set min_middle_column 200.0

# floorplan: pad order, west and east from south to north, south and north from west to east
set pads_west {
    u_pad_adc_clk
    u_pad_vdd_w0 u_pad_vss_w0
    u_pad_adc1_data_6 u_pad_adc1_data_5 u_pad_adc1_data_4 u_pad_adc1_data_3
    u_pad_adc1_data_2 u_pad_adc1_data_1 u_pad_adc1_data_0
    u_pad_iovdd_w u_pad_iovss_w
    u_pad_adc0_data_6 u_pad_adc0_data_5 u_pad_adc0_data_4 u_pad_adc0_data_3
    u_pad_adc0_data_2 u_pad_adc0_data_1 u_pad_adc0_data_0
    u_pad_vdd_w1 u_pad_vss_w1
}
set pads_south {
    u_pad_vdd_s0 u_pad_vss_s0
    u_pad_adc2_data_6 u_pad_adc2_data_5 u_pad_adc2_data_4 u_pad_adc2_data_3
    u_pad_adc2_data_2 u_pad_adc2_data_1 u_pad_adc2_data_0
    u_pad_iovdd_s u_pad_iovss_s
    u_pad_adc3_data_6 u_pad_adc3_data_5 u_pad_adc3_data_4 u_pad_adc3_data_3
    u_pad_adc3_data_2 u_pad_adc3_data_1 u_pad_adc3_data_0
    u_pad_vdd_s1 u_pad_vss_s1
}
set pads_east {
    u_pad_link_out_data_15 u_pad_link_out_data_14 u_pad_link_out_data_13 u_pad_link_out_data_12
    u_pad_link_out_data_11 u_pad_link_out_data_10 u_pad_link_out_data_9 u_pad_link_out_data_8
    u_pad_iovdd_e u_pad_iovss_e
    u_pad_vdd_e0 u_pad_vss_e0
    u_pad_link_out_data_7 u_pad_link_out_data_6 u_pad_link_out_data_5 u_pad_link_out_data_4
    u_pad_link_out_data_3 u_pad_link_out_data_2 u_pad_link_out_data_1 u_pad_link_out_data_0
    u_pad_link_out_valid u_pad_link_out_ready
}
set pads_north {
    u_pad_test_mode u_pad_scan_en u_pad_mbist_start u_pad_mbist_done u_pad_mbist_fail
    u_pad_iovdd_n u_pad_iovss_n
    u_pad_rst_n u_pad_flash_gate
    u_pad_vdd_n0 u_pad_vss_n0
    u_pad_core_clk u_pad_link_in_valid
    u_pad_link_in_data_7 u_pad_link_in_data_6 u_pad_link_in_data_5 u_pad_link_in_data_4
    u_pad_link_in_data_3 u_pad_link_in_data_2 u_pad_link_in_data_1 u_pad_link_in_data_0
    u_pad_link_clk
}
set pad_corner sg13g2_Corner
set pad_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# floorplan: routing
set signal_layer_min Metal2
set signal_layer_max Metal5
set track_x_pitch 0.48
set track_y_pitch 0.42

# power grid
set rail_width 0.44
set ring_width 20.0
set ring_spacing 5.0
set ring_offset 5.0
set tm1_width 3.0
set tm1_pitch 50.4
set tm1_offset 6.3
set tm2_width 8.0
set tm2_pitch 75.6
set tm2_offset 18.9
set sram_strap_width 2.0
set sram_strap_pitch 30.0
set sram_strap_offset 6.0

# scan
set scan_map {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_pad u_pad_scan_en
set scan_chains 8

# placement
set place_density 0.55
set ocv_derate 0.05
set max_band_density 0.60

# placement and decap: strips of rows before each SRAM pin edge, past the
# halo, which decap fills first, and the SRAMs that draw the most, the
# residual buffers, with their enable high in about three cycles of four in
# a flash burst. Decap also fills the rows all round these, and placement
# holds the strips before them to sram_strip_density.
set sram_strip_depth 60.0
set busy_srams {u_core.u_ch?.u_buffers.u_residual.u_mem}
set sram_strip_density 0.4

# ADC capture bands beside the west and south pads: their depth from the core
# edge, up to the SRAM halos, and how far past the last ADC pad they reach
set capture_band_depth 50.0
set capture_band_reach 40.0
set dont_use_cells {
    sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_df* sg13g2_dl* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# metal options of the REVISION register: the first group's place in um from
# the core's lower-left corner, in the north strip east of the record SRAM,
# and the pitch of the groups along the row
set metal_option_origin {1000.0 2180.0}
set metal_option_pitch 20.0

# spare cells: one group at each point of a grid over the core
set spare_pitch 300.0
set spare_mix {
    sg13g2_inv_2 2 sg13g2_buf_2 1 sg13g2_buf_4 1
    sg13g2_nand2_1 2 sg13g2_nand3_1 1 sg13g2_nor2_1 2 sg13g2_nor3_1 1
    sg13g2_a21oi_1 1 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1
    sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1
    sg13g2_antennanp 2
}
set spare_flop_master sg13g2_sdfrbpq_1
set spare_tie_fanout 8
set link_rx_reach 400.0
set spare_clock_reach 200.0
set spare_reach 225.0

# decap: cells with their capacitance in fF at 1.2 V and 25 C (flow/decap_capacitance.py)
set decap_cells {sg13g2_decap_8 35.9 sg13g2_decap_4 17.9}
set decap_hold_share 0.25

# decap: the share of each gap in the SRAM strips kept for hold buffers of
# the SRAM inputs
set sram_strip_hold_share 0.1

# hold at the input ports: the floor that every port path keeps at sign-off,
# and the margin that the ECO stage repairs them to
set port_hold_min 0.1
set port_hold_margin 0.25
# the link inputs' paths run through long chains of hold buffers at the
# link_clk tree's 1 ns insertion; on r45 a link_out_ready path repaired to
# 0.25 ns at the global route's estimate kept 0.178 ns on the routed
# extraction and 0.099 ns on the sign-off's (fast, 5% OCV)
set link_hold_margin 0.35

# setup and hold that each ADC input group keeps in func and mbist
set adc_port_margin 0.5

# setup: the slack that the repairs after the clock trees and after the
# global route aim at, above the sign-off's floor of 0; the sections'
# pole and zero products, left unrepaired, kept 0.649 ns on r44 and
# 0.576 ns on r46 at slow, and the restorer's change may not take the
# design's worst below the latter
set setup_margin 0.7

# in shift and capture, the mean clock arrival of each tree's rising-edge
# registers against the core_clk registers'
set test_tree_offset_max 0.15

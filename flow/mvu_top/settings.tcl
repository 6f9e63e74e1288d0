# Top-level layout settings, by stage

# kit
set kit_dir build/kit
set threads 8
set corner_slow slow_1p08V_125C
set corner_typical typ_1p20V_25C
set corner_fast fast_1p32V_m40C
set site CoreSite
# Sizing keeps every flop on the one scan flop, so its larger twins stay out too.
set layout_dont_use {
    sg13g2_dfrbp_* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sdfrbpq_2 sg13g2_sdfrbp_* sg13g2_sdfbbp_1
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_decap_* sg13g2_fill_*
}
set min_signal_layer Metal2
set max_signal_layer TopMetal1

# partition views
set partition_master mvu_stripe
set partition_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# floorplan
set die_margin 20.0
set partition_channel 40.0
set partition_keepout 10.0
# 34 rows of 3.78 um make the band of about 130 um
set band_rows 34
set north_pin_layer Metal4
set side_pin_layer Metal3
set pin_spacing 1.0
set ring_pin_span 300.0
set scan_pin_span 60.0
set track_pitch_x 0.48
set track_pitch_y 0.42

# power grid
set rail_width 0.44
set top1_strap_width 2.2
set top1_strap_pitch 75.6
set top1_strap_offset 13.6
set top2_strap_width 4.0
set top2_strap_pitch 60.0
set top2_strap_offset 20.0
set top2_bridge_most 3.0

# scan
set scan_flop sg13g2_sdfrbpq_1
# plain flop pin to scan flop pin
set scan_flop_pins {D D CLK CLK RESET_B RESET_B Q Q}
set scan_data_pin SCD
set scan_enable_pin SCE
# chains of the top's own flops: index, clock, stretch of the band
set top_scan_chains {
    16 clk      west
    17 clk      east
    18 ring_clk middle
}
set sync_first_stage_pattern {*stage1*}
set scan_column_width 20.0

# placement
set place_density 0.55
set place_seed 1

# timing repair
set max_wire_length 1500
set setup_margin 0.0

# placed timing report
set report_derate 0.05
set report_setup_uncertainty 0.25

# clock trees and the repair after them
# The kit's fanout limit of 8 holds for the tree's leaves too.
set clock_leaf_fanout 8
set clock_max_skew 0.2
set port_buffer sg13g2_buf_4
# Sign-off extracts the slow corner with about 11% more wire capacitance than the layout's
# own extraction, which costs the long band routes up to 0.5 ns, so setup keeps 0.4 ns in hand.
set clock_setup_margin 0.4
set clock_hold_margin 0.05
# The same wires take slews and loads about a tenth over the layout's own reading.
set slew_margin 20
set cap_margin 20
set partition_clock_driver sg13g2_buf_8
set partition_clock_delay sg13g2_buf_1
set partition_clock_step 0.1
set partition_clock_most_stages 20

# global routing
set diode_cell sg13g2_antennanp
set diode_pin A
# Metal2 carries the drops to pins, so it keeps more in hand than the layers of the long runs.
set route_layer_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set route_setup_margin 0.4
set route_hold_margin 0.05

# detailed routing and fill
set antenna_ratio_margin 10
set route_seed 1
# Decap cells break the kit's Metal1 spacing rule, so only plain fill is used.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# metal fill
# Each partition keeps its fill 2 um inside its edge, 3 um on the top metals, so the top
# keeps as far outside, and fill on either side clears the other by twice the kit's spacing.
set partition_fill_keepout 2.0
set partition_top_fill_keepout 3.0
set top2_fill_clearance 4.0
set top2_fill_width 10.0
set top2_fill_height 7.5
set top2_fill_space 3.0
set top2_fill_edge 3.0

# hold ECO
# Flat timing reads hold at the top's data inputs 0.13 ns below the top's own reading at
# the fast corner, and the ECO lowers their minimum input delay by 0.15 ns.
set eco_input_hold_offset 0.15

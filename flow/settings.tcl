# Flow settings by stage, read by synthesis and by every layout stage

# kit
set kit_dir build/kit
set threads 8
set corner_slow slow_1p08V_125C
set site CoreSite
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set field_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_masters [list $bank_master $field_master]

# synthesis
# Flops with QN and scan flops stay out, because every flop is swapped to the one scan flop later.
set synth_dont_use {
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf*
    sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# layout cells
set layout_dont_use {
    sg13g2_dfrbp_* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_decap_* sg13g2_fill_*
}

# floorplan
set target_utilization 0.53
# Cells grew from 727,440 um2 after synthesis (flops at the scan flop's size) to
# 834,192 um2 routed in the first full pass, by 1.147.
set cell_growth 1.147
set core_aspect 0.75
set core_margin 10.0
# Each channel carries the 282 signals of its two banks out on Metal3 and Metal5. At
# 80 um the global route overflowed at the channels' mouths, and 110 um left the
# fewest tracks over at the column's corners.
set bank_channel 110.0
set field_channel 40.0
set macro_gap 11.34
set macro_halo 10.0
set lane_width 60.0
set lane_reach 40.0
set field_orientation MX
set bank_orientations {R0 MX R0 MX}
set read_datapath_cells {u_store.* g_stream* u_frame_window.* u_luma.* luma_* u_schedule.*}
set read_datapath_utilization 0.62
set pin_layer Metal4
set pin_spacing 2.0

# tracks, as the cells' grid of 0.48 by 0.42 um
set track_pitch_x 0.48
set track_pitch_y 0.42

# power grid
set rail_width 0.44
# The Metal5 straps sit midway between two rails (the offset is to a strap's centre,
# half a row). Wider or off-centre straps block the rails' via stacks to TopMetal1, and
# the grid then leaves whole rails open or breaks Metal5 spacing at the stacks.
set strap5_width 1.4
set strap5_pitch 30.24
set strap5_offset 1.89
set strap_top_width 2.2
set strap_top_pitch 75.6

# placement
set place_density 0.60
set min_signal_layer Metal2
set max_signal_layer Metal5
set place_seed 1

# scan
set scan_flop sg13g2_sdfrbpq_1
set plain_flops {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set scan_chains 4
set scan_row_band 20.0
set scan_not_last {}

# timing repair
set setup_margin 0.0
set max_wire_length 400

# corners after placement
set corner_suffix {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}

# clock tree
set tree_cluster_size 8
set mouth_offset 5.0
set bank_clock_offset 0.5
set bank_clock_tolerance 0.05
set bank_clock_buffer sg13g2_buf_8
set bank_clock_channel_buffer sg13g2_buf_4
set bank_clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

# repair after the tree
# The registers keep 0.03 ns of hold in hand. The macros keep 0.1 ns, which the layout
# SDC adds as hold uncertainty at their clock pins; kept everywhere, that margin cost
# 939 hold buffers (6,800 um2, a quarter of a point of utilization).
set hold_margin 0.03
# Repair keeps every slew under this. Weak cells on long nets that met the Liberty
# limits came out up to 0.5 ns slower at sign-off than here.
set repair_max_slew 0.8

# global routing
# Over the macros only Metal5 is free, so vertical wires pass beside the column alone
# and the bank signals leave the channels on Metal3 and Metal5 alone. Metal2 to Metal4
# keep more of their capacity than the kit's usual reserve for that. A gcell has 15
# Metal2 tracks, of which a 25% reserve leaves 11. At 30% it left 10, and the wires
# that turn at the channels' mouths ran one track over on free tracks. Beside the
# column, where every vertical wire passes, Metal4's 15% left the repair's buffers one
# track over on two edges, so Metal4 keeps 10%.
set layer_adjustments {Metal2 0.25 Metal3 0.15 Metal4 0.10 Metal5 0.15}
# Detailed routing starts only from a global route with no overflow and within 1% of
# the period.
set route_overflow_limit 0
set route_setup_floor -0.085

# detailed routing and fill
set antenna_cell sg13g2_antennanp
set antenna_margin 10
# Sign-off extracts 12 to 19% more capacitance at slow than the platform's rules do
# here, and read paths of long wires up to 0.5 ns slower. The repair on the routes
# keeps that much in hand.
set routed_setup_margin 0.5
set routed_slew_margin 20
set routed_cap_margin 20
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Activ fill windows
# Outside the cells the partition has too little room for the kit's 35% of Activ, so
# the filler stage leaves windows of rows that hold no logic cell without filler cells,
# spread evenly over the core, and the GDS fills them with Activ.
set activ_window_width 30.24
set activ_window_rows 8
set activ_window_count 480

# TopMetal2 fill
# The top's TopMetal2 straps, 4 um wide, cross the partition every 30 um from 20 um
# above its lower edge. The partition fills the bands between them, 4 um clear of each
# strap, and its abstract obstructs those bands alone.
set top_strap_offset 20.0
set top_strap_pitch 30.0
set top_strap_width 4.0
set top_strap_clearance 4.0
set top2_fill_width 10.0
set top2_fill_height 7.5
set top2_fill_space 3.0
set top2_fill_edge 3.0

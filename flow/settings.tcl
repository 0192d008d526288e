# floorplan
set core_utilization 0.66
set aspect_ratio 1.4
set core_margin 10.08
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_halo 10.0
set macro_pin_clearance 2.0
# n-wells of memories standing back to back must keep 1.8 um of p-well between them
set macro_back_gap 7.56
# the west and east margins carry the vertical routes between a stack's channels, which cannot cross the memories
set edge_corridor 20.16
set min_centre_width 900.0
set min_channel_height 150.0
set pin_pitch 1.44

# routing
set signal_layers Metal1-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# scan
set scan_chains 16
set scan_twin_prefix sg13g2_s
set synchronizer_modules {bit_sync reset_sync}

# placement
set place_density 0.70
set max_placed_utilization 0.80
set max_fanout 8
set port_buffer sg13g2_buf_4
set macro_diode sg13g2_antennanp
set strip_rows 6
set gr_adjustment {Metal1 0.5 Metal2 0.3 Metal3 0.25 Metal4 0.15 Metal5 0.15}

# timing
# Slew and load repair aims this many percent under the limits. The sign-off extraction reads 1.12 times
# this flow's capacitance at the slow corner, and the block keeps 20% under the limits there: 1 - 0.8 / 1.12.
set slew_margin 30
set derate_early 0.95
set derate_late 1.05

# cells kept off logic and repair
set dont_use_cells {sg13g2_buf_16 sg13g2_inv_16 sg13g2_lgcp_1 sg13g2_sighold}

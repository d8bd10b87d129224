# ----------------------------------------------------------------------------
# settings.tcl
# Layout settings of the bridge, by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Kit and design
# ============================================================================
set platform_dir      $::env(PLATFORM_DIR)
set design_top        sivash_dcb
set thread_count      8
set site_name         asap7sc7p5t
set tech_lef          $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs         [list \
                        $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                        $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs        [list \
                        $platform_dir/lef/fakeram_256x128.lef \
                        $platform_dir/lef/fakeram7_64x28.lef]
set slow_libs         $::env(SLOW_LIBS)
set fast_libs         $::env(FAST_LIBS)
set wire_rc_script    $platform_dir/setRC.tcl
set extraction_rules  $platform_dir/rcx_patterns.rules
set track_script      $platform_dir/openRoad/make_tracks.tcl

# Cells that the repairs may not choose. The small xp cells are barred for
# pin access, as the platform does, and only the SDFH flops stay.
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL*}

# ============================================================================
# 2 Floorplan
# ============================================================================
# Cells after the scan swap and macros over the L (three quarters of S x S).
# S is rounded to whole steps, so the notch corner lies on the rows.
set utilization       0.53
set outline_step      1.08
set core_margin       1.08
# Nothing is routed above M7. M1 holds the rails and the cells' own pins, so
# signal routes start on M2.
set signal_layers     M2-M7

# Macros
set macro_halo        2.0
set wr_buf_master     fakeram_256x128
set rd_buf_master     fakeram_256x128
set payload_master    fakeram7_64x28
set wr_buf_channel    16.0
set wr_buf_pair_gap   4.0
set rd_buf_channel    12.0
set rd_buf_pair_gap   4.0
set rd_buf_left       3.0
set rd_buf_top        6.0
set payload_inset     4.0

# Pins
set notch_pin_margin  2.0
set pin_depth         0.192
set south_layers      {M5 M7}
set west_layers       {M4 M6}
set notch_south       {M5 M7}
set notch_west        {M4 M6}
set clock_pin_gap     1.0

# Notch blockages from M1 up to M7. Wide metal needs 72 nm to a minimum
# wire, rounded up here to two M4 tracks.
set notch_top_level   7
set notch_gap         0.096

# Taps
set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25

# ============================================================================
# 3 Scan swap
# ============================================================================
set scan_swap_map     {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set tie_low_cell      TIELOx1_ASAP7_75t_R

# ============================================================================
# 4 Power grid
# ============================================================================
set rail_width        0.018
set rail_pitch        0.54
set m5_width          0.12
set m5_spacing        0.072
set m5_pitch          5.4
set m5_offset         0.300
set m6_width          0.288
set m6_spacing        0.096
set m6_pitch          5.4
set m6_offset         0.513
set m7_width          0.544
set m7_spacing        0.544
set m7_pitch          10.8
set m7_offset         2.0
set m6_m7_cut_pitch   {0.34 0.08}
set macro_m5_pitch    2.7
set macro_m5_offset   1.0
set macro_m6_pitch    2.7
set macro_grid_halo   {2.0 2.0 2.0 2.0}

# ============================================================================
# 5 Global placement
# ============================================================================
set place_density     0.62
set place_seed        1
set place_options     {}

# ============================================================================
# 6 Scan stitch
# ============================================================================
set chain_counts      {clk_core 16 clk_fab 3 pclk 1}
set chain_first_port  {clk_core 0 clk_fab 16 pclk 19}
set chain_band        10.0
set scan_pin_layer    M4

# ============================================================================
# 7 Detailed placement
# ============================================================================
set case_ports        {scan_en}
set port_buffer_cell  BUFx2_ASAP7_75t_R
set setup_repair      1
set setup_margin      0
set path_report_count 20
set depth_path_count  1000

# ============================================================================
# 8 Clock trees
# ============================================================================
set corners           {slow fast}
set clock_wire_layer  M5
# SLVT buffers keep the insertion of the 22,000 core registers some 70 ps
# under the LVT tree's, which came within a few ps of the limit.
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
                       BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_skew    15

# SRAM clock pins and the leaf buffers in front of them
set macro_clock_pin   clk
set macro_clock_cell  BUFx4_ASAP7_75t_L
set macro_clock_drive BUFx8_ASAP7_75t_L

# Limits at the slow corner, in ps, for clk_core and clk_fab
set insertion_limit   350
set skew_limit        80

# clk_fab is delayed at its root until its mean arrival at the crossing
# registers lies within this window of clk_core's at both corners.
set crossing_window   20
set fab_delay_cell    BUFx4_ASAP7_75t_L
set fab_delay_limit   8

# Hold repair alone may use the kit's delay cells.
set hold_cells        {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin       2

# ============================================================================
# 9 Routing
# ============================================================================
set route_adjustment  0.25
set route_hold_margin 0
set route_slew_margin 20
set route_cap_margin  10
# Fill of every threshold voltage, as a filler must match the implant of the
# cells beside it
set fill_cells        {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                       DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set route_end_iter    64

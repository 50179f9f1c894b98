# Dauntless-DFT layout settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set views_dir views
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set vts {L R SL}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
set sensor_master thermal_droop_sensor
set threads 4

# Outline
# The outline is a 3:2 rectangle. The core is kept to whole multiples of 2.16 um in height and 0.432 um in
# width, which are common multiples of the rows, the sites and the M4 and M5 tracks, so that macros placed
# flush with a core edge keep their pins on tracks. The core gives 56% utilization to the 52,452 um2 of
# cells, taps and macros of the first routed layout of the frozen RTL.
set die_width 379.296
set die_height 252.72
set core_margin 2.16
set utilization_target 56.0

# Macro regions
set macro_row_halo 2.16
set west_channel 19.872
set middle_channel 19.872
set east_channel 19.872
set middle_gap 0.432
# Macros that stand back to back or stacked keep a gap, because their M4 pins and obstructions reach
# their edges and break the M4 spacing rules where two touch.
set back_gap 0.432
set stack_gap 2.16
set ring_pattern {*ring*}
set stage_regex {stage_?\[?([1-7])}
set middle_columns {{twiddle2 twiddle3} {twiddle4 delay4} {twiddle5 twiddle6} {twiddle7}}

# Sensor
set sensor_keepout 20.0
set sensor_halo 3.0
set sensor_blocked_layers {M1 M2 M3 M4}

# Pins
set pin_hor_layer M4
set pin_ver_layer M5
set west_pins {s_axis_*}
set east_pins {m_axis_*}
set north_pins {apb_* sensor_alarm scan_* clk rst_n pclk presetn}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
# M5 and M6 repeat every 5.4 um, so that no cell row runs more than 2.7 um on its thin rails to a strap, and
# the M7 to M9 mesh every 10.8 um. A grid with M5 and M6 every 10.8 um and the mesh every 21.6 um missed the
# 3% drop limit at 151 mW.
set rail_width 0.018
set m5_width 0.216
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set m8_width 2.0
set m8_pitch 10.8
set m9_width 2.0
set m9_pitch 10.8
set strap_offset 1.08
set mesh_offset 5.4
set sram_m5_width 0.12
set sram_m5_pitch 4.32
set sram_m5_offset 2.16

# Placement
set place_density 0.62
set tap_distance 20.0
set setup_margin 20.0
set legal_setup_margin 10.0

# Scan
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13} pclk {14 15}}
set scan_band 10.8
set synchronizer_first {*_sync.stage*}
set scan_buffer BUFx4_ASAP7_75t_R

# Clock trees
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_sink_slew 50
set cts_max_skew 40
set cts_setup_margin 10.0
set cts_hold_margin 10.0

# Routing and repair
set route_adjustment 0.25
set route_setup_margin 5.0
set route_hold_margin 5.0

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Routed repair
set eco_hold_margin 8.0
set eco_setup_margin 0.0
set port_buffer BUFx3_ASAP7_75t_R

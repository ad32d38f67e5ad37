# Puttyroot layout settings

# Floorplan
set core_utilization 0.48
set core_aspect 1.6
set core_margin 2.16
set site_name asap7sc7p5t
set syndrome_column_at 0.20
set channel_width 10.0
set macro_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing_tracks 3

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 10.8
set m7_strap_width 0.544
set m7_strap_pitch 21.6
set m7_cut_pitch {0.34 0.08}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.60
set scan_chains 8
set lockup_cell DLLx1_ASAP7_75t_L

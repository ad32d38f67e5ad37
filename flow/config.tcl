# Puttyroot layout settings

# Floorplan
# Cells, taps and macros fill 48% of the core at the floorplan.
set core_utilization 48.0
set core_aspect 1.6
# The outline is held at release 1.3's core (die 207.684 x 129.600 um), since
# the chip's floorplan reserves it for every revision. The floorplan sizes
# the core from the utilization when this is empty, and stops if the held
# core misses 48% by more than the window.
set core_size {203.364 125.280}
set core_utilization_window 0.05
set core_margin 2.16
set site_name asap7sc7p5t
set syndrome_column_at 0.20
# The lower syndrome RAM stands eight rows below the upper one, which keeps
# both on the M4 tracks and clears the upper RAM's lowest pins of the M4
# obstruction below them.
set syndrome_gap 2.16
set channel_width 10.0
set macro_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing_tracks 3
# An abstract whose pin shapes are copied, by default none, in which case
# the pins are placed by edge and follow the scan chains
set pin_abstract {}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 10.8
set sram_m6_strap_pitch 2.7
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m7_cut_pitch {0.34 0.08}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.60
set place_routing_target 0.9
set scan_chains 8
set lockup_cell DLLx1_ASAP7_75t_L

# Spare cells
# LVT, as synthesis maps the logic, and one tie-low cell a cluster. Control
# clusters reach every register of the control units within spare_reach um
# (Manhattan), the report allows spare_reach_limit after legalization, and
# datapath clusters stand on a coarser pitch elsewhere, outside the Chien
# array and the SRAM channels.
set spare_flavour L
set spare_tie TIELOx1
set spare_control_cells {INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AND2x2 AOI21x1 OAI21x1 AOI22x1 AO22x1 XOR2x1 BUFx8 SDFHx1 SDFHx1 TIEHIx1}
set spare_datapath_cells {INVx2 NAND2x1 NOR2x1 AO22x1 XOR2x1 BUFx8 SDFHx1 TIEHIx1}
set spare_control_units {u_frame_sequencer u_ecc_regs u_axil_slave}
set spare_bit_units {u_corrector u_rs_decoder}
set spare_control_bits 16
set spare_array_unit u_chien_search
set spare_reach 10
set spare_reach_limit 15
set spare_datapath_pitch 28

# Clock tree
set clock_max_slew 60
set clock_build_slew 50
set clock_sram_buffers {BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_sram_tap_levels 3
# An SRAM whose inputs keep less hold slack than clock_sram_hold_floor at
# FF on placement wires is hung higher up its tree (flow/cts.tcl), where its
# inputs give up at most clock_sram_setup_give of setup at SS: one level
# moves its clock by about 20 ps at FF and 35 ps at SS, and the rest is the
# chain's wire. Revision A0's layout, taped out with the nearest tap, has no
# floor.
set clock_sram_hold_floor {}
set clock_sram_setup_give 45
set clock_sram_tap_levels_max 5
set clock_sram_tap_trials 3
# The SRAM clock buffers stand below the rows under the macros' halos,
# whose rails end at the halo (flow/cts.tcl). Revision A0's layout, taped
# out, keeps them where legalization put them.
set clock_sram_below_halo 0
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 50
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_cells {}
foreach size {2 3 4 5 6f 8 10 12} {
  lappend clock_delay_cells BUFx${size}_ASAP7_75t_L
}
set clock_balance_tolerance 5
set setup_margin 10
set hold_margin 5

# Routing
set route_adjustment_lower {M2-M3 0.20}
set route_adjustment_upper {M4-M7 0.10}
set route_setup_floor -30
set route_max_overflow 0
set route_iterations 30

# Fill
# Every flavour's fill is offered, since a gap takes the implant of the cells
# beside it.
set fill_cells {}
foreach flavour {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Settings of a speed grade
# A grade's layout reads its own settings file after this one.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

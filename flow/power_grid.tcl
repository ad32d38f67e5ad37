# Puttyroot power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails on every row, M5 and M6 straps, and M7 straps that are
# the block's supply pins. The M7 straps of each net stand 10.8 um apart,
# closer than an SRAM is wide, so that one of each net crosses every SRAM.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch \
  -spacing [expr {$m6_strap_pitch / 2 - $m6_strap_width}] -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch \
  -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 breaks the V6 spacing rule, so the
# cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch

# SRAM grid
# The SRAMs bring VDD and VSS as M4 bars across their width, which M5 straps
# pick up. M6 straps four times as dense as the core's carry the current on
# to the M7 straps above the SRAM.
define_pdn_grid -macro -name sram -voltage_domains CORE \
  -cells {fakeram_256x64 fakeram7_128x64} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -pitch [expr {$m5_strap_pitch / 2}] \
  -spacing [expr {$m5_strap_pitch / 4 - $m5_strap_width}] -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width $m6_strap_width -pitch $sram_m6_strap_pitch \
  -spacing [expr {$sram_m6_strap_pitch / 2 - $m6_strap_width}] -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $m7_cut_pitch

pdngen

# Puttyroot layout picture

# Read the routed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DIR)/final.def

# Choose what to draw
# Display controls take effect only as options of save_image when no window
# is open. The macros, the channel blockages, the placed cells and the clock
# wires on M1 to M3 are drawn. Fill, the power grid, the signal wires and
# everything on M4 to M7 are left out, since they would cover the rest.
set options {}
foreach control {"Instances/Physical/*" "Nets/Power" "Nets/Ground" "Nets/Signal" "Misc/Instances/Names"} {
  lappend options -display_option [list $control false]
}
foreach layer {V3 M4 V4 M5 V5 M6 V6 M7} {
  lappend options -display_option [list "Layers/$layer" false]
}

# Draw at full size
# The cells are drawn only where they span a few pixels, so the picture is
# drawn large and scaled down afterwards.
save_image -width 1600 {*}$options $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"

# Puttyroot layout picture

# Read the routed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DIR)/final.def

# Draw cells, macros and signal routing without fill
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -width 480 $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"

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
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width 1600
set scale [expr {double($width) / [$die dx]}]
save_image -width $width -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] {*}$options $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"

# Mark the spare cells and revision ties
# The viewer highlights nothing without a window, so each cell becomes a
# magenta box for the picture target to draw, at least three pixels wide.
set channel [open $::env(PICTURE).draw w]
puts $channel "fill magenta"
set marked 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && ![string match u_ecc_regs.u_revision.* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {int(([$box xMin] - [$die xMin]) * $scale)}]
  set y0 [expr {int(([$die yMax] - [$box yMax]) * $scale)}]
  puts $channel "rectangle $x0,$y0 [expr {max($x0 + 2, int(([$box xMax] - [$die xMin]) * $scale))}],[expr {max($y0 + 2, int(([$die yMax] - [$box yMin]) * $scale))}]"
  incr marked
}
close $channel
puts "picture: $marked spare and revision cells marked"

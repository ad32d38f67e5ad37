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
# PICTURE_USED_SPARES, where set, names the table of the spares that a
# metal change took into use (instance in the first column). Their cyan
# boxes, at least ten pixels wide, go to a file of their own, because the
# picture's reduction to 32 colours would merge so few pixels into grey: the
# picture target draws them after that step.
set used {}
if {[info exists ::env(PICTURE_USED_SPARES)] && $::env(PICTURE_USED_SPARES) ne ""} {
  set table [open $::env(PICTURE_USED_SPARES)]
  foreach line [split [read $table] \n] {
    set name [string map {\\ {}} [lindex [split $line \t] 0]]
    if {$name eq "" || $name eq "instance" || [string match #* $name]} {
      continue
    }
    if {[$block findInst $name] eq "NULL"} {
      error "picture: $name of $::env(PICTURE_USED_SPARES) is not in the layout"
    }
    dict set used $name 1
  }
  close $table
  if {![dict size $used]} {
    error "picture: $::env(PICTURE_USED_SPARES) names no spare"
  }
}

# Draw one cell's box at least size pixels wide
# A free spare's box grows to the right and down, as in the pictures of
# revision A0. A used spare's box grows about the cell's centre.
proc mark {channel inst scale die size centre} {
  set box [$inst getBBox]
  set x0 [expr {int(([$box xMin] - [$die xMin]) * $scale)}]
  set y0 [expr {int(([$die yMax] - [$box yMax]) * $scale)}]
  set x1 [expr {int(([$box xMax] - [$die xMin]) * $scale)}]
  set y1 [expr {int(([$die yMax] - [$box yMin]) * $scale)}]
  if {$centre} {
    set x0 [expr {$x0 - max(0, $size - 1 - ($x1 - $x0)) / 2}]
    set y0 [expr {$y0 - max(0, $size - 1 - ($y1 - $y0)) / 2}]
  }
  puts $channel "rectangle $x0,$y0 [expr {max($x0 + $size - 1, $x1)}],[expr {max($y0 + $size - 1, $y1)}]"
}

set channel [open $::env(PICTURE).draw w]
puts $channel "fill magenta"
set marked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] && ![string match u_ecc_regs.u_revision.* $name]} {
    continue
  }
  if {[dict exists $used $name]} {
    continue
  }
  mark $channel $inst $scale $die 3 0
  incr marked
}
close $channel
puts "picture: $marked spare and revision cells marked"
if {[dict size $used]} {
  set channel [open $::env(PICTURE).used.draw w]
  puts $channel "fill cyan"
  foreach name [dict keys $used] {
    mark $channel [$block findInst $name] $scale $die 10 1
  }
  close $channel
  puts "picture: [dict size $used] used spares marked in cyan"
}

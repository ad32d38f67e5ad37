# Puttyroot floorplan

source flow/setup.tcl
source flow/config.tcl

# Read netlist
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)

# Keep the revision ties, also those whose outputs are open
set_dont_touch [get_cells $::env(REVISION_CELLS)]
puts "revision: [llength [get_cells $::env(REVISION_CELLS)]] tie cells under dont_touch"
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Swap in scan flops
source flow/scan_insert.tcl

# Read constraints
set ::scan_en_free 1
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Find macros by master
set data_banks {}
set syndrome_rams {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch [$master getName] {
    fakeram_256x64 { lappend data_banks $inst }
    fakeram7_128x64 { lappend syndrome_rams $inst }
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set data_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $data_banks]
set syndrome_rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $syndrome_rams]
if {[llength $data_banks] != 4 || [llength $syndrome_rams] != 2} {
  error "floorplan: expected 4 data banks and 2 syndrome RAMs, found [llength $data_banks] and [llength $syndrome_rams]"
}

# Size the core
# Cells, taps and macros fill core_utilization of the core. The taps follow
# the rows and the macro cuts, so the core is laid out, its taps are counted,
# and it is laid out again until the share is within the window.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set bank_width [expr {double([[[lindex $data_banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $data_banks 0] getMaster] getHeight]) / $dbu}]
set ram_width [expr {double([[[lindex $syndrome_rams 0] getMaster] getWidth]) / $dbu}]
set ram_height [expr {double([[[lindex $syndrome_rams 0] getMaster] getHeight]) / $dbu}]

# Lay out rows, macros and taps for a core of the given area.
# Rows come in eights, so that the core top sits on the M4 track grid and the
# SRAM pins, flush with it, land on tracks. The width then takes up the
# rounding, so the area stays on target and the aspect moves a little. From
# west to east stand the syndrome column with its pins west, then bank pairs
# A and B back to back with pins outward, each pin edge on its own channel.
proc lay_out_core {core_area} {
  global block dbu site_name site_width row_height core_aspect core_margin syndrome_column_at syndrome_gap
  global channel_width macro_halo tap_cell tap_distance data_banks syndrome_rams core_size
  global bank_width bank_height ram_width ram_height core_width core_height rows column_x

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      odb::dbInst_destroy $inst
    }
  }
  foreach inst [concat $syndrome_rams $data_banks] {
    $inst setPlacementStatus NONE
  }
  set rows [expr {int(round(sqrt($core_area / $core_aspect) / $row_height / 8.0)) * 8}]
  set core_height [expr {$rows * $row_height}]
  set sites [expr {int(round($core_area / $core_height / $site_width))}]
  if {[llength $core_size]} {
    set rows [expr {int(round([lindex $core_size 1] / $row_height))}]
    set core_height [expr {$rows * $row_height}]
    set sites [expr {int(round([lindex $core_size 0] / $site_width))}]
  }
  set core_width [expr {$sites * $site_width}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

  set core_top [expr {$core_margin + $core_height}]
  set column_x [expr {$core_margin + round($syndrome_column_at * $core_width / $site_width) * $site_width}]
  set x $column_x
  foreach ram $syndrome_rams offset [list $ram_height [expr {2 * $ram_height + $syndrome_gap}]] {
    place_macro -macro_name [$ram getName] -location [list $x [expr {$core_top - $offset}]] -orientation R0 -exact
  }
  set x [expr {$x + $ram_width + $channel_width}]
  foreach bank $data_banks orientation {R0 MY R0 MY} {
    place_macro -macro_name [$bank getName] -location [list $x [expr {$core_top - $bank_height}]] -orientation $orientation -exact
    set x [expr {$x + $bank_width}]
    if {$orientation eq "MY"} {
      set x [expr {$x + 2 * $channel_width}]
    }
  }
  foreach inst [concat $syndrome_rams $data_banks] {
    $inst setPlacementStatus FIRM
  }

  # Rows stop short of every macro by the halo.
  tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $tap_area
}

set tap_area 0.0
for {set round 1} {$round <= 4} {incr round} {
  set core_area [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_utilization}]
  set tap_area [lay_out_core $core_area]
  set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]
  puts [format "floorplan: round %d, core %.0f um2 in %d rows, taps %.1f um2, utilization %.2f%%" \
    $round [expr {$core_width * $core_height}] $rows $tap_area $utilization]
  if {abs($utilization - $core_utilization) <= $core_utilization_window} {
    break
  }
}
if {abs($utilization - $core_utilization) > $core_utilization_window} {
  error "floorplan: utilization $utilization% does not settle at $core_utilization%"
}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, %d rows, cells %.1f um2, macros %.1f um2" \
  $core_width $core_height $rows $cell_area $macro_area]
set core_left $core_margin
set core_top [expr {$core_margin + $core_height}]

# Keep logic out of the pin channels
# Each channel is blocked in strips between its tap columns, since the
# legalizer refuses a fixed cell under a blockage. The strips stay hard
# through placement and are made soft before hold repair, so that the SRAM
# inputs' hold buffers can stand there.
set channel_bottom [expr {$core_top - $bank_height}]
set syndrome_bottom [expr {$core_top - 2 * $ram_height - $syndrome_gap}]
set bank_left [expr {double([[[lindex $data_banks 0] getBBox] xMin]) / $dbu}]
set pair_a_right [expr {double([[[lindex $data_banks 1] getBBox] xMax]) / $dbu}]
set pair_b_left [expr {double([[[lindex $data_banks 2] getBBox] xMin]) / $dbu}]
set pair_b_right [expr {double([[[lindex $data_banks 3] getBBox] xMax]) / $dbu}]
set tap_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    lappend tap_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
foreach {left right bottom} [list \
    [expr {$column_x - $channel_width}] $column_x $syndrome_bottom \
    [expr {$bank_left - $channel_width}] $bank_left $channel_bottom \
    $pair_a_right $pair_b_left $channel_bottom \
    $pair_b_right [expr {$pair_b_right + $channel_width}] $channel_bottom] {
  set columns {}
  foreach tap $tap_boxes {
    lassign $tap tap_left tap_bottom tap_right tap_top
    if {$tap_right > $left && $tap_left < $right && $tap_top > $bottom} {
      lappend columns [list $tap_left $tap_right]
    }
  }
  set strip_left $left
  foreach column [lsort -real -index 0 [lsort -unique $columns]] {
    lassign $column tap_left tap_right
    if {$tap_left > $strip_left} {
      create_blockage -region [list $strip_left $bottom $tap_left $core_top]
    }
    set strip_left [expr {max($strip_left, $tap_right)}]
  }
  if {$right > $strip_left} {
    create_blockage -region [list $strip_left $bottom $right $core_top]
  }
}

# Place pins
source flow/pins.tcl

# Build the power grid
source flow/power_grid.tcl

# Report utilization
puts [format "floorplan: utilization %.2f%% with %.1f um2 of taps" $utilization $tap_area]

write_db $::env(LAYOUT_DIR)/floorplan.odb
write_def $::env(LAYOUT_DIR)/floorplan.def

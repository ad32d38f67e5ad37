# Puttyroot floorplan

source flow/setup.tcl
source flow/config.tcl

# Read netlist
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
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
# The three macro groups cut each row beside them twice, which adds two end
# taps a cut.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [expr {double([$tap_master getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $data_banks 0] getMaster] getHeight]) / $dbu}]
set cut_tap_area [expr {3 * 2 * $bank_height * $tap_width}]
set utilization [expr {100.0 * ($cell_area + $cut_tap_area + $macro_area) / $core_area}]
puts [format "floorplan: cells, macros and cut taps fill %.1f%% of a %.0f um2 core" $utilization $core_area]

# Snap the core to whole sites and rows
# Rows come in eights, so that the core top sits on the M4 track grid and the
# SRAM pins, flush with it, land on tracks. The width then takes up the
# rounding, so the area stays on target and the aspect moves a little.
set rows [expr {int(round(sqrt($core_area / $core_aspect) / $row_height / 8.0)) * 8}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, %d rows, cells %.1f um2, macros %.1f um2" \
  $core_width $core_height $rows $cell_area $macro_area]

# Place the macro row
# From west to east stand the syndrome column with its pins west, then bank
# pairs A and B back to back with pins outward, each pin edge on its own
# channel.
set core_left $core_margin
set core_top [expr {$core_margin + $core_height}]
set bank_width [expr {double([[[lindex $data_banks 0] getMaster] getWidth]) / $dbu}]
set ram_width [expr {double([[[lindex $syndrome_rams 0] getMaster] getWidth]) / $dbu}]
set ram_height [expr {double([[[lindex $syndrome_rams 0] getMaster] getHeight]) / $dbu}]

set column_x [expr {$core_left + round($syndrome_column_at * $core_width / $site_width) * $site_width}]
set x [expr {$column_x}]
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

# Insert taps
# Rows stop short of every macro by the halo.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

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
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "floorplan: utilization %.2f%% with %.1f um2 of taps" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}] $tap_area]

write_db $::env(LAYOUT_DIR)/floorplan.odb
write_def $::env(LAYOUT_DIR)/floorplan.def

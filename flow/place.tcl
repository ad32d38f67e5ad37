# Puttyroot placement

source flow/setup.tcl
source flow/config.tcl

# Read floorplan
read_db $::env(LAYOUT_DIR)/floorplan.odb
set block [ord::get_db_block]
set ::scan_en_free 1
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
bar_cells

# Place for scan order
global_placement -density $place_density

# Stitch scan chains and follow them with the pins
source flow/scan_stitch.tcl
global_connect
source flow/pins.tcl

# Place for timing and routing
# The Chien array's AO32 and XOR cells fill under half of their area, but
# with the locator broadcast and the result buses back to the syndrome column
# their edges ran one track over the global router's reserve. The placer
# swells the cells of such tiles until demand is 90% of the reserve it reads
# here, since repair on global routes later adds hold buffers and upsizes
# cells in the same tiles.
set_global_routing_layer_adjustment {*}$route_adjustment_lower
set_global_routing_layer_adjustment {*}$route_adjustment_upper
global_placement -timing_driven -routability_driven -routability_target_rc_metric $place_routing_target \
  -density $place_density
write_db $::env(LAYOUT_DIR)/global_place.odb

# Add the spare cells
source flow/spares.tcl

# Pair the revision ties
# The open cell of each pair has no pin to pull it, so it is put beside the
# cell that drives the bit before legalization, and a metal revision then
# moves the bit between neighbours.
set revision_pairs {}
foreach inst [$block getInsts] {
  if {![string match $::env(REVISION_CELLS) [$inst getName]] || ![string match *.u_low [$inst getName]]} {
    continue
  }
  set low $inst
  set high [$block findInst "[string range [$low getName] 0 end-3]high"]
  set low_net [[$low getFirstOutput] getNet]
  if {$low_net ne "NULL" && [llength [$low_net getITerms]] > 1} {
    set driver $low
    set open $high
  } else {
    set driver $high
    set open $low
  }
  lassign [$driver getLocation] x y
  $open setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
  lappend revision_pairs [list $driver $open]
}

# Repair and legalize
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Fix the spares where they were legalized
set channel [open $::env(LAYOUT_DIR)/spares/placed.tsv w]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts $channel [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] \t]
  }
}
close $channel

# Fix the revision pairs and report their spacing
foreach pair $revision_pairs {
  lassign $pair driver open
  lassign [$driver getLocation] driver_x driver_y
  lassign [$open getLocation] open_x open_y
  set apart [expr {double(abs($open_x - $driver_x) + abs($open_y - $driver_y)) / [$block getDefUnits]}]
  puts [format "revision: %s drives the bit, %s is open, %.3f um apart" [$driver getName] [$open getName] $apart]
  $driver setPlacementStatus FIRM
  $open setPlacementStatus FIRM
}

# Report and check
set stage place
source flow/report.tcl
write_db $::env(LAYOUT_DIR)/place.odb
source flow/checks.tcl
write_verilog -remove_cells [list $tap_cell] $::env(LAYOUT_DIR)/place.v
write_def $::env(LAYOUT_DIR)/place.def

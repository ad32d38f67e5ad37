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

# Repair and legalize
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Report and check
set stage place
source flow/report.tcl
write_db $::env(LAYOUT_DIR)/place.odb
source flow/checks.tcl
write_verilog -remove_cells [list $tap_cell] $::env(LAYOUT_DIR)/place.v
write_def $::env(LAYOUT_DIR)/place.def

# Puttyroot final database

source flow/setup.tcl
source flow/config.tcl

# Read the routed stage after its ECO
read_db $::env(LAYOUT_DIR)/eco.odb
set block [ord::get_db_block]

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the final views
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $::env(LAYOUT_DIR)/final.v
puts "final: database, DEF and netlist written"

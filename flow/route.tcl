# Puttyroot routing

source flow/setup.tcl
source flow/config.tcl

# Read the clock tree stage
read_db $::env(LAYOUT_DIR)/cts.odb
set block [ord::get_db_block]
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [concat $::env(DONT_USE_CELLS) {*_ASAP7_75t_R}]

# Route globally
set_routing_layers -signal $signal_layers -clock $clock_layers
# Keep a fifth of M2 and M3 for pin access
# Above M3 a tenth is kept. The stock quarter on every layer overflowed in
# the Chien and BM logic west of the centre, where every edge still had free
# tracks.
set_global_routing_layer_adjustment {*}$route_adjustment_lower
set_global_routing_layer_adjustment {*}$route_adjustment_upper
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $::env(LAYOUT_DIR)/groute_congestion.rpt
estimate_parasitics -global_routing

# Repair on global routes
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(LAYOUT_DIR)/groute_congestion_final.rpt
estimate_parasitics -global_routing

# Report global routing
set stage groute
source flow/report.tcl
write_db $::env(LAYOUT_DIR)/groute.odb

# Stop before detailed routing on overflow or a clear timing miss
# The router writes its congestion report only where edges overflow.
set report $::env(LAYOUT_DIR)/groute_congestion_final.rpt
set overflow 0
if {[file exists $report]} {
  set channel [open $report]
  set overflow [regexp -all -line {^\s*violation} [read $channel]]
  close $channel
  set overflow [expr {max($overflow, [file size $report] > 0)}]
}
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "route: global overflow %d, setup WNS %.1f ps, hold WNS %.1f ps" $overflow \
  [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack]]
if {$overflow > $route_max_overflow} {
  error "route: global routing left $overflow overflowing edges"
}
if {[sta::time_sta_ui $setup_slack] < $route_setup_floor} {
  error "route: setup WNS below $route_setup_floor ps at global routing"
}

# Route in detail
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $::env(LAYOUT_DIR)/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
write_db $::env(LAYOUT_DIR)/route.odb

# Report detailed routing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set stage route
source flow/report.tcl

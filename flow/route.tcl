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
bar_cells

# Route globally
set_routing_layers -signal $signal_layers -clock $clock_layers
# Keep a fifth of M2 and M3 for pin access
# Above M3 a tenth is kept. The stock quarter on every layer overflowed in
# the Chien and BM logic west of the centre, where every edge still had free
# tracks.
set_global_routing_layer_adjustment {*}$route_adjustment_lower
set_global_routing_layer_adjustment {*}$route_adjustment_upper
# Remove an earlier run's reports, since the router writes one only where
# edges overflow
file delete $::env(LAYOUT_DIR)/groute_congestion.rpt $::env(LAYOUT_DIR)/groute_congestion_final.rpt
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $::env(LAYOUT_DIR)/groute_congestion.rpt
estimate_parasitics -global_routing

# Track the changes below for incremental routing
global_route -start_incremental

# Balance the two trees on global routes
# Paths between clk and axil_clk are timed as one 909 ps cycle, so the
# earlier tree is delayed at its root until the mean register arrivals agree
# at SS. Wire estimates from placement misjudge the long clk tree against
# the short axil_clk one, so the balance waits for routed wires.
set core_mean [mean_clock_arrival clk slow]
set bus_mean [mean_clock_arrival axil_clk slow]
puts [format "route: mean arrival clk %.1f ps, axil_clk %.1f ps" $core_mean $bus_mean]
set port [expr {$core_mean > $bus_mean ? "axil_clk" : "clk"}]
set other [expr {$port eq "clk" ? "axil_clk" : "clk"}]
set gap [expr {abs($core_mean - $bus_mean)}]
set box [[$block findBTerm $port] getBBox]
set dbu [$block getDefUnits]
set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yMax]) / $dbu + 2.0}]]
set delay_buffers {}
while {$gap > $clock_balance_tolerance && [llength $delay_buffers] < 12} {
  set index [llength $delay_buffers]
  set root [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell $clock_delay_buffer -net [$root getName] \
    -location $location -buffer_name clock_balance_${port}_$index -net_name clock_balance_${port}_net_$index
  lappend delay_buffers [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  estimate_parasitics -global_routing
  set gap [expr {[mean_clock_arrival $other slow] - [mean_clock_arrival $port slow]}]
}

# Size the delay buffers to the closest balance
# One BUFx4 moves the mean by about 24 ps, more than the tolerance.
foreach buffer $delay_buffers {
  set best ""
  foreach cell $clock_delay_cells {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -global_routing
    set offset [expr {[mean_clock_arrival $other slow] - [mean_clock_arrival $port slow]}]
    if {$best eq "" || abs($offset) < abs($best_offset)} {
      set best $cell
      set best_offset $offset
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -global_routing
  set gap $best_offset
}
foreach buffer $delay_buffers {
  puts "route: delay buffer [$buffer getName] ([[$buffer getMaster] getName]) at the $port root"
}
puts [format "route: %d delay buffers, mean arrivals %.1f ps apart at SS" [llength $delay_buffers] $gap]

# Read the constraints against the balanced trees
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Repair on global routes
# This is the one hold repair of the flow. It pads only the ends that miss
# the hold margin: by default the repair also keeps slack in hand at ends
# that meet it, and on release 1.2 it put in 940 buffers here with one end
# short of the margin.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent 30
detailed_placement
check_placement -verbose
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
# An empty marker report is written where the router leaves none, so that
# the ECO stage always has one to read.
set markers $::env(LAYOUT_DIR)/route_drc.rpt
file delete $markers
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $markers -droute_end_iter $route_iterations -verbose 1
if {![file exists $markers]} {
  close [open $markers w]
}
write_db $::env(LAYOUT_DIR)/route.odb

# Report detailed routing
# Timing reads the extracted wires only from a SPEF, one corner at a time.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LAYOUT_DIR)/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LAYOUT_DIR)/route.spef
}
puts [format "route: mean arrival on extracted wires at SS, clk %.1f ps, axil_clk %.1f ps" \
  [mean_clock_arrival clk slow] [mean_clock_arrival axil_clk slow]]

set stage route
source flow/report.tcl

# Trim the balance on extracted wires
# Global routes read the long clk tree about 20 ps later than extraction
# does, so the delay buffers are chosen again here. From the port side, each
# is tried in the three threshold voltages, which share its footprint and
# pins, and then taken out. The choice is left to the ECO stage, because
# extraction drops the router's patches from this session's database.
set best_offset [expr {[mean_clock_arrival $other slow] - [mean_clock_arrival $port slow]}]
set best_plan {}
set removed {}
set routed_masters {}
foreach buffer $delay_buffers {
  dict set routed_masters [$buffer getName] [[$buffer getMaster] getName]
}
for {set kept [llength $delay_buffers]} {$kept >= 0} {incr kept -1} {
  set buffers [lrange $delay_buffers 0 [expr {$kept - 1}]]
  set sizes {}
  foreach buffer $buffers {
    lappend sizes [regsub {_ASAP7_75t_[A-Z]+$} [[$buffer getMaster] getName] {}]
  }
  for {set combination 0} {$combination < 3 ** $kept} {incr combination} {
    set plan {}
    foreach name $removed {
      lappend plan remove $name
    }
    set digits $combination
    foreach buffer $buffers size $sizes {
      set master ${size}_ASAP7_75t_[lindex {L SL R} [expr {$digits % 3}]]
      set digits [expr {$digits / 3}]
      $buffer swapMaster [[ord::get_db] findMaster $master]
      if {$master ne [dict get $routed_masters [$buffer getName]]} {
        lappend plan master "[$buffer getName] $master"
      }
    }
    set offset [expr {[mean_clock_arrival $other slow] - [mean_clock_arrival $port slow]}]
    if {abs($offset) < abs($best_offset)} {
      set best_offset $offset
      set best_plan $plan
    }
  }
  if {$kept > 0} {
    set buffer [lindex $buffers end]
    lappend removed [$buffer getName]
    remove_buffer $buffer
  }
}
set trim [open $::env(LAYOUT_DIR)/clock_trim.txt w]
foreach {action argument} $best_plan {
  puts $trim "$action $argument"
  puts "route: trim $action $argument"
}
close $trim
puts [format "route: trimmed mean arrivals %.1f ps apart at SS" $best_offset]

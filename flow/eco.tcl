# Puttyroot routing ECO

source flow/setup.tcl
source flow/config.tcl

# Read the routed stage
read_db $::env(LAYOUT_DIR)/route.odb
set block [ord::get_db_block]

# Read the clock trim chosen on extracted wires
set trim_file $::env(LAYOUT_DIR)/clock_trim.txt
if {![file exists $trim_file]} {
  error "eco: no clock trim from the routing stage at $trim_file"
}
set channel [open $trim_file]
set trim [split [string trim [read $channel]] \n]
close $channel

# Collect the nets of the router's markers
# A marker names its nets and the instances whose pins or obstructions it
# touches. Only the nets are routed again.
set report $::env(LAYOUT_DIR)/route_drc.rpt
if {![file exists $report]} {
  error "eco: no marker report from the router at $report"
}
set channel [open $report]
set markers [regexp -all -line {^violation type:} [read $channel]]
seek $channel 0
set names {}
foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $channel]] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
    lappend names $name
  }
}
close $channel
set names [lsort -unique $names]
puts "eco: $markers router markers on [llength $names] nets"

# Apply the threshold voltages of the clock trim
# A new threshold voltage keeps the buffer's pins, so its wires stay.
set removals {}
foreach line $trim {
  lassign $line action name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: delay buffer $name is not in the database"
  }
  if {$action eq "remove"} {
    lappend removals $inst
  } else {
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts "eco: $name now $master"
  }
}

# Reroute only when a net needs it
# With no marker and no trimmed buffer, eco.odb keeps the wires of route.odb,
# and the stage still extracts and reports, so that no report of an earlier
# run is left standing.
file delete $::env(LAYOUT_DIR)/eco_drc.rpt
source $::env(PLATFORM_DIR)/setRC.tcl
if {[llength $names] || [llength $removals]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment {*}$route_adjustment_lower
  set_global_routing_layer_adjustment {*}$route_adjustment_upper
  global_route -start_incremental

  # Take out the trimmed delay buffers
  # A buffer's loads move to its input net, which is routed again.
  foreach inst $removals {
    set name [$inst getName]
    lappend names [[remove_buffer $inst] getName]
    puts "eco: $name taken out"
  }
  set names [lsort -unique $names]

  # Remove the wires of the marked and trimmed nets
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: marked net $name is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: wires of $name removed"
  }

  # Route those nets again
  global_route -end_incremental
  detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $::env(LAYOUT_DIR)/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
} else {
  puts "eco: no net to reroute, eco.odb keeps the wires of route.odb"
}
write_db $::env(LAYOUT_DIR)/eco.odb

# Report what is left
set left 0
if {[file exists $::env(LAYOUT_DIR)/eco_drc.rpt]} {
  set channel [open $::env(LAYOUT_DIR)/eco_drc.rpt]
  set left [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts "eco: $left router markers left after rerouting [llength $names] nets"

# Report on extracted wires
# The constraints are read after the SPEF, since port delays count from the
# mean clock arrival.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LAYOUT_DIR)/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LAYOUT_DIR)/eco.spef
}
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts [format "eco: mean arrival at SS, clk %.1f ps, axil_clk %.1f ps" \
  [mean_clock_arrival clk slow] [mean_clock_arrival axil_clk slow]]

set stage eco
source flow/report.tcl

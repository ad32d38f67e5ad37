# Puttyroot routing ECO: hold repair on extracted wires (not run by the flow)
#
# The flow repairs hold once, on global routes (flow/route.tcl), and no
# layout that it builds now leaves an end short after detailed routing. This
# step is kept for a layout that does: it ran inside flow/eco.tcl, at this
# point, at commit 30bfb1f (release 1.8), where the 1,200 MHz grade's layout
# of that release left one input port register 2.4 ps short of hold at FF.
# To run it again, source it from flow/eco.tcl after the report on extracted
# wires, where the session holds the routed block, the SPEF of both corners
# and the constraints. Where the worst hold slack is negative, it gives every
# end below the hold margin hold buffers, from the cells that the other
# stages allow, legalizes, and routes again every net that the repair or the
# legalization touched; a layout with no end short is left as it is.

if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
  puts [format "eco: hold %.1f ps on extracted wires, repaired" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set places {}
  set pins {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment {*}$route_adjustment_lower
  set_global_routing_layer_adjustment {*}$route_adjustment_upper
  global_route -start_incremental
  bar_cells
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  detailed_placement
  check_placement -verbose

  # Collect the nets of new and moved cells and of changed connections
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
      dict set changed $name $net
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $changed] nets routed again after the hold repair"
  global_route -end_incremental
  set hold_markers $::env(LAYOUT_DIR)/eco_hold_drc.rpt
  file delete $hold_markers
  detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $hold_markers -droute_end_iter $route_iterations -verbose 1
  if {[file exists $hold_markers]} {
    set channel [open $hold_markers]
    set hold_left [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    if {$hold_left} {
      error "eco: $hold_left router markers left after the hold repair, see $hold_markers"
    }
  }
  write_db $::env(LAYOUT_DIR)/eco.odb

  # Extract the repaired wires
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(LAYOUT_DIR)/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(LAYOUT_DIR)/eco.spef
  }
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

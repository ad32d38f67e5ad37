# Puttyroot clock and utilization report

set_thread_count $::env(THREADS)
set corner $::env(REPORT_CORNER)
set database $::env(REPORT_DB)

# Read one corner's libraries
# With both corners loaded, arrivals mix the slow and fast trees.
set libraries [expr {$corner eq "slow" ? $::env(LIBS_SLOW) : $::env(LIBS_FAST)}]
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef -library $lef
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "clock report: $database at the $corner corner"

# Read the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the wires
# Timing reads the extracted wires only from a SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LAYOUT_DIR)/clock_report_$corner.spef
read_spef $::env(LAYOUT_DIR)/clock_report_$corner.spef

# Collect the registers on data port paths
# Ports reach their registers through port buffers and chains of hold
# buffers, so the search follows combinational cells up to ten levels.
proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|ICG)} [$master getName]]}
}

proc port_registers {net direction depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$iterm isOutputSignal]
    if {($direction eq "in" && $output) || ($direction eq "out" && !$output)} {
      continue
    }
    if {[sequential $inst]} {
      if {![[$inst getMaster] isBlock]} {
        dict set found [string map {\\ {}} [$inst getName]] 1
      }
    } elseif {$depth > 0} {
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$other isOutputSignal] != ($direction eq "in")} {
          continue
        }
        if {[[$other getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set found [dict merge $found [port_registers $next $direction [expr {$depth - 1}]]]
      }
    }
  }
  return $found
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(s_axis_|m_axis_|s_axil_|irq)} $name]} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  set port_registers [dict merge $port_registers [port_registers [$bterm getNet] $direction 10]]
}
puts "clock report: [dict size $port_registers] registers on data port paths"

# Measure the latency of every register clock pin
# The latency is the late arrival of the rising edge at the pin. Macros and
# clock gates are no sinks of the register tree and are left out.
proc register_latencies {clock} {
  set latencies {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    dict set latencies [string map {\\ {}} [get_full_name $cell]] [get_property $pin arrival_max_rise]
  }
  return $latencies
}

# Report each clock
foreach clock {clk axil_clk} {
  set latencies [register_latencies $clock]
  set values [dict values $latencies]
  if {![llength $values]} {
    error "clock report: no register on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  puts [format "clock report: %s %s registers %d, insertion mean %.1f ps, earliest %.1f ps, latest %.1f ps, skew %.1f ps" \
    $corner $clock [llength $values] $mean $earliest $latest [expr {$latest - $earliest}]]

  set worst 0.0
  set worst_name ""
  set count 0
  dict for {name latency} $latencies {
    if {[dict exists $port_registers $name]} {
      incr count
      if {abs($latency - $mean) > $worst} {
        set worst [expr {abs($latency - $mean)}]
        set worst_name $name
      }
    }
  }
  puts [format "clock report: %s %s port registers %d, farthest from the mean %.1f ps (%s)" \
    $corner $clock $count $worst $worst_name]
}

# Report the SRAM clock pins against the registers' mean
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/clk]
    puts [format "clock report: %s %s clock arrival %.1f ps" $corner [$inst getName] [get_property $pin arrival_max_rise]]
  }
}

# Report utilization
# Cells, taps and macros over the core, without fill and decap.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "clock report: utilization %.2f%% of a %.1f um2 core" [expr {100.0 * $used / $core_area}] $core_area]

# Puttyroot clock and utilization report

source flow/config.tcl
set_thread_count $::env(THREADS)
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set database $::env(REPORT_DB)
if {![dict exists {slow SS typical TT fast FF} $corner] || ![dict exists {func 1 shift 1} $mode]} {
  error "clock report: no corner $corner or mode $mode"
}
set corner_name [dict get {slow SS typical TT fast FF} $corner]

# Read one corner's libraries
# With several corners loaded, arrivals mix the trees of all of them.
set variable [dict get {slow LIBS_SLOW typical LIBS_TYPICAL fast LIBS_FAST} $corner]
if {![info exists ::env($variable)] || ![llength $::env($variable)]} {
  error "clock report: no $corner_name cell libraries in $variable"
}
foreach lib [concat $::env($variable) $::env(MACRO_LIBS)] {
  if {![file isfile $lib]} {
    error "clock report: $lib is missing"
  }
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef -library $lef
}

# Read the layout, as a DEF or a database
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "clock report: $database, $mode mode at the $corner corner"

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
# Take the mode's constraints from FUNC_SDC or SHIFT_SDC, by default the block's own
set sdc constraints/$mode.sdc
if {[info exists ::env([string toupper $mode]_SDC)]} {
  set sdc $::env([string toupper $mode]_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the wires
# Timing reads the extracted wires only from a SPEF. Both modes of a corner
# write the same file, since the wires are the same.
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

# Report insertion, port registers, SRAMs and utilization
# These follow the functional constraints, so the shift sessions leave them out.
if {$mode eq "func"} {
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
}

# Return the pins of a clock's trees, each with its kind and cell
# The walk starts at the clock's port and goes through buffers, inverters and
# clock gates, and it reads both sides of each. Registers, latches and SRAMs
# end it. Any other cell on a clock net stops the report, because the pins
# behind it would go unread.
proc tree_pins {clock} {
  set block [ord::get_db_block]
  set pins {}
  set pending {}
  foreach source [get_property [get_clocks $clock] sources] {
    lappend pins [list $source port input]
    lappend pending [[$block findBTerm [get_full_name $source]] getNet]
  }
  set visited {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      if {[$master isBlock]} {
        set kind SRAM
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        set kind buffer
      } elseif {[string match ICG* $cell]} {
        set kind "clock gate"
      } elseif {[regexp {^(DLL|DHL)} $cell]} {
        set kind latch
      } elseif {[regexp {^(SDF|DFF|ASYNC)} $cell]} {
        set kind register
      } else {
        error "clock report: $clock reaches [$inst getName] ($cell), which is no buffer, gate, register, latch or SRAM"
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [get_pins $name]
      if {[llength $pin] != 1} {
        error "clock report: the timer finds no single pin $name"
      }
      if {![llength [get_lib_cells -of_objects [get_cells -of_objects $pin]]]} {
        error "clock report: $cell has no timing view at this corner"
      }
      lappend pins [list $pin $kind $cell]
      if {$kind in {buffer "clock gate"} && [$iterm isInputSignal]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $pins
}

# Read the slew at every pin of the clock trees
# The limit that the trees were built to at SS holds at every corner. A pin
# that the mode's clock does not reach reads only the slew of its wire, so
# such a pin fails the check instead of passing with that figure.
set kinds {port buffer "clock gate" register latch SRAM}
set readings {}
set untimed {}
foreach clock {clk axil_clk} {
  set sinks 0
  foreach entry [tree_pins $clock] {
    lassign $entry pin kind cell
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    set clocks {}
    foreach found [get_property $pin clocks] {
      lappend clocks [get_name $found]
    }
    if {![string is double -strict $slew] || $slew <= 0 || $clock ni $clocks} {
      lappend untimed $name
      continue
    }
    lappend readings [list $slew $name $clock $kind $cell]
    if {$kind in {register latch SRAM}} {
      incr sinks
    }
  }
  if {!$sinks} {
    error "clock report: no clock pin of a register, latch or SRAM read on $clock at $corner_name in $mode mode"
  }
}
set readings [lsort -real -decreasing -index 0 $readings]

# Tabulate the worst pin of each clock and kind
puts [format "clock slew: %s, %s mode, limit %.1f ps" $corner_name $mode $clock_max_slew]
puts [format "  %-9s %-11s %6s %9s  %s" Clock Pins Count "Worst ps" "Worst pin"]
foreach clock {clk axil_clk} {
  foreach kind $kinds {
    set count 0
    foreach reading $readings {
      if {[lindex $reading 2] eq $clock && [lindex $reading 3] eq $kind} {
        if {!$count} {
          set worst $reading
        }
        incr count
      }
    }
    if {$count} {
      puts [format "  %-9s %-11s %6d %9.1f  %s (%s)" $clock $kind $count [lindex $worst 0] [lindex $worst 1] [lindex $worst 4]]
    }
  }
}

# Judge the slews
set over {}
foreach reading $readings {
  if {[lindex $reading 0] > $clock_max_slew} {
    lappend over $reading
  }
}
lassign [lindex $readings 0] slew name
set total [expr {[llength $readings] + [llength $untimed]}]
if {[llength $untimed]} {
  puts [format "clock slew: FAIL at %s in %s mode, %d of %d clock tree pins without a clock or a slew, first %s" \
    $corner_name $mode [llength $untimed] $total [lindex $untimed 0]]
  exit 1
}
if {[llength $over]} {
  puts "clock slew: [llength $over] pins over [format %.1f $clock_max_slew] ps, worst first:"
  foreach reading [lrange $over 0 19] {
    puts [format "  %6.1f ps  %s (%s)" {*}[lrange $reading 0 1] [lindex $reading 4]]
  }
  puts [format "clock slew: FAIL at %s in %s mode, %.1f ps at %s, over the %.1f ps limit (%d of %d pins over)" \
    $corner_name $mode $slew $name $clock_max_slew [llength $over] $total]
  exit 1
}
puts [format "clock slew: PASS at %s in %s mode, worst %.1f ps at %s, %d pins within %.1f ps" \
  $corner_name $mode $slew $name $total $clock_max_slew]

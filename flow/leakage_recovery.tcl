# Puttyroot leakage recovery

source flow/setup.tcl
source flow/config.tcl
source flow/leakage_common.tcl

# Read the closed database and its wires
read_db $::env(ECO_START)
set block [ord::get_db_block]
set layout_dir $::env(ECO_LAYOUT_DIR)
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/start.spef
}

# Read the functional constraints as the routing stages do
# With scan_en left open, the shift paths are timed at the functional period
# and get their hold checks, so one session stands for both modes.
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Slack kept back from the swaps
# This session reads setup about 10 ps worse than sign-off does (eco-02 read
# 34.4 ps, sign-off 44.5 ps), but it loads both corners, and there the fast
# RVT library's extra XOR arcs are passed by. The margins cover that, and
# the one-corner sessions of the report judge the result.
set recovery_setup_margin 15
set recovery_hold_margin 5
set batch_size 2000

# Find the clock tree cells
set clock_cells [clock_tree_cells]
puts "leakage recovery: [dict size $clock_cells] clock tree cells stay as they are"

# Collect the cells that may change threshold voltage
# Lockup latches, clock gates, taps and fill are left out, and so is any
# cell without a footprint twin in the RVT library. Spares and the revision
# ties are dont_touch and keep the threshold voltage that a metal change
# will find.
set db [ord::get_db]
set candidates {}
set original {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || [dict exists $clock_cells $name]} {
    continue
  }
  if {[physical $master] || [regexp {^(ICG|DLL|DHL)} [$master getName]] || [$inst isDoNotTouch]} {
    continue
  }
  dict set original $name [$master getName]
  if {[flavour [$master getName]] ne "R" && [$db findMaster [twin $master R]] ne "NULL"} {
    lappend candidates $name
  }
}
set candidates [lsort $candidates]
set cell_count [dict size $original]
puts "leakage recovery: [llength $candidates] of $cell_count logic cells can take RVT"

# Measure slack and delay of each cell
# Slack is the worst over the cell's pins, the register clock pin aside.
# Delay runs from the latest input, or from the clock pin of a register, to
# the latest output.
proc number {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return $value
  }
  return ""
}

proc measure {names} {
  set block [ord::get_db_block]
  set result {}
  foreach name $names {
    set setup 1e9
    set hold 1e9
    set input ""
    set output ""
    set clocked 0
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta [$block findInst $name]]] {
      set direction [get_property $pin direction]
      if {$direction ni {input output}} {
        continue
      }
      set arrival ""
      foreach edge {rise fall} {
        set value [number [get_property $pin arrival_max_$edge]]
        if {$value ne "" && ($arrival eq "" || $value > $arrival)} {
          set arrival $value
        }
      }
      if {[get_property $pin is_register_clock]} {
        set clocked 1
        set input $arrival
        continue
      }
      set late [number [get_property $pin slack_max]]
      set early [number [get_property $pin slack_min]]
      if {$late ne "" && $late < $setup} {
        set setup $late
      }
      if {$early ne "" && $early < $hold} {
        set hold $early
      }
      if {$arrival eq ""} {
        continue
      }
      if {$direction eq "output" && ($output eq "" || $arrival > $output)} {
        set output $arrival
      } elseif {$direction eq "input" && !$clocked && ($input eq "" || $arrival > $input)} {
        set input $arrival
      }
    }
    set delay 0.0
    if {$input ne "" && $output ne ""} {
      set delay [expr {max(0.0, $output - $input)}]
    }
    dict set result $name [list $setup $hold $delay]
  }
  return $result
}

proc swap {names flavour} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach name $names {
    set inst [$block findInst $name]
    $inst swapMaster [$db findMaster [twin [$inst getMaster] $flavour]]
  }
}

proc restore {names} {
  global original
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach name $names {
    [$block findInst $name] swapMaster [$db findMaster [dict get $original $name]]
  }
}

proc worst {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# Measure the closed database
set start [measure $candidates]
lassign [worst] start_setup start_hold
puts [format "leakage recovery: start, setup %.1f ps, hold %.1f ps" $start_setup $start_hold]

# A database that starts below a margin keeps its own worst slack as the floor.
set setup_floor [expr {min($recovery_setup_margin, $start_setup)}]
set hold_floor [expr {min($recovery_hold_margin, $start_hold)}]
puts [format "leakage recovery: floors setup %.1f ps, hold %.1f ps" $setup_floor $hold_floor]

# Measure every candidate as RVT
# With all of them RVT, each cell's slack is the least that any mix can
# leave on its paths, and its delay gives the growth that the swap costs.
swap $candidates R
set all_rvt [measure $candidates]
lassign [worst] rvt_setup rvt_hold
puts [format "leakage recovery: all candidates RVT, setup %.1f ps, hold %.1f ps" $rvt_setup $rvt_hold]
restore $candidates

set growth {}
foreach name $candidates {
  set change [expr {[lindex [dict get $all_rvt $name] 2] - [lindex [dict get $start $name] 2]}]
  dict set growth $name [expr {max(0.0, $change)}]
}

# Slack histogram of the plan
# Cells by their worst setup slack at the start, with the RVT growth's mean.
set histogram_count {}
set histogram_growth {}
foreach name $candidates {
  set slack [lindex [dict get $start $name] 0]
  set bin [slack_bin $slack]
  dict incr histogram_count $bin
  if {![dict exists $histogram_growth $bin]} {
    dict set histogram_growth $bin 0.0
  }
  dict set histogram_growth $bin [expr {[dict get $histogram_growth $bin] + [dict get $growth $name]}]
}
foreach bin $slack_bins {
  if {![dict exists $histogram_count $bin]} {
    continue
  }
  set count [dict get $histogram_count $bin]
  puts [format "leakage recovery: plan, setup slack %-8s %6d cells, RVT growth %.1f ps mean" \
    $bin $count [expr {[dict get $histogram_growth $bin] / $count}]]
}

# Revert the swaps on failing paths
# A path fails below either floor. Every swapped cell on its nets goes back,
# since a swap also changes the load on the cell's drivers.
proc revert_failing {swapped} {
  global setup_floor hold_floor
  set block [ord::get_db_block]
  set reverted {}
  for {set round 0} {$round < 20} {incr round} {
    set found {}
    set failing 0
    foreach {delay floor} [list max $setup_floor min $hold_floor] {
      set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$floor - 1e-3}]]
      incr failing [llength $ends]
      foreach end $ends {
        foreach pin [[$end path] pins] {
          foreach net [get_nets -quiet -of_objects $pin] {
            foreach other [get_pins -quiet -of_objects $net] {
              if {[$other is_top_level_port]} {
                continue
              }
              set name [[sta::sta_to_db_inst [$other instance]] getName]
              if {[dict exists $swapped $name] && ![dict exists $reverted $name]} {
                dict set found $name 1
              }
            }
          }
        }
      }
    }
    # A batch can fail a path on which none of its cells stands, through the
    # slew of a driver two nets away. The whole batch then goes back.
    if {![dict size $found] && $failing} {
      foreach name [dict keys $swapped] {
        if {![dict exists $reverted $name]} {
          dict set found $name 1
        }
      }
      if {![dict size $found]} {
        error "leakage recovery: a path fails with no swapped cell left to revert"
      }
      puts "leakage recovery: a failing path holds no swapped cell, so the batch's [dict size $found] remaining swaps go back"
    }
    if {![dict size $found]} {
      return [dict keys $reverted]
    }
    restore [lsort [dict keys $found]]
    set reverted [dict merge $reverted $found]
  }
  lassign [worst] setup hold
  error [format "leakage recovery: paths still fail after reverting, setup %.1f ps, hold %.1f ps" $setup $hold]
}

# Swap every cell that keeps its floors with all candidates RVT
set safe {}
foreach name $candidates {
  lassign [dict get $all_rvt $name] setup hold
  if {$setup >= $setup_floor && $hold >= $hold_floor} {
    lappend safe $name
  }
}
swap $safe R
set rvt {}
foreach name $safe {
  dict set rvt $name 1
}
set reverted [revert_failing $rvt]
foreach name $reverted {
  dict unset rvt $name
}
lassign [worst] setup hold
puts [format "leakage recovery: first batch %d cells RVT, %d reverted, setup %.1f ps, hold %.1f ps" \
  [dict size $rvt] [llength $reverted] $setup $hold]

# Swap the rest in batches by decreasing slack
# A cell is tried while its slack, less its growth, keeps the floor. Cells
# reverted once are tried again in a later batch, twice never.
set tries {}
foreach name $reverted {
  dict incr tries $name
}
set batch_index 0
while {1} {
  set remaining {}
  foreach name $candidates {
    if {![dict exists $rvt $name] && (![dict exists $tries $name] || [dict get $tries $name] < 2)} {
      lappend remaining $name
    }
  }
  set ranked {}
  dict for {name timing} [measure $remaining] {
    lassign $timing setup hold
    if {$setup - [dict get $growth $name] >= $setup_floor && $hold >= $hold_floor} {
      lappend ranked [list $name $setup]
    }
  }
  if {![llength $ranked]} {
    break
  }
  set ranked [lsort -real -decreasing -index 1 [lsort -index 0 $ranked]]
  set batch {}
  foreach entry [lrange $ranked 0 [expr {$batch_size - 1}]] {
    lappend batch [lindex $entry 0]
  }
  swap $batch R
  set swapped {}
  foreach name $batch {
    dict set swapped $name 1
  }
  set reverted [revert_failing $swapped]
  foreach name $reverted {
    dict unset swapped $name
    dict incr tries $name
  }
  set rvt [dict merge $rvt $swapped]
  incr batch_index
  lassign [worst] setup hold
  puts [format "leakage recovery: batch %d, %d tried, %d kept, %d cells RVT, setup %.1f ps, hold %.1f ps" \
    $batch_index [llength $batch] [dict size $swapped] [dict size $rvt] $setup $hold]
  if {$batch_index >= 50} {
    break
  }
}

# Move the remaining SLVT cells to LVT where their slack allows
set slvt {}
foreach name $candidates {
  if {![dict exists $rvt $name] && [flavour [dict get $original $name]] eq "SL"} {
    lappend slvt $name
  }
}
swap $slvt L
set swapped {}
foreach name $slvt {
  dict set swapped $name 1
}
set reverted [revert_failing $swapped]
puts "leakage recovery: [expr {[llength $slvt] - [llength $reverted]}] of [llength $slvt] SLVT cells now LVT"

# Give the fill the threshold voltage of its left neighbour
# The fill step gives each gap the implant of the cell to its left, and the
# ECO keeps that rule.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getOrigin] x y
  dict lappend rows $y [list $x $inst]
}
set refilled 0
foreach y [lsort -integer [dict keys $rows]] {
  set left ""
  foreach entry [lsort -integer -index 0 [dict get $rows $y]] {
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set left [flavour [$master getName]]
      continue
    }
    if {$left ne "" && [flavour [$master getName]] ne $left} {
      set new [$db findMaster [twin $master $left]]
      if {$new ne "NULL"} {
        $inst swapMaster $new
        incr refilled
      }
    }
  }
}
puts "leakage recovery: $refilled fill cells take their neighbour's threshold voltage"

# Report the swaps
set counts {}
foreach name [dict keys $original] {
  set now [flavour [[[$block findInst $name] getMaster] getName]]
  dict incr counts "[flavour [dict get $original $name]] $now"
}
foreach key [lsort [dict keys $counts]] {
  lassign $key from to
  puts [format "leakage recovery: %-2s to %-2s %6d cells" $from $to [dict get $counts $key]]
}
set channel [open $layout_dir/leakage_swaps.txt w]
foreach name [lsort [dict keys $original]] {
  set master [[[$block findInst $name] getMaster] getName]
  if {$master ne [dict get $original $name]} {
    puts $channel "$name [dict get $original $name] $master"
  }
}
close $channel
lassign [worst] setup hold
puts [format "leakage recovery: end, setup %.1f ps, hold %.1f ps, %d of %d logic cells RVT" \
  $setup $hold [dict size $rvt] $cell_count]

# Save the final views
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $layout_dir/final.v
puts "leakage recovery: database, DEF and netlist written"

# Scan chains ordered by the clock tree
#
# The chains are stitched at placement in snake bands, before the tree
# exists, so neighbours in a chain often hang on different leaf nets. A
# shift path from QN to the next SI has no logic on it, and where the
# capturing flop is clocked later than the launching one it misses hold and
# gets hold buffers. Once the tree is built, each chain keeps its flops,
# ports and length, but its core-clock flops are put in a new order: flops
# on one leaf net follow one another, and from one leaf net the chain goes
# on to the nearest leaf net that is not clocked later by more than a
# tolerance, where there is one. The first and last flop of each run of
# core-clock flops stay where they are, so that the ports and the lockup
# latch keep their neighbours.
#
# Needs the constraints read on the built tree, and $block and $dbu.

set restitch_tolerance 5.0
set restitch_price 20.0

# The next element of a chain after a net: the instance whose scan input
# the net drives. Repair may have put buffers or pairs of inverters between
# them, so those are followed; an odd count of inverters stops the flow.
proc restitch_next {net} {
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        if {$inverted} {
          error "scan restitch: [$inst getName] takes its scan input through an odd count of inverters"
        }
        return [list $inst $iterm]
      }
      if {[regexp {^(clk|clock)} [$inst getName]]} {
        continue
      }
      if {[string match BUF* $master]} {
        lappend queue [list [[$inst getFirstOutput] getNet] $inverted]
      } elseif {[string match INV* $master]} {
        lappend queue [list [[$inst getFirstOutput] getNet] [expr {!$inverted}]]
      }
    }
  }
  return {}
}

proc restitch_output {inst} {
  set master [[$inst getMaster] getName]
  return [[$inst findITerm [expr {[string match DLL* $master] ? "Q" : "QN"}]] getNet]
}

# Clock arrival of each core register at the fast corner, in ps
set restitch_arrival [dict create]
# The helper that the constraints source to find the mean arrival gives the
# latency of each register's clock pin at each corner.
dict for {pin latency} [dict get [::clock_arrival::sinks clk] fast] {
  dict set restitch_arrival [get_full_name $pin] $latency
}

# The timing name of a register's clock pin: the database escapes brackets.
proc restitch_clock_pin {inst} {
  return "[string map {\\ {}} [$inst getName]]/CLK"
}

proc restitch_clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc restitch_place {inst} {
  set box [$inst getBBox]
  return [list [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]]
}

# Order one run of core flops, first and last kept
proc restitch_order {flops} {
  upvar #0 restitch_arrival arrival
  if {[llength $flops] < 3} {
    return $flops
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set groups [dict create]
  foreach flop [lrange $flops 1 end-1] {
    dict lappend groups [[restitch_clock_net $flop] getId] $flop
  }
  set group_arrival [dict create]
  dict for {id members} $groups {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [dict get $arrival [restitch_clock_pin $flop]]}]
    }
    dict set group_arrival $id [expr {$sum / [llength $members]}]
  }
  set order [list $first]
  set current_arrival [dict get $arrival [restitch_clock_pin $first]]
  lassign [restitch_place $first] x y
  while {[dict size $groups]} {
    # Pick the next leaf net: nearest member, priced for a later clock
    set best ""
    dict for {id members} $groups {
      set late [expr {max(0.0, [dict get $group_arrival $id] - $current_arrival - $::restitch_tolerance)}]
      foreach flop $members {
        lassign [restitch_place $flop] fx fy
        set cost [expr {abs($fx - $x) + abs($fy - $y) + $::restitch_price * $late}]
        if {$best eq "" || $cost < $best_cost} {
          set best $id
          set best_cost $cost
          set entry $flop
        }
      }
    }
    # Walk the leaf net's flops nearest first
    set members [dict get $groups $best]
    dict unset groups $best
    set flop $entry
    while {1} {
      lappend order $flop
      lassign [restitch_place $flop] x y
      set members [lsearch -all -inline -not -exact $members $flop]
      if {![llength $members]} {
        break
      }
      set flop ""
      foreach candidate $members {
        lassign [restitch_place $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$flop eq "" || $distance < $flop_distance} {
          set flop $candidate
          set flop_distance $distance
        }
      }
    }
    set current_arrival [dict get $group_arrival $best]
  }
  lappend order $last
  return $order
}

# Count the shift paths that a later capture clock threatens
proc restitch_late_steps {elements} {
  upvar #0 restitch_arrival arrival
  set count 0
  foreach from [lrange $elements 0 end-1] to [lrange $elements 1 end] {
    set a [restitch_clock_pin $from]
    set b [restitch_clock_pin $to]
    if {[dict exists $arrival $a] && [dict exists $arrival $b] && [dict get $arrival $b] - [dict get $arrival $a] > $::restitch_tolerance} {
      incr count
    }
  }
  return $count
}

set restitch_before 0
set restitch_after 0
set restitch_length_before 0.0
set restitch_length_after 0.0
set restitch_removed 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  # Trace the chain from its port
  set elements {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next [restitch_next $net]
    if {![llength $next]} {
      break
    }
    lassign $next inst iterm
    lappend elements $inst
    set net [restitch_output $inst]
  }
  set length [llength $elements]

  # Reorder each run of core-clock flops
  set order {}
  set run {}
  foreach inst $elements {
    if {[string match SDF* [[$inst getMaster] getName]] && [dict exists $restitch_arrival [restitch_clock_pin $inst]]} {
      lappend run $inst
    } else {
      lappend order {*}[restitch_order $run] $inst
      set run {}
    }
  }
  lappend order {*}[restitch_order $run]
  if {[llength $order] != $length || [llength [lsort -unique $order]] != $length} {
    error "scan restitch: chain $chain lost flops in the new order"
  }
  incr restitch_before [restitch_late_steps $elements]
  incr restitch_after [restitch_late_steps $order]
  foreach from [lrange $elements 0 end-1] to [lrange $elements 1 end] {
    lassign [restitch_place $from] x0 y0
    lassign [restitch_place $to] x1 y1
    set restitch_length_before [expr {$restitch_length_before + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    lassign [restitch_place $from] x0 y0
    lassign [restitch_place $to] x1 y1
    set restitch_length_after [expr {$restitch_length_after + abs($x1 - $x0) + abs($y1 - $y0)}]
  }

  # Connect each scan input to the output of the element before it
  # The first element keeps its input from the port.
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    set master [[$to getMaster] getName]
    set iterm [$to findITerm [expr {[string match DLL* $master] ? "D" : "SI"}]]
    set old [$iterm getNet]
    set new [restitch_output $from]
    if {$old ne $new} {
      $iterm disconnect
      $iterm connect $new
    }
  }
}

# Take out buffers and inverters that drove only a scan input and now drive nothing
# Spares are dont_touch and stay.
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {!([string match BUF* $master] || [string match INV* $master]) || [regexp {^(clk|clock)} [$inst getName]]
        || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr restitch_removed
      set swept 1
    }
  }
}
puts [format "scan restitch: shift steps into a clock later by over %.0f ps at FF, %d before, %d after" \
  $restitch_tolerance $restitch_before $restitch_after]
puts [format "scan restitch: chain wire between flop centres %.0f um before, %.0f um after" \
  $restitch_length_before $restitch_length_after]
puts "scan restitch: $restitch_removed buffers and inverters left driving nothing taken out"

# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Return the clock port behind a clock pin, through gates and buffers.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst getFirstInput] getNet]
    }
  }
  return ""
}

# Order flops in a snake of horizontal bands, north or south.
proc snake {flops band northward} {
  set rows [dict create]
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend rows [expr {int(floor($y / $band))}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$northward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Run up the west half of a strip and back down its east half.
proc strip_order {flops band} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  concat [snake [lrange $flops 0 [expr {$half - 1}]] $band 1] [snake [lrange $flops $half end] $band 0]
}

# Collect scan flops by clock
set core_flops {}
set bus_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list $inst [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  switch [clock_source [$inst findITerm CLK]] {
    clk { lappend core_flops $entry }
    axil_clk { lappend bus_flops $entry }
    default { error "scan: [$inst getName] has no clock port behind it" }
  }
}
set flop_count [expr {[llength $core_flops] + [llength $bus_flops]}]
set chain_length [expr {int(ceil(double($flop_count) / $scan_chains))}]
if {[llength $bus_flops] > $chain_length} {
  error "scan: [llength $bus_flops] axil_clk flops do not fit one chain of $chain_length"
}

# Cut the core flops into strips west to east
# The chain whose strip holds the middle of the axil_clk flops starts with
# them, so it takes that many fewer core flops.
set bus_x 0.0
if {[llength $bus_flops] > 0} {
  set bus_x [lindex [lsort -real [lmap flop $bus_flops {lindex $flop 1}]] [expr {[llength $bus_flops] / 2}]]
}
set core_flops [lsort -real -index 1 $core_flops]
set mixed_chain [expr {min($scan_chains - 1, int(floor(double([lsearch -real -sorted -bisect -index 1 $core_flops $bus_x] + 1) / $chain_length)))}]
set strips {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set size [expr {$chain == $mixed_chain ? $chain_length - [llength $bus_flops] : $chain_length}]
  if {$chain == $scan_chains - 1} {
    set size [expr {[llength $core_flops] - $start}]
  }
  lappend strips [lrange $core_flops $start [expr {$start + $size - 1}]]
  incr start $size
}

# Stitch each chain from scan_in to scan_out
set lockup_master [$db findMaster $lockup_cell]
set bus_clock_net [[$block findBTerm axil_clk] getNet]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [strip_order [lindex $strips $chain] 2.0]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$chain == $mixed_chain && [llength $bus_flops] > 0} {
    set order [concat [strip_order $bus_flops 2.0] $order]
  }
  set length 0
  set clock ""
  foreach flop $order {
    lassign $flop inst x y
    set flop_clock [expr {[lsearch -exact $bus_flops $flop] >= 0 ? "axil_clk" : "clk"}]

    # Hold the axil_clk data for half a cycle where the chain changes clock.
    if {$clock eq "axil_clk" && $flop_clock eq "clk"} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect $bus_clock_net
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$lockup findITerm Q] connect $previous
      $lockup setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
      $lockup setPlacementStatus PLACED
      puts "scan: chain $chain changes from axil_clk to clk through [$lockup getName]"
    }
    set clock $flop_clock

    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
    incr length
  }

  # Drive scan_out from the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIE* [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  $port disconnect
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  $port connect $previous
  puts "scan: chain $chain holds $length flops"
}

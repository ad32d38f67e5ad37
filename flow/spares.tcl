# Spare cells

# Spares are created after global placement, so that the registers they
# serve are already in place and the placer never spreads them with the
# logic. Each cluster's inputs hang on its own tie-low cell, so that a metal
# change can take any input off it, and every output stays open.

set dbu [$block getDefUnits]
set plan_dir $::env(LAYOUT_DIR)/spares
file mkdir $plan_dir

# Write the core, macros and registers for the plan
set core [$block getCoreArea]
set channel [open $plan_dir/core.tsv w]
puts $channel [join [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]] \t]
close $channel
set macros [open $plan_dir/macros.tsv w]
set registers [open $plan_dir/registers.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $macros [join [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \t]
  } elseif {[string match SDF* [$master getName]]} {
    puts $registers [join [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \t]
  }
}
close $macros
close $registers

# Plan the clusters
puts [exec python3 scripts/spare_plan.py --dir $plan_dir \
  --control-units {*}$spare_control_units --bit-units {*}$spare_bit_units --bits $spare_control_bits \
  --array-unit $spare_array_unit --reach $spare_reach --pitch $spare_datapath_pitch \
  --keepout $channel_width]

# Create each cluster at its site
set db [ord::get_db]
set created 0
set channel [open $plan_dir/clusters.tsv]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] cluster kind x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set tie_master [$db findMaster ${spare_tie}_ASAP7_75t_$spare_flavour]
  set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
  set tie_net [odb::dbNet_create $block spare_${cluster}_tie_lo]
  [$tie getFirstOutput] connect $tie_net
  set cells [expr {$kind eq "control" ? $spare_control_cells : $spare_datapath_cells}]
  set members {}
  set index 0
  foreach cell $cells {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} {
      error "spares: no master ${cell}_ASAP7_75t_$spare_flavour"
    }
    set inst [odb::dbInst_create $block $master spare_${cluster}_[string tolower $cell]_$index]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        $iterm connect $tie_net
      }
    }
    lappend members $inst
    incr index
  }
  foreach inst [concat [list $tie] $members] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr created
  }
  $tie_net setDoNotTouch 1
}
close $channel
global_connect
puts "spares: $created cells created"

# Puttyroot metal-only patch

source flow/setup.tcl
source flow/config.tcl

set start $::env(PATCH_START)
# copy: a spare copy of the next-state gate and an inverter feed the flop,
# which holds the complement. tap: the flop takes the register's own next
# state, and an inverter after it gives the read logic the bit.
set form [expr {[info exists ::env(PATCH_FORM)] ? $::env(PATCH_FORM) : "copy"}]
if {$form ni {copy tap}} {
  error "patch: unknown form $form"
}
set out_dir $::env(PATCH_DIR)
file mkdir $out_dir

# Read the closed database
read_db $start
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
puts "patch: reading $start"

# Record every cell's master and place
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "patch: [dict size $cells_before] cells in the closed database"

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  lassign [center $first] x1 y1
  lassign [center $second] x2 y2
  microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "patch: [llength $found] cells match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $name"
  }
  return $iterm
}

# Find the replaced register and its next-state gate
# Bit 0 of LAST_STATUS is read inverted, from a spare flop that holds the
# complement of this register. Only connections change.
set register [find_inst {^u_ecc_regs\.last_status\\?\[0\\?\]}]
set next_net [[pin $register D] getNet]
set next_gate ""
foreach iterm [$next_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set next_gate [$iterm getInst]
  }
}
if {$next_gate eq ""} {
  error "patch: no driver on [$next_net getName]"
}
set next_function [regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} [[$next_gate getMaster] getName] {}]
set stored_net [[pin $register QN] getNet]
puts "patch: replaced register [$register getName] ([[$register getMaster] getName])"
puts "patch: its next state [$next_net getName] comes from [$next_gate getName] ([[$next_gate getMaster] getName])"

# Collect the read loads of the register
# The scan chain keeps the old register, so only functional pins move.
set read_loads {}
foreach iterm [$stored_net getITerms] {
  if {[$iterm getInst] eq $register} {
    continue
  }
  if {[[$iterm getMTerm] getName] eq "SI"} {
    puts "patch: scan pin [[$iterm getInst] getName]/SI stays on [$stored_net getName]"
    continue
  }
  lappend read_loads $iterm
}
if {![llength $read_loads]} {
  error "patch: [$stored_net getName] has no read load"
}

# Choose the nearest control cluster with free cells
# A spare is free while every input sits on its cluster's tie net and its
# output is open.
proc free_spare {cluster cell} {
  set block [ord::get_db_block]
  set tie_net [$block findNet spare_${cluster}_tie_lo]
  foreach inst [$block getInsts] {
    if {![regexp "^spare_${cluster}_${cell}_\\d+\$" [$inst getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
        set free 0
      }
    }
    if {$free} {
      return $inst
    }
  }
  return ""
}

set best ""
foreach tie [$block getInsts] {
  if {![regexp {^spare_(c\d+)_tie$} [$tie getName] -> cluster]} {
    continue
  }
  set cells {}
  foreach cell [list sdfhx1 invx2] {
    lappend cells [free_spare $cluster $cell]
  }
  if {$form eq "copy"} {
    set copy ""
    foreach inst [$block getInsts] {
      if {[regexp "^spare_${cluster}_([string tolower $next_function]x\[0-9p\]+)_\\d+\$" [$inst getName] -> cell]} {
        set copy [free_spare $cluster $cell]
        if {$copy ne ""} {
          break
        }
      }
    }
    lappend cells $copy
  }
  if {"" in $cells || [llength [lsort -unique $cells]] < [llength $cells]} {
    continue
  }
  set reach [distance $tie $register]
  if {$best eq "" || $reach < $best_reach} {
    set best $cluster
    set best_reach $reach
    lassign $cells spare_flop spare_inverter spare_copy
  }
}
if {$best eq ""} {
  error "patch: no control cluster has the free cells of the $form form"
}
set cluster $best
set tie_net [$block findNet spare_${cluster}_tie_lo]
puts [format "patch: cluster %s, its tie cell %.2f um from the register" $cluster $best_reach]

# Find the clock leaf nearest to the spare flop
# The search climbs from the register's clock pin through buffers and
# inverters to the clock gate or port, and takes every net below it that
# reaches a register clock pin.
proc clock_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

set leaf [[pin $register CLK] getNet]
set root $leaf
while 1 {
  set driver ""
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![clock_buffer $driver]} {
    break
  }
  set root [[$driver getFirstInput] getNet]
}
set gate [expr {$driver eq "" ? "port [[lindex [$root getBTerms] 0] getName]" : "[$driver getName] ([[$driver getMaster] getName])"}]
puts "patch: the register's clock leaf [$leaf getName] hangs below [$root getName], driven by $gate"

set leaves {}
set pending [list $root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[clock_buffer $inst]} {
      lappend pending [[$inst getFirstOutput] getNet]
    } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK" && $net ni $leaves} {
      lappend leaves $net
    }
  }
}
set clock_net ""
foreach net $leaves {
  foreach iterm [$net getITerms] {
    set reach [distance [$iterm getInst] $spare_flop]
    if {$clock_net eq "" || $reach < $clock_reach} {
      set clock_net $net
      set clock_reach $reach
    }
  }
}
puts [format "patch: %d leaf nets below it, nearest [$clock_net getName] with a pin %.2f um from the spare flop" \
  [llength $leaves] $clock_reach]

# Find the revision bit and its tie pair
set revision_net ""
foreach net [$block getNets] {
  if {[regexp {^u_ecc_regs\.u_revision\.revision\\?\[0\\?\]$} [$net getName]]} {
    set revision_net $net
  }
}
if {$revision_net eq ""} {
  error "patch: no net for revision bit 0"
}
set revision_low [find_inst {^u_ecc_regs\.u_revision\.g_bit\\?\[0\\?\]\.g_cells\.u_low$}]
set revision_high [find_inst {^u_ecc_regs\.u_revision\.g_bit\\?\[0\\?\]\.g_cells\.u_high$}]
# Synthesis leaves the open output on a net of its own, with no load.
set open_net [[pin $revision_high H] getNet]
if {[[pin $revision_low L] getNet] ne $revision_net || ($open_net ne "NULL" && [llength [$open_net getITerms]] > 1)} {
  error "patch: revision bit 0 is not on its tie-low cell with the tie-high cell open"
}

# Free the touched cells and nets from dont_touch
# Connections of dont_touch objects cannot change, and the router leaves
# their wires alone. The flags are set again after routing.
set used [expr {$form eq "copy" ? [list $spare_copy $spare_inverter $spare_flop] : [list $spare_flop $spare_inverter]}]
set held_cells [concat $used [list $revision_low $revision_high]]
set held_nets [list $tie_net $revision_net]
foreach object [concat $held_cells $held_nets] {
  $object setDoNotTouch 0
}

# Set up incremental routing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment {*}$route_adjustment_lower
set_global_routing_layer_adjustment {*}$route_adjustment_upper
global_route -start_incremental

# Nets whose wires are redone
set touched [list $tie_net $stored_net $clock_net $revision_net]

if {$form eq "copy"} {

  # Build the inverted next state
  # The copy repeats the register's next-state gate from the same nets, and
  # the inverter after it gives the spare flop the complement.
  set copy_net [odb::dbNet_create $block eco_last_status_0_next]
  set inverted_net [odb::dbNet_create $block eco_last_status_0_next_n]
  foreach iterm [$next_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set input [pin $spare_copy [[$iterm getMTerm] getName]]
    $input disconnect
    $input connect [$iterm getNet]
    lappend touched [$iterm getNet]
    puts "patch: [$spare_copy getName]/[[$input getMTerm] getName] on [[$iterm getNet] getName]"
  }
  [$spare_copy getFirstOutput] connect $copy_net
  [pin $spare_inverter A] disconnect
  [pin $spare_inverter A] connect $copy_net
  [$spare_inverter getFirstOutput] connect $inverted_net

  # Register it in the spare flop
  # The flop holds the complement, so its QN gives the bit as stored by the
  # old register, where the read logic took that register's QN.
  set read_net [odb::dbNet_create $block eco_last_status_0_read]
  [pin $spare_flop D] disconnect
  [pin $spare_flop D] connect $inverted_net
  [pin $spare_flop CLK] disconnect
  [pin $spare_flop CLK] connect $clock_net
  [pin $spare_flop QN] connect $read_net
} else {

  # Register the next state in the spare flop
  # The flop holds the same bit as the old register, and the inverter after
  # its QN gives the read logic the bit where it took the complement.
  set stored_net_n [odb::dbNet_create $block eco_last_status_0_stored_n]
  set read_net [odb::dbNet_create $block eco_last_status_0_read]
  [pin $spare_flop D] disconnect
  [pin $spare_flop D] connect $next_net
  lappend touched $next_net
  [pin $spare_flop CLK] disconnect
  [pin $spare_flop CLK] connect $clock_net
  [pin $spare_flop QN] connect $stored_net_n
  [pin $spare_inverter A] disconnect
  [pin $spare_inverter A] connect $stored_net_n
  [$spare_inverter getFirstOutput] connect $read_net
}

# Move the read loads to the spare flop
foreach iterm $read_loads {
  $iterm disconnect
  $iterm connect $read_net
  puts "patch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$stored_net getName] to [$read_net getName]"
}

# Move revision bit 0 to its tie-high cell
# The two cells trade nets, so the tie-low cell is left on the empty one.
[pin $revision_low L] disconnect
[pin $revision_high H] disconnect
[pin $revision_high H] connect $revision_net
if {$open_net ne "NULL"} {
  [pin $revision_low L] connect $open_net
  lappend touched $open_net
}
puts "patch: [$revision_net getName] moved from [$revision_low getName] to [$revision_high getName]"

# Remove the wires of the touched nets
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "patch: wires of [$net getName] removed"
}

# Route the changes
# The antenna cure may only bridge metal, since a diode would add a cell.
global_route -end_incremental
set markers $out_dir/patch_drc.rpt
file delete $markers
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $markers -droute_end_iter $route_iterations -bridge_antennas -verbose 1
set left 0
if {[file exists $markers]} {
  set channel [open $markers]
  set left [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts "patch: $left router markers left"

# Hold the touched cells and nets again
foreach object [concat $held_cells $held_nets] {
  $object setDoNotTouch 1
}

# Check that only connections changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    puts "patch: cell $name was added, moved or resized"
    incr changed
  }
}
if {$changed || [dict size $cells_before] != [llength [$block getInsts]]} {
  error "patch: $changed cells added, moved or resized, [dict size $cells_before] before and [llength [$block getInsts]] after"
}
puts "patch: [llength [$block getInsts]] cells, none added, moved or resized"

# Report the used cells
puts [format "patch: %-48s %-22s %s" cell master "um from the replaced cell"]
set pairs {}
foreach inst $used {
  lappend pairs $inst $register
}
foreach {inst replaced} [concat $pairs [list $revision_high $revision_low]] {
  puts [format "patch: %-48s %-22s %.3f" [$inst getName] [[$inst getMaster] getName] [distance $inst $replaced]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set net [$iterm getNet]
      puts "patch:   [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "open" : [$net getName]}]"
    }
  }
}

# Save the patched views
# The database and DEF are written before any extraction, which drops the
# router's patches.
write_db $out_dir/patched.odb
write_def $out_dir/patched.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $out_dir/patched.v
puts "patch: database, DEF and netlist written to $out_dir"

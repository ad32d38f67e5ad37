# Revision A2 metal patch

source flow/setup.tcl
source flow/config.tcl

set start [expr {[info exists ::env(PATCH_START)] ? $::env(PATCH_START) : "build/puttyroot_a1/layout/final.odb"}]
set spare_table [expr {[info exists ::env(PATCH_SPARES)] ? $::env(PATCH_SPARES) : "eco/a2/spares.tsv"}]
set out_dir $::env(PATCH_DIR)
file mkdir $out_dir

# Read the A1 database
read_db $start
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
puts "patch: reading $start"

# Check that the start is the taped-out A1 database
# The DEF written from it must give the kept checksum, so nothing was edited
# before this patch, and the net names used below are those of A1.
set start_def $out_dir/start.def
write_def $start_def
exec gzip -n -9 -c $start_def > $start_def.gz
set digest [lindex [exec sha256sum $start_def.gz] 0]
file delete $start_def $start_def.gz
set kept ""
foreach line [split [exec cat tapeout/A1.sha256] \n] {
  if {[lindex $line 1] eq "puttyroot_a1.def.gz"} {
    set kept [lindex $line 0]
  }
}
if {$digest ne $kept} {
  error "patch: the start database gives DEF checksum $digest, not A1's $kept"
}
puts "patch: the start database is A1 (DEF checksum $digest)"

# Record every cell's master and place
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "patch: [dict size $cells_before] cells in the A1 database"

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  microns [expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}]
}

# Look up registers by their RTL name
# The database escapes brackets and synthesis appends the flop's kind.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> plain]} {
    dict set registers $plain $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "patch: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc named_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

# Read the spare table
set spares {}
set channel [open $spare_table]
foreach line [split [string trim [read $channel]] \n] {
  if {[string match #* $line]} {
    continue
  }
  lassign [split $line \t] name master cluster function reach
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "patch: the table's $name ($master) is not in the database"
  }
  if {[dict exists $spares $function]} {
    error "patch: the table gives $function twice"
  }
  dict set spares $function [list $inst $cluster $reach]
}
close $channel
puts "patch: [dict size $spares] spares in $spare_table"

proc spare {function} {
  if {![dict exists $::spares $function]} {
    error "patch: the spare table has no cell for $function"
  }
  return [lindex [dict get $::spares $function] 0]
}

proc cluster_of {inst} {
  regexp {^spare_([cd]\d+)_} [$inst getName] -> cluster
  return $cluster
}

# Check that every spare of the table is free
# A spare is free while each input sits on its cluster's tie net and its
# output is open.
dict for {function entry} $spares {
  set inst [lindex $entry 0]
  set tie_net [named_net spare_[cluster_of $inst]_tie_lo]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {([$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1)
        || ([$iterm isInputSignal] && [$iterm getNet] ne $tie_net)} {
      error "patch: [$inst getName] is not free"
    }
  }
}

# Free the touched objects from dont_touch
# Connections of dont_touch objects cannot change, and the router leaves
# their wires alone. Each flag cleared here is set again after routing.
set held {}
proc touch {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}

# Collect the nets whose wires are redone
set touched {}
proc reconnect {iterm net} {
  set old [$iterm getNet]
  touch [$iterm getInst]
  if {$old ne "NULL"} {
    touch $old
    lappend ::touched $old
    $iterm disconnect
  }
  touch $net
  $iterm connect $net
  lappend ::touched $net
}

# Give a used spare its output net
proc output {function} {
  set inst [spare $function]
  set iterm [$inst getFirstOutput]
  set net [$iterm getNet]
  if {$net eq "NULL" || ![string match a2_* [$net getName]]} {
    set net [odb::dbNet_create [ord::get_db_block] a2_[string trim [regsub -all {[^A-Za-z0-9]+} $function _] _]]
    reconnect $iterm $net
  }
  return $net
}

# Connect a spare's inputs
# A source is a function of the table (its output), a register's D or QN
# net, or an A1 net by name.
proc wire_spare {function connections} {
  set inst [spare $function]
  foreach {pin_name source} $connections {
    lassign [split $source :] kind name
    switch $kind {
      out { set net [output $name] }
      d { set net [[pin [register $name] D] getNet] }
      qn { set net [[pin [register $name] QN] getNet] }
      net { set net [named_net $name] }
      default { error "patch: unknown source $source" }
    }
    reconnect [pin $inst $pin_name] $net
  }
  output $function
}

# Move every load of a net to another
proc move_loads {from to expected} {
  set loads {}
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != $expected} {
    error "patch: [$from getName] has [llength $loads] loads, not $expected"
  }
  foreach iterm $loads {
    reconnect $iterm $to
  }
  touch $from
  lappend ::touched $from
  puts "patch: $expected loads moved from [$from getName] to [$to getName]"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment {*}$route_adjustment_lower
set_global_routing_layer_adjustment {*}$route_adjustment_upper
global_route -start_incremental

# Gate the request with the transfer
# In the request cycle the VALID registers hold the VALIDs sampled at the
# handshake edge. _008276_ is !(awvalid && wvalid) and _001303_ is arvalid's
# QN, so the NAND2 gives transferred. The AOI21, with the request flop's QN
# on both pins of its AND, gives request && transferred.
wire_spare transferred {A net:_008276_ B qn:u_axil_slave.arvalid}
wire_spare transferred_n {A out:transferred}
wire_spare request_taken {A1 qn:u_axil_slave.request A2 qn:u_axil_slave.request B out:transferred_n}

# Give the register file the gated request
# _008083_ is the request flop's true output, and its hold delays lead to the
# register file: hold6340 to request_seen, and hold6311 to act through
# net5605. request_seen takes the gated request ahead of its delays. act
# takes it after them, through an AND2 next to its gates, since there the
# VALID registers arrive no later than the delayed request. The flop's third
# load, the slave's own next state, keeps the flop's value.
set request_net [named_net _008083_]
foreach hold {hold6311 hold6340} {
  if {[[pin [$block findInst $hold] A] getNet] ne $request_net} {
    error "patch: $hold is not on the request net"
  }
}
reconnect [pin [$block findInst hold6340] A] [output request_taken]
set request_delayed [named_net net5605]
move_loads $request_delayed [output request_delayed_taken] 2
wire_spare request_delayed_taken {A net:net5605 B out:transferred}

# Return the slave to idle after an access that did not transfer
# drop_n is !(request && !transferred). _009889_ is the term that every
# product of state[1:0]'s next states takes, _008082_ the bus reset's
# complement in state[2]'s, and _009899_ the term of the next states of
# s_axil_bvalid and s_axil_rvalid. Each takes drop_n through an AND, so the
# state goes to idle (0) and neither valid rises. An AO22 serves as an AND2
# with its second pair left on the tie-low net.
wire_spare drop_n {A net:_008083_ B out:transferred_n}
set state_enable [named_net _009889_]
move_loads $state_enable [output state_enable] 3
wire_spare state_enable {A1 net:_009889_ A2 out:drop_n}
set response_enable [named_net _009899_]
move_loads $response_enable [output response_enable] 2
wire_spare response_enable {A net:_009899_ B out:drop_n}
set state2_cell [$block findInst _058696_]
wire_spare state2_reset_n {A1 net:_008082_ A2 out:drop_n}
foreach pin_name {A1 B1} {
  if {[[pin $state2_cell $pin_name] getNet] ne [named_net _008082_]} {
    error "patch: _058696_/$pin_name is not on the bus reset's complement"
  }
  reconnect [pin $state2_cell $pin_name] [output state2_reset_n]
}
if {[[pin $state2_cell Y] getNet] ne [[pin [register u_axil_slave.state\[2\]] D] getNet]} {
  error "patch: _058696_ does not drive state\[2\]"
}

# Clear a counter on its read as on a write
# _020202_ is write_any (act && request_write && wstrb != 0), and each of its
# seven loads is a counter's clear with its word decode. They now take
# act && !(request_write && wstrb == 0), from act's complement _020154_ on
# both pins of one AND and _010336_ (wstrb == 0). request_write comes from an
# inverter of its own next to the flop, since the long wire on the true net
# slowed the address mux that it also drives.
wire_spare request_write_copy {A qn:u_axil_slave.request_write}
wire_spare clear_any {A1 out:request_write_copy A2 net:_010336_ B1 net:_020154_ B2 net:_020154_}
move_loads [named_net _020202_] [output clear_any] 7

# Move the revision to 0x02
# A1 left bit 0 on its tie-high cell. A2 puts it back on its tie-low cell
# and moves bit 1 to its tie-high cell.
proc move_revision_bit {bit from to} {
  set block [ord::get_db_block]
  set net ""
  foreach candidate [$block getNets] {
    if {[string map {\\ {}} [$candidate getName]] eq "u_ecc_regs.u_revision.revision\[$bit\]"} {
      set net $candidate
    }
  }
  set cells {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach kind {low high} {
      if {$name eq "u_ecc_regs.u_revision.g_bit\[$bit\].g_cells.u_$kind"} {
        dict set cells $kind $inst
      }
    }
  }
  if {$net eq "" || [dict size $cells] != 2} {
    error "patch: revision bit $bit or its tie cells not found"
  }
  set pins {low L high H}
  set source [pin [dict get $cells $from] [dict get $pins $from]]
  set target [pin [dict get $cells $to] [dict get $pins $to]]
  # Synthesis leaves the open output on a net of its own, with no load.
  set open_net [$target getNet]
  if {[$source getNet] ne $net || ($open_net ne "NULL" && [llength [$open_net getITerms]] > 1)} {
    error "patch: revision bit $bit is not on its $from cell with the $to cell open"
  }
  touch [dict get $cells low]
  touch [dict get $cells high]
  touch $net
  $source disconnect
  $target disconnect
  $target connect $net
  lappend ::touched $net
  if {$open_net ne "NULL"} {
    touch $open_net
    $source connect $open_net
    lappend ::touched $open_net
  }
  puts "patch: [$net getName] moved from [[dict get $cells $from] getName] to [[dict get $cells $to] getName]"
}
move_revision_bit 0 high low
move_revision_bit 1 low high

# Add the used clusters' tie nets
dict for {function entry} $spares {
  set net [named_net spare_[lindex $entry 1]_tie_lo]
  touch $net
  lappend touched $net
}

# Remove the wires of the touched nets
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "patch: wires of [llength $touched] touched nets removed"
foreach net $touched {
  puts "patch: touched [$net getName] ([llength [$net getITerms]] pins)"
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
if {$left} {
  error "patch: $left router markers left, see $markers"
}
puts "patch: 0 router markers left"

# Hold the touched objects again
# The used spares, tie nets and the revision cells keep dont_touch, as they
# had it on A1.
foreach object [lsort -unique $held] {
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
puts "patch: [llength [$block getInsts]] cells, none added, removed, moved or resized"

# Report the used cells
foreach {function entry} $spares {
  lassign $entry inst cluster reach
  puts [format "patch: %-26s %-26s %-20s %s um" $function [$inst getName] [[$inst getMaster] getName] $reach]
}

# Save the patched views
# The database and DEF are written before any extraction, which drops the
# router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $out_dir/final.v
puts "patch: database, DEF and netlist written to $out_dir"

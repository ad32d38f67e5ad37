# Revision A1 metal patch

source flow/setup.tcl
source flow/config.tcl

set start [expr {[info exists ::env(PATCH_START)] ? $::env(PATCH_START) : "build/puttyroot_eco/layout/final.odb"}]
set spare_table [expr {[info exists ::env(PATCH_SPARES)] ? $::env(PATCH_SPARES) : "eco/a1/spares.tsv"}]
set out_dir $::env(PATCH_DIR)
file mkdir $out_dir

# Read the A0 database
read_db $start
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
puts "patch: reading $start"

# Check that the start is the taped-out A0 database
# The DEF written from it must give the kept checksum, so nothing was edited
# before this patch, and the A0 net names used below are those of A0.
set start_def $out_dir/start.def
write_def $start_def
exec gzip -n -9 -c $start_def > $start_def.gz
set digest [lindex [exec sha256sum $start_def.gz] 0]
file delete $start_def $start_def.gz
set kept ""
foreach line [split [exec cat tapeout/A0.sha256] \n] {
  if {[lindex $line 1] eq "puttyroot_eco.def.gz"} {
    set kept [lindex $line 0]
  }
}
if {$digest ne $kept} {
  error "patch: the start database gives DEF checksum $digest, not A0's $kept"
}
puts "patch: the start database is A0 (DEF checksum $digest)"

# Record every cell's master and place
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "patch: [dict size $cells_before] cells in the A0 database"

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
  if {$net eq "NULL" || ![string match a1_* [$net getName]]} {
    set net [odb::dbNet_create [ord::get_db_block] a1_[string trim [regsub -all {[^A-Za-z0-9]+} $function _] _]]
    reconnect $iterm $net
  }
  return $net
}

# Connect a spare's inputs
# A source is a function of the table (its output), a register's D or QN
# net, or an A0 net by name.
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

# Thread the table's optional cells PREFIX_1, PREFIX_2, ... after a net
# An XOR2 serves as a buffer and a NOR2 as an inverter with their second
# input left on the tie-low net.
proc delay_path {prefix net} {
  set inverted 0
  for {set index 1} {[dict exists $::spares ${prefix}_$index]} {incr index} {
    set element [spare ${prefix}_$index]
    reconnect [$element getFirstInput] $net
    set net [output ${prefix}_$index]
    if {[regexp {^(INV|NOR2)} [[$element getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    puts "patch: [$element getName] in $prefix"
  }
  if {$inverted} {
    error "patch: $prefix holds an odd count of inverters"
  }
  return $net
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment {*}$route_adjustment_lower
set_global_routing_layer_adjustment {*}$route_adjustment_upper
global_route -start_incremental

# Build the recovered event
# Each leaf is the next state of a LAST_STATUS bit, !rst && sent_word[i],
# so the tree needs no status_store mux of its own and each leaf net has a
# single load. The tree alternates polarity: NOR-type gates give the
# complement of an OR, NAND-type gates the OR of two complements, and AOI21,
# AOI22 and AO22 serve as two-input gates with a net on both pins of an AND.
# The spare tie-high cells stay unused: one with its output connected counts
# as an added cell in the frozen check, since it had no connection on A0.
wire_spare recovered_or_16_17 {A d:u_ecc_regs.last_status[16] B d:u_ecc_regs.last_status[17]}
wire_spare recovered_or_18_19 {A d:u_ecc_regs.last_status[18] B d:u_ecc_regs.last_status[19]}
wire_spare recovered_or_20_21 {A1 d:u_ecc_regs.last_status[20] A2 d:u_ecc_regs.last_status[20] B d:u_ecc_regs.last_status[21]}
wire_spare recovered_or_22_24 {A1 d:u_ecc_regs.last_status[22] A2 d:u_ecc_regs.last_status[22] B1 d:u_ecc_regs.last_status[24] B2 d:u_ecc_regs.last_status[24]}
wire_spare recovered_or_16_19 {A out:recovered_or_16_17 B out:recovered_or_18_19}
wire_spare recovered_or_20_24 {A out:recovered_or_20_21 B out:recovered_or_22_24}
wire_spare recovered_or_16_24 {A1 out:recovered_or_16_19 A2 out:recovered_or_16_19 B1 out:recovered_or_20_24 B2 out:recovered_or_20_24}
wire_spare recovered_or_25_26 {A1 d:u_ecc_regs.last_status[25] A2 d:u_ecc_regs.last_status[25] B d:u_ecc_regs.last_status[26]}
wire_spare recovered_or_27_28 {A d:u_ecc_regs.last_status[27] B d:u_ecc_regs.last_status[28]}
wire_spare recovered_or_29_30 {A d:u_ecc_regs.last_status[29] B d:u_ecc_regs.last_status[30]}
wire_spare recovered_or_25_28 {A out:recovered_or_25_26 B out:recovered_or_27_28}
wire_spare recovered_or_25_30 {A out:recovered_or_25_28 B out:recovered_or_29_30}

# Gate it with the status beat
# net3262 is !status_sent, and the next state of LAST_STATUS bit 0 is
# !rst && uncorrectable, so the beat term is status_sent && !uncorrectable.
wire_spare recovered_beat {A1 net:net3262 A2 net:net3262 B d:u_ecc_regs.last_status[0]}
wire_spare recovered_set_n {A1 out:recovered_or_16_24 A2 out:recovered_or_25_30 B out:recovered_beat}

# Take write data bit 3 and its true value
set wdata_flop [spare u_axil_slave.wdata\[3\]]
set wdata_stored_n [output u_axil_slave.wdata\[3\]]
# The clk registers read the bit through the optional hold delay
# wdata3_qn_path_1, 2, ..., which the scan link does not pass.
set wdata_read [delay_path wdata3_qn_path $wdata_stored_n]
reconnect [pin [spare wdata3_true] A] $wdata_read
output wdata3_true

# Build IRQ_STATUS bit 3
# _020201_ is the clear select (write_low && word == IRQ_STATUS) and net2946
# the register file's reset as bits 2:0 take it. The event wins over a
# clear: next is !rst && (set || (status && !(clear && wdata))). The reset
# is taken from the INVx2 leaf net2946: a load on net3312, the INVx1 above
# it, slowed the whole reset tree and failed setup at SS.
set status_flop [spare u_ecc_regs.irq_status\[3\]]
wire_spare irq_status3_keep_n {A1 out:u_ecc_regs.irq_status[3] A2 out:u_ecc_regs.irq_status[3] B1 net:_020201_ B2 out:wdata3_true}
wire_spare irq_status3_next {A1 net:net2946 A2 out:irq_status3_keep_n B out:recovered_set_n}
reconnect [pin $status_flop D] [output irq_status3_next]

# Build IRQ_ENABLE bit 3
# net5615 is the enable write with the reset folded in, and _039209_ is
# !(!rst && !write), as for bits 2:0.
set enable_flop [spare u_ecc_regs.irq_enable\[3\]]
wire_spare irq_enable3_write_n {A net:net5615 B out:wdata3_true}
wire_spare irq_enable3_next {A1 net:_039209_ A2 out:u_ecc_regs.irq_enable[3] B out:irq_enable3_write_n}
reconnect [pin $enable_flop D] [output irq_enable3_next]

# Add bit 3 to the interrupt
# _022404_ is !(status & enable) over bits 2:0 and feeds the NOR2 _071302_
# with the bus reset. It now takes the AND of that with bit 3's complement.
wire_spare irq3_cause_n {A1 out:u_ecc_regs.irq_status[3] A2 out:u_ecc_regs.irq_status[3] B1 out:u_ecc_regs.irq_enable[3] B2 out:u_ecc_regs.irq_enable[3]}
wire_spare irq_causes_n {A net:_022404_ B out:irq3_cause_n}
reconnect [pin [$block findInst _071302_] B] [output irq_causes_n]

# Add bit 3 to the read data
# _020149_ and _020137_ are the complements of the IRQ_STATUS and IRQ_ENABLE
# word decodes, and _020455_ is act && !rst. A0 reads 0 in bit 3 of both
# words, so the new term is ORed in at the register's D.
set read_flop [register u_ecc_regs.reply_rdata\[3\]]
set read_old [[pin $read_flop D] getNet]
wire_spare read3_status {A net:_020149_ B out:u_ecc_regs.irq_status[3]}
wire_spare read3_enable {A net:_020137_ B out:u_ecc_regs.irq_enable[3]}
wire_spare read3_select {A1 net:_020455_ A2 out:read3_status B1 net:_020455_ B2 out:read3_enable}
wire_spare read3_next_n [list A1 net:[$read_old getName] A2 net:[$read_old getName] B out:read3_select]
wire_spare read3_next {A out:read3_next_n}
reconnect [pin $read_flop D] [output read3_next]
puts "patch: [$read_flop getName]/D moved from [$read_old getName] to a1_read3_next"

# Drive the write data flop from its pin
# The table's wdata3_path cells stand between the pin and the flop: a
# buffer for slew, buffers or inverter pairs for hold.
set wdata_net [[$block findBTerm "s_axil_wdata\[3\]"] getNet]
touch $wdata_net
lappend touched $wdata_net
reconnect [pin $wdata_flop D] [delay_path wdata3_path $wdata_net]

# Move revision bit 0 to its tie-high cell
set revision_net ""
foreach net [$block getNets] {
  if {[regexp {^u_ecc_regs\.u_revision\.revision\\?\[0\\?\]$} [$net getName]]} {
    set revision_net $net
  }
}
set revision_low ""
set revision_high ""
foreach inst [$block getInsts] {
  if {[regexp {^u_ecc_regs\.u_revision\.g_bit\\?\[0\\?\]\.g_cells\.u_(low|high)$} [$inst getName] -> kind]} {
    set revision_$kind $inst
  }
}
if {$revision_net eq "" || $revision_low eq "" || $revision_high eq ""} {
  error "patch: revision bit 0 or its tie cells not found"
}
# Synthesis leaves the open output on a net of its own, with no load.
set open_net [[pin $revision_high H] getNet]
if {[[pin $revision_low L] getNet] ne $revision_net || ($open_net ne "NULL" && [llength [$open_net getITerms]] > 1)} {
  error "patch: revision bit 0 is not on its tie-low cell with the tie-high cell open"
}
touch $revision_low
touch $revision_high
touch $revision_net
[pin $revision_low L] disconnect
[pin $revision_high H] disconnect
[pin $revision_high H] connect $revision_net
lappend touched $revision_net
if {$open_net ne "NULL"} {
  [pin $revision_low L] connect $open_net
  lappend touched $open_net
}
puts "patch: [$revision_net getName] moved from [$revision_low getName] to [$revision_high getName]"

# Clock and scan for each new flop
# Each flop takes the clock leaf of the nearest register of its field, and
# joins the scan chain between two flops on that leaf where one feeds the
# other's scan input: the nearest such pair. SE takes the scan enable net
# with the fewest loads among the flops within enable_reach um, since every
# touched net is rerouted whole. A table entry scan_hold_ followed by the
# flop's function puts a buffer in the link into the new flop's SI.
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  return ""
}

set threads {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}
set enable_reach 10.0
foreach {function field_regs} {
  u_axil_slave.wdata[3] {u_axil_slave.wdata[0] u_axil_slave.wdata[1] u_axil_slave.wdata[2]}
  u_ecc_regs.irq_status[3] {u_ecc_regs.irq_status[0] u_ecc_regs.irq_status[1] u_ecc_regs.irq_status[2]}
  u_ecc_regs.irq_enable[3] {u_ecc_regs.irq_enable[0] u_ecc_regs.irq_enable[1] u_ecc_regs.irq_enable[2]}
} {
  set flop [spare $function]

  # Take the leaf of the nearest register of the field
  set nearest ""
  foreach name $field_regs {
    set candidate [register $name]
    if {$nearest eq "" || [distance $candidate $flop] < [distance $nearest $flop]} {
      set nearest $candidate
    }
  }
  set leaf [[pin $nearest CLK] getNet]
  reconnect [pin $flop CLK] $leaf
  puts [format "patch: %s (%s) on clock leaf %s of %s, %.2f um away" $function [$flop getName] [$leaf getName] \
    [$nearest getName] [distance $nearest $flop]]

  # Find the nearest scan link on the leaf
  set before ""
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || $inst eq $flop || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set next [scan_next [[pin $inst QN] getNet]]
    if {$next eq "" || [[pin $next CLK] getNet] ne $leaf} {
      continue
    }
    set reach [expr {[distance $inst $flop] + [distance $next $flop]}]
    if {$before eq "" || $reach < $best_reach} {
      set before $inst
      set after $next
      set best_reach $reach
    }
  }
  if {$before eq ""} {
    error "patch: no scan link between two flops on [$leaf getName]"
  }

  # Thread the flop into the link
  set link [[pin $before QN] getNet]
  if {[dict exists $spares scan_hold_$function]} {
    set buffer [spare scan_hold_$function]
    reconnect [$buffer getFirstInput] $link
    set link [output scan_hold_$function]
    puts "patch: [$buffer getName] holds the shift path into [$flop getName]"
  }
  reconnect [pin $flop SI] $link
  reconnect [pin $after SI] [[pin $flop QN] getNet]
  set enable [[pin $before SE] getNet]
  foreach inst $scan_flops {
    if {[distance $inst $flop] > $enable_reach} {
      continue
    }
    set candidate [[pin $inst SE] getNet]
    if {[llength [$candidate getITerms]] < [llength [$enable getITerms]]} {
      set enable $candidate
    }
  }
  reconnect [pin $flop SE] $enable
  lappend threads [list $function $flop $before $after]
  puts "patch: [$flop getName] threaded between [$before getName] and [$after getName], SE on [$enable getName]"
}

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
# had it on A0.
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

# Trace the chains and write the changes
# Each SDFHx1 passes its scan input on inverted, so a new flop inverts the
# data of every later bit of its chain and the chain's scan_out.
proc chain_order {chain} {
  set block [ord::get_db_block]
  set order {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next ""
    set pending [list $net]
    while {[llength $pending] && $next eq ""} {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        if {([string match SDF* $master] && $pin_name eq "SI") || ([string match DLL* $master] && $pin_name eq "D")} {
          set next $inst
          break
        }
        if {[regexp {^(BUF|INV|HB|CKBUF|CKINV)} $master] && ![regexp {^clk} [$inst getName]]} {
          lappend pending [[$inst getFirstOutput] getNet]
        }
      }
    }
    if {$next eq ""} {
      return $order
    }
    lappend order $next
    set net [[$next findITerm [expr {[string match DLL* [[$next getMaster] getName]] ? "Q" : "QN"}]] getNet]
  }
}

set channel [open $out_dir/scan_changes.txt w]
puts $channel "# Scan chains after the A1 patch (position 1 is the first flop after scan_in)"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [chain_order $chain]
  set flops [llength [lsearch -all -glob [lmap inst $order {[$inst getMaster] getName}] SDF*]]
  set added 0
  foreach thread $threads {
    lassign $thread function flop before after
    set position [lsearch -exact $order $flop]
    if {$position >= 0} {
      incr added
      puts $channel [format "chain %d: %s is %s at position %d, between %s and %s; on load the %d elements after it take scan_in inverted once more than on A0, on unload the %d before it reach scan_out inverted once more" \
        $chain $function [$flop getName] [expr {$position + 1}] [$before getName] [$after getName] \
        [expr {[llength $order] - $position - 1}] $position]
      puts "patch: chain $chain takes [$flop getName] at position [expr {$position + 1}] of $flops"
    }
  }
  if {$added} {
    puts $channel [format "chain %d: %d flops added, scan_out\[%d\] %s against A0" $chain $added $chain \
      [expr {$added % 2 ? "inverted" : "of the same polarity"}]]
  }
  puts $channel "scan: chain $chain holds $flops flops"
}
close $channel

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

# Revision A1 new paths

set_thread_count $::env(THREADS)
set corner $::env(REPORT_CORNER)
set database $::env(REPORT_DB)
set mode $::env(REPORT_MODE)
set spare_table [expr {[info exists ::env(PATCH_SPARES)] ? $::env(PATCH_SPARES) : "eco/a1/spares.tsv"}]

# Read one corner's libraries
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
puts "a1 paths: $database, $mode mode at the $corner corner"

# Extract the wires
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(REPORT_OUT)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
# Take the mode's constraints from FUNC_SDC or SHIFT_SDC, by default the block's own
set sdc constraints/$mode.sdc
if {[info exists ::env([string toupper $mode]_SDC)]} {
  set sdc $::env([string toupper $mode]_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Find the timing pin of a database instance, whose name escapes brackets
proc timing_pin {inst pin} {
  set name "[string map {\\ {}} [$inst getName]]/$pin"
  set found [get_pins -quiet $name]
  if {[llength $found] != 1} {
    error "a1 paths: [llength $found] pins match $name"
  }
  return $found
}

# Find a register by its RTL name
proc register {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "${name}\$_" $plain] == 0} {
      return $inst
    }
  }
  error "a1 paths: no register $name"
}

# Read the new flops from the spare table
set flops {}
set channel [open $spare_table]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name master cluster function
  if {![string match #* $line] && [string match SDF* $master]} {
    dict set flops $function [$block findInst $name]
  }
}
close $channel
set wdata [dict get $flops u_axil_slave.wdata\[3\]]
set status [dict get $flops u_ecc_regs.irq_status\[3\]]
set enable [dict get $flops u_ecc_regs.irq_enable\[3\]]

# Report one path a line
set check [expr {$corner eq "slow" ? "max" : "min"}]
set check_name [expr {$corner eq "slow" ? "setup" : "hold"}]
proc path_line {label arguments} {
  set ends [find_timing_paths {*}$arguments -path_delay $::check -group_path_count 1]
  if {![llength $ends]} {
    puts [format "a1 paths: %-44s %-5s %-5s %-4s %9s" $label $::mode $::corner $::check_name "unconstrained"]
    return
  }
  set end [lindex $ends 0]
  set from [get_full_name [get_property $end startpoint]]
  puts [format "a1 paths: %-44s %-5s %-5s %-5s %8.1f ps from %s" $label $::mode $::corner $::check_name \
    [get_property $end slack] $from]
}

set status_sent [register u_corrector.status_sent]
set read_data [register u_ecc_regs.reply_rdata\[3\]]
set irq [register u_axil_slave.irq]
path_line "s_axil_wdata\[3\] pin to wdata\[3\]" [list -from [get_ports s_axil_wdata\[3\]] -to [timing_pin $wdata D]]
path_line "status event to irq_status\[3\]" [list -from [timing_pin $status_sent CLK] -to [timing_pin $status D]]
path_line "any start to irq_status\[3\]" [list -to [timing_pin $status D]]
path_line "any start to irq_enable\[3\]" [list -to [timing_pin $enable D]]
path_line "wdata\[3\] to irq_status\[3\]" [list -from [timing_pin $wdata CLK] -to [timing_pin $status D]]
path_line "wdata\[3\] to irq_enable\[3\]" [list -from [timing_pin $wdata CLK] -to [timing_pin $enable D]]
path_line "irq_status\[3\] to reply_rdata\[3\]" [list -from [timing_pin $status CLK] -to [timing_pin $read_data D]]
path_line "irq_enable\[3\] to reply_rdata\[3\]" [list -from [timing_pin $enable CLK] -to [timing_pin $read_data D]]
path_line "irq_status\[3\] to irq" [list -from [timing_pin $status CLK] -to [timing_pin $irq D]]
path_line "irq_enable\[3\] to irq" [list -from [timing_pin $enable CLK] -to [timing_pin $irq D]]
path_line "any start to reply_rdata\[3\]" [list -to [timing_pin $read_data D]]
path_line "any start to irq" [list -to [timing_pin $irq D]]

# Scan links of the new flops
# Functional mode holds scan_en at 0, so these are timed in shift mode.
if {$mode eq "shift"} {
  dict for {function flop} $flops {
    set into [[[$flop findITerm SI] getNet] getITerms]
    foreach iterm $into {
      if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        path_line "scan link into $function" [list -from [timing_pin [$iterm getInst] CLK] -to [timing_pin $flop SI]]
      }
    }
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        path_line "scan link out of $function" [list -from [timing_pin $flop CLK] -to [timing_pin [$iterm getInst] SI]]
      }
    }
  }
}

# Report the slew at the end of the route from the pin and at the flop's D
set pins {}
foreach iterm [[[$block findBTerm "s_axil_wdata\[3\]"] getNet] getITerms] {
  lappend pins [timing_pin [$iterm getInst] [[$iterm getMTerm] getName]]
}
lappend pins [timing_pin $wdata D]
foreach pin $pins {
  puts [format "a1 paths: slew at %s %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
}

# Clock arrival of the write data flop against the port registers
# The port registers are the axil_clk registers that the AXI4-Lite inputs
# feed or that drive its outputs, as the port budgets count them.
proc through_buffers {net direction} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$direction eq "load" && [$iterm isInputSignal]} {
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          lappend pending [[$inst getFirstOutput] getNet]
        }
      } elseif {$direction eq "driver" && [$iterm isOutputSignal]} {
        if {[string match SDF* $master]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          lappend pending [[$inst getFirstInput] getNet]
        }
      }
    }
  }
  return $found
}

set port_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(s_axil_|irq$)} $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "load" : "driver"}]
  foreach inst [through_buffers [$bterm getNet] $direction] {
    lappend port_pins "[string map {\\ {}} [$inst getName]]/CLK"
  }
}
set port_pins [lsort -unique $port_pins]
set own_pin [get_full_name [timing_pin $wdata CLK]]
dict for {scene pins} [::clock_arrival::sinks axil_clk] {
  set sum 0.0
  set count 0
  set own ""
  dict for {pin latency} $pins {
    set name [get_full_name $pin]
    if {$name eq $own_pin} {
      set own $latency
    } elseif {$name in $port_pins} {
      set sum [expr {$sum + $latency}]
      incr count
    }
  }
  if {!$count || $own eq ""} {
    error "a1 paths: no clock arrival for the port registers or the write data flop"
  }
  set mean [expr {$sum / $count}]
  puts [format "a1 paths: clock arrival of wdata\[3\] %.1f ps, mean of %d other port registers %.1f ps, %+.1f ps (limit 30)" \
    $own $count $mean [expr {$own - $mean}]]
}

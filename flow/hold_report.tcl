# Puttyroot hold-buffer report, one mode and corner a session
#
# Hold repair names each buffer it inserts hold<number>, and no other step
# of the flow uses that name, so a buffer cell whose instance name is hold
# followed by digits counts as a hold buffer. For each one the session
# follows its output forward, through further hold buffers and logic, to
# the timing endpoints that it delays, and writes one line a buffer:
#
#   buffer master area class group endpoint slack endpoints
#
# class and group name the endpoint with the least hold slack in this mode
# and corner, and slack is that slack in ps (INF where no endpoint is timed).
# The combining script takes each buffer's mode and corner with the least
# slack as the one whose check needs it. At the typical corner the session
# also writes each hold buffer's leakage.

set_thread_count $::env(THREADS)
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set database $::env(REPORT_DB)
set out_dir $::env(REPORT_DIR)

# Read one corner's libraries
set libraries [dict get [list slow $::env(LIBS_SLOW) typical $::env(LIBS_TYPICAL) fast $::env(LIBS_FAST)] $corner]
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
puts "hold report: $database, $mode mode at the $corner corner"

# Read the extracted wires, then the mode's constraints on the built tree
# The port budgets count from the mean register arrival, so the
# constraints are read after the SPEF.
source $::env(PLATFORM_DIR)/setRC.tcl
# The first session extracts, and the others read its SPEF.
set spef $out_dir/hold_report.spef
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef
set ::clock_tree_built 1
# Take the mode's constraints from FUNC_SDC or SHIFT_SDC, by default the block's own
set sdc constraints/$mode.sdc
if {[info exists ::env([string toupper $mode]_SDC)]} {
  set sdc $::env([string toupper $mode]_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Sort an endpoint pin into its class and group
proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [list sram "[$inst getName] [regsub {\[\d+\]$} $pin {}]"]
  }
  set name [$master getName]
  if {[string match ICG* $name]} {
    return [list "clock gate" "[regsub {_ASAP7.*} $name {}] $pin"]
  }
  if {[string match DLL* $name]} {
    return [list scan-in "lockup latch $pin"]
  }
  switch $pin {
    SI { return [list scan-in "flop SI"] }
    D { return [list "functional D" "flop D"] }
    SE { return [list other "flop SE"] }
  }
  return [list other "$name $pin"]
}

# Return 1 for a cell that ends a trace: registers, latches, clock gates and macros.
proc is_endpoint_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  set name [$master getName]
  foreach pattern {SDF* DFF* DHL* DLL* ICG* ASYNC*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Follow a buffer's output to the endpoints that it delays
# Returns a list of {kind object} with kind iterm or bterm.
proc endpoints_of {buffer} {
  set endpoints {}
  set queue [list [[$buffer getFirstOutput] getNet]]
  set seen [dict create]
  while {[llength $queue] && [llength $endpoints] < 500} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend endpoints [list bterm $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_endpoint_cell $inst]} {
        lappend endpoints [list iterm $iterm]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $endpoints
}

proc ps {slack} {
  if {$slack eq "INF" || $slack eq "" || abs($slack) > 1e20} {
    return INF
  }
  return [format %.1f $slack]
}

# Collect the hold buffers
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend buffers $inst
  }
}
puts "hold report: [llength $buffers] hold buffers"

# Write one line a buffer
set session ${mode}_$corner
set channel [open $out_dir/hold_$session.tsv w]
puts $channel "# hold buffers of $database, $mode mode, $corner corner"
puts $channel "buffer\tmaster\tarea\tclass\tgroup\tendpoint\tslack\tendpoints"
set endpoint_count [dict create]
set endpoint_slack [dict create]
set endpoint_class [dict create]
set untraced 0
foreach buffer $buffers {
  set master [$buffer getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set best ""
  set best_slack ""
  set endpoints [endpoints_of $buffer]
  foreach entry $endpoints {
    lassign $entry kind object
    if {$kind eq "bterm"} {
      set name [$object getName]
      set slack [get_property [get_ports $name] slack_min]
      set class [list "output port" "port"]
    } else {
      set name "[[$object getInst] getName]/[[$object getMTerm] getName]"
      set slack [get_property [sta::db_to_sta_pin $object] slack_min]
      set class [endpoint_class $object]
    }
    set slack [ps $slack]
    dict incr endpoint_count $name
    dict set endpoint_slack $name $slack
    dict set endpoint_class $name $class
    if {$best eq "" || ($slack ne "INF" && ($best_slack eq "INF" || $slack < $best_slack))} {
      set best $name
      set best_slack $slack
      set best_class $class
    }
  }
  if {$best eq ""} {
    incr untraced
    set best -
    set best_slack INF
    set best_class {other "no endpoint"}
  }
  puts $channel [join [list [$buffer getName] [$master getName] [format %.5f $area] \
    {*}$best_class $best $best_slack [llength $endpoints]] \t]
}
close $channel
puts "hold report: $untraced hold buffers reach no endpoint"

# Show the hold paths of the endpoints that carry the most hold buffers
# For each class, the three endpoints behind the most buffers, as timed here.
set by_class [dict create]
dict for {name count} $endpoint_count {
  dict lappend by_class [lindex [dict get $endpoint_class $name] 0] [list $name $count [dict get $endpoint_slack $name]]
}
set paths [open $out_dir/hold_paths_$session.rpt w]
puts $paths "# hold paths of $database, $mode mode, $corner corner"
dict for {class entries} $by_class {
  set entries [lsort -integer -decreasing -index 1 $entries]
  puts $paths "\n## $class: [llength $entries] endpoints"
  foreach entry [lrange $entries 0 2] {
    lassign $entry name count slack
    puts $paths "\n### $name, [expr {$count}] hold buffers, slack $slack ps"
    if {$slack eq "INF"} {
      puts $paths "not timed in this mode and corner"
      continue
    }
    set pin [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    with_output_to_variable text {
      report_checks -path_delay min -to $pin -format full_clock_expanded -digits 1
    }
    puts $paths $text
  }
}
close $paths

# Leakage of each hold buffer at the typical corner
if {$corner eq "typical"} {
  set names [lmap buffer $buffers {$buffer getName}]
  with_output_to_variable json {
    report_power -instances [get_cells $names] -format json -digits 6
  }
  set channel [open $out_dir/hold_power_$mode.json w]
  puts $channel $json
  close $channel
}
puts "hold report: $session done"

# Revision A2 new paths

set_thread_count $::env(THREADS)
set corner $::env(REPORT_CORNER)
set database $::env(REPORT_DB)
set mode $::env(REPORT_MODE)
set spare_table [expr {[info exists ::env(PATCH_SPARES)] ? $::env(PATCH_SPARES) : "eco/a2/spares.tsv"}]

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
puts "a2 paths: $database, $mode mode at the $corner corner"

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
    error "a2 paths: [llength $found] pins match $name"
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
  error "a2 paths: no register $name"
}

# Report the worst path through each used spare
# A spare whose worst path misses fails the report.
set check [expr {$corner eq "slow" ? "max" : "min"}]
set check_name [expr {$corner eq "slow" ? "setup" : "hold"}]
set missed 0
set channel [open $spare_table]
foreach line [split [string trim [read $channel]] \n] {
  if {[string match #* $line]} {
    continue
  }
  lassign [split $line \t] name master cluster function
  set inst [$block findInst $name]
  set output [[$inst getFirstOutput] getMTerm]
  set ends [find_timing_paths -through [timing_pin $inst [$output getName]] -path_delay $check -group_path_count 1]
  if {![llength $ends]} {
    puts [format "a2 paths: %-22s %-20s %-5s %-5s %-5s unconstrained" $function $name $mode $corner $check_name]
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  puts [format "a2 paths: %-22s %-20s %-5s %-5s %-5s %8.1f ps from %s to %s" $function $name $mode $corner \
    $check_name $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  if {$slack < 0} {
    incr missed
  }
}
close $channel
if {$missed} {
  error "a2 paths: $missed spares on paths that miss"
}
puts "a2 paths: every path through the patch meets $check_name in $mode mode at the $corner corner"

# Puttyroot slack report by unit

set_thread_count $::env(THREADS)
set corner $::env(REPORT_CORNER)
set database $::env(REPORT_DB)
set mode $::env(REPORT_MODE)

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
puts "slack report: $database, $mode mode at the $corner corner"

# Extract the wires
# Timing reads the extracted wires only from a SPEF.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(REPORT_OUT)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Read the mode's constraints on the built tree
# The port budgets count from the mean register arrival at the time the
# constraints are read, so they are read on the extracted tree. Read before
# the SPEF, a port's hold at FF came out 4.6 ps worse than sign-off's.
set ::clock_tree_built 1
# Take the mode's constraints from FUNC_SDC or SHIFT_SDC, by default the block's own
set sdc constraints/$mode.sdc
if {[info exists ::env([string toupper $mode]_SDC)]} {
  set sdc $::env([string toupper $mode]_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Name the unit of an instance or pin
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+?)(_\d+)?[./]} $name match unit]} {
    return $unit
  }
  if {[regexp {^(u_[a-z0-9_]+)} $name match unit]} {
    return $unit
  }
  return top
}

# List the worst endpoints
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set property [expr {$corner eq "slow" ? "slack_max" : "slack_min"}]
set endpoints {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin $property]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  lappend endpoints [list [get_full_name $pin] $slack]
}
if {![llength $endpoints]} {
  error "slack report: no timed endpoint"
}
set endpoints [lsort -real -index 1 $endpoints]
puts "slack report: [llength $endpoints] timed endpoints"
puts [format "slack report: ten worst %s endpoints, %s mode, %s corner" $check $mode $corner]
puts [format "  %-8s  %-18s  %s" "Slack ps" "Unit" "Endpoint"]
foreach entry [lrange $endpoints 0 9] {
  lassign $entry name slack
  puts [format "  %8.1f  %-18s  %s" $slack [unit_of $name] $name]
}

# Count endpoints by unit and slack bin
set edges {0 25 50 100 200 400}
array set counts {}
set units {}
foreach entry $endpoints {
  lassign $entry name slack
  set unit [unit_of $name]
  if {[lsearch -exact $units $unit] < 0} {
    lappend units $unit
  }
  set ps $slack
  set bin [llength $edges]
  for {set i 0} {$i < [llength $edges]} {incr i} {
    if {$ps < [lindex $edges $i]} {
      set bin $i
      break
    }
  }
  incr counts($unit,$bin)
}
set header [format "  %-18s" "Unit"]
append header [format " %7s" "<0"]
for {set i 1} {$i < [llength $edges]} {incr i} {
  append header [format " %7s" "<[lindex $edges $i]"]
}
append header [format " %7s" ">=[lindex $edges end]"]
puts "slack report: $check endpoints by unit and slack in ps, $mode mode, $corner corner"
puts $header
foreach unit [lsort $units] {
  set line [format "  %-18s" $unit]
  for {set i 0} {$i <= [llength $edges]} {incr i} {
    set count [expr {[info exists counts($unit,$i)] ? $counts($unit,$i) : 0}]
    append line [format " %7d" $count]
  }
  puts $line
}

# Puttyroot hand-off constraints

source flow/setup.tcl

set mode $::env(VIEWS_MODE)
set output $::env(VIEWS_DIR)/$::env(TOP)_$mode.sdc

# Read the final database
read_db $::env(VIEWS_DB)

# Extract the wires
# The port budgets count from the mean register arrival, which needs the
# extracted tree. The SPEF serves this session only.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(VIEWS_DIR)/constraints_$mode.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
file delete $spef

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
# Take the mode's constraints from FUNC_SDC or SHIFT_SDC, by default the block's own
set sdc constraints/$mode.sdc
if {[info exists ::env([string toupper $mode]_SDC)]} {
  set sdc $::env([string toupper $mode]_SDC)
}
read_constraints $sdc
set_propagated_clock [all_clocks]
foreach {check delay corner} {setup max slow hold min fast} {
  puts [format "views: %s %s worst slack %.1f ps at the %s corner, from %s" $mode $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $delay]] $corner $sdc]
}

# Write them resolved
# The reference pins and delays are written as values, so the file needs
# neither the arrival helper nor the flow.
write_sdc -digits 4 $output.raw
set channel [open $output.raw]
set text [read $channel]
close $channel
file delete $output.raw
regsub -all -line {^# generated-by:.*\n} $text {} text

# Name driving cells without their library
# With two corners loaded, each driver names the slow library, which no
# other corner's session has.
regsub -all { -library \S+} $text {} text
set channel [open $output w]
puts $channel "# Puttyroot $mode mode constraints"
puts $channel "# Written by make views (flow/views_sdc.tcl) from $sdc on the final layout."
puts -nonewline $channel $text
close $channel
if {[regexp -line {^\s*source\s} $text]} {
  error "views: $output sources another file"
}
puts "views: wrote $output"

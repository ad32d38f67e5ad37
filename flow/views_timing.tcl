# Puttyroot timing model and parasitics

set_thread_count $::env(THREADS)
set corner $::env(VIEWS_CORNER)
set name $::env(TOP)_$corner

# Read one corner's libraries
# With several corners loaded, the fast model took the slow corner's
# clock-to-output delays.
foreach lib [concat $::env(VIEWS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef -library $lef
}
read_db $::env(VIEWS_DB)

# Extract the wires
# The kit has one set of extraction rules, so each corner's SPEF holds the
# same wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_DIR)/$name.spef
read_spef $::env(VIEWS_DIR)/$name.spef

# Read the functional constraints without the clock ports' driving cell
# The model would count that driver into every arc, and the chip's own clock
# tree drives the ports.
set channel [open $::env(VIEWS_DIR)/$::env(TOP)_func.sdc]
set text [read $channel]
close $channel
set dropped [regexp -all -line {^set_driving_cell .*\[get_ports \{(clk|axil_clk)\}\]$} $text]
if {$dropped != 2} {
  error "views: expected a driving cell on each clock port, found $dropped"
}
regsub -all -line {^set_driving_cell .*\[get_ports \{(clk|axil_clk)\}\]\n} $text {} text
set model_sdc $::env(VIEWS_DIR)/${name}_model.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $text
close $channel
with_output_to_variable messages {read_sdc $model_sdc}
puts -nonewline $messages
if {[regexp -all -line {not found\.?$} $messages]} {
  error "views: names in $model_sdc match nothing"
}

# Report the corner
foreach delay {max min} {
  puts [format "views: %s worst %s slack %.1f ps" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
    [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
}

# Write the model
write_timing_model -library_name $name -cell_name $::env(TOP) $::env(VIEWS_DIR)/$name.lib.raw
set channel [open $::env(VIEWS_DIR)/$name.lib.raw]
set text [read $channel]
close $channel
file delete $::env(VIEWS_DIR)/$name.lib.raw
regsub -line {^/\* generated-by:.*\*/\n} $text {} text
set channel [open $::env(VIEWS_DIR)/$name.lib w]
puts $channel "/* Puttyroot [string toupper $corner] timing model, written by make views (flow/views_timing.tcl) from the final layout. */"
puts -nonewline $channel $text
close $channel
puts "views: wrote $::env(VIEWS_DIR)/$name.lib"

# Puttyroot hand-off constraints read back

set_thread_count $::env(THREADS)
set mode $::env(VIEWS_MODE)
set sdc $::env(VIEWS_DIR)/$::env(TOP)_$mode.sdc

# Read the slow corner alone
foreach lib [concat $::env(LIBS_SLOW) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef -library $lef
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_DIR)/$::env(TOP)_ss.spef

# Read the written constraints with nothing else
with_output_to_variable messages {read_sdc $sdc}
puts -nonewline $messages
if {[regexp -all -line {not found\.?$} $messages]} {
  error "views: names in $sdc match nothing"
}
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "views: $sdc leaves endpoints unconstrained"
}
puts [format "views: %s setup worst slack %.1f ps at SS, from %s alone" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] $sdc]

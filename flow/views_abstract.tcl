# Puttyroot abstract

set_thread_count $::env(THREADS)
set output $::env(VIEWS_DIR)/$::env(TOP).lef

read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef -library $lef
}
read_db $::env(VIEWS_DB)

# Write the abstract
# Every layer that the block uses is blocked over the whole block, since the
# chip routes across it on M8 and M9 only.
write_abstract_lef -bloat_occupied_layers $output.raw
set channel [open $output.raw]
set text [read $channel]
close $channel
file delete $output.raw
regsub -all -line {^# generated-by:.*\n} $text {} text
set channel [open $output w]
puts $channel "# Puttyroot abstract, written by make views (flow/views_abstract.tcl) from the final layout."
puts -nonewline $channel $text
close $channel
puts "views: wrote $output"

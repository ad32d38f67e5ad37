# Layout session setup

set_thread_count $::env(THREADS)

# Read libraries
define_corners slow fast
foreach lib [concat $::env(LIBS_SLOW) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBS_FAST) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef -library $lef
}

# Bar cells as synthesis does: the Makefile's list and the RVT cells, apart
# from the clock gate that the RTL's wrapper names.
proc bar_cells {} {
  set_dont_use [concat $::env(DONT_USE_CELLS) {*_ASAP7_75t_R}]
  unset_dont_use $::env(WRAPPER_CLOCK_GATE)
  unset_dont_use $::env(REVISION_TIE_CELLS)
}

# Read an SDC and stop if any of its names matches nothing.
proc read_constraints {file} {
  with_output_to_variable messages {read_sdc $file}
  puts -nonewline $messages
  set unmatched [regexp -all -line {not found\.?$} $messages]
  if {$unmatched} {
    error "constraints: $unmatched names in $file match nothing"
  }
}

# Take a buffer out and give its loads to its input net.
proc remove_buffer {buffer} {
  set block [ord::get_db_block]
  set input [[$buffer getFirstInput] getNet]
  set output [[$buffer getFirstOutput] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return $input
}

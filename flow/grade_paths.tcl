# Puttyroot path classes of the speed grade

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
puts "grade paths: $database, $mode mode at the $corner corner"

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
puts "grade paths: constraints $sdc, clk period [get_property [get_clocks clk] period] ps"

# Classes of endpoints
# The classes that were closest to the period at 909 ps, and the units of
# the GF(2^10) multipliers, matched on the endpoint's name.
set classes {
  "statistics counters"     {^u_ecc_regs\.(frames_accepted|frames_dropped|frames_uncorr|rows_failed|bits_corrected)\[}
  "syndrome RAM inputs"     {^u_syn_ram[01]\.u_macro/(addr_in|wd_in|we_in|ce_in)}
  "data bank inputs"        {^u_data_bank[0-3]\.u_macro/(addr_in|wd_in|we_in|ce_in)}
  "sequencer slot counters" {^u_frame_sequencer\.slot_(corrected|failed)\[}
  "read data bit 3"         {^u_ecc_regs\.reply_rdata\[3\]}
  "BM solver"               {^u_bm_solver\.}
  "Chien search"            {^u_chien_search\.}
  "RS decoder"              {^u_rs_decoder\.}
}

# Find the worst endpoint of each class
set property [expr {$corner eq "slow" ? "slack_max" : "slack_min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set worst {}
foreach pin [all_registers -data_pins] {
  set name [string map {\\ {}} [get_full_name $pin]]
  set slack [get_property $pin $property]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  foreach {label pattern} $classes {
    if {[regexp $pattern $name] && (![dict exists $worst $label] || $slack < [lindex [dict get $worst $label] 0])} {
      dict set worst $label [list $slack $name]
    }
  }
}

# Report each class and stop on a missing or failing one
set failures 0
foreach {label pattern} $classes {
  if {![dict exists $worst $label]} {
    puts "grade paths: FAIL, no timed endpoint in class $label"
    incr failures
    continue
  }
  lassign [dict get $worst $label] slack name
  puts [format "grade paths: %-24s %-5s %-5s %-5s %8.1f ps at %s" $label $mode $corner $check $slack $name]
  if {$slack < 0} {
    incr failures
  }
}

# Report the path from the pin of the write data bit that A0 leaves unread
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set ends [find_timing_paths -from [get_ports {s_axil_wdata[3]}] -path_delay $delay -group_path_count 1]
if {$mode eq "func"} {
  if {![llength $ends]} {
    puts "grade paths: FAIL, no path from s_axil_wdata\[3\]"
    incr failures
  } else {
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    puts [format "grade paths: %-24s %-5s %-5s %-5s %8.1f ps at %s" "s_axil_wdata\[3\] pin" $mode $corner $check \
      $slack [get_full_name [get_property $end endpoint]]]
    if {$slack < 0} {
      incr failures
    }
  }
}

if {$failures} {
  puts "grade paths: FAIL in $failures classes"
  exit 1
}
puts "grade paths: PASS"

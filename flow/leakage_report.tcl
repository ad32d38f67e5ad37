# Puttyroot leakage recovery report, one mode and corner a session

set_thread_count $::env(THREADS)
source flow/leakage_common.tcl
set database $::env(REPORT_DB)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set layout_dir $::env(ECO_LAYOUT_DIR)
set label [expr {$database eq $::env(ECO_START) ? "before" : "after"}]

# Read one corner's libraries
# With both corners loaded, the fast RVT library's extra arcs are passed by,
# so each corner is judged alone, as sign-off does.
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

# Read the wires and the mode's constraints
# Both databases share the wires, which a change of threshold voltage keeps.
read_spef $layout_dir/start.spef
set ::clock_tree_built 1
# Take the mode's constraints from FUNC_SDC or SHIFT_SDC, by default the block's own
set sdc constraints/$mode.sdc
if {[info exists ::env([string toupper $mode]_SDC)]} {
  set sdc $::env([string toupper $mode]_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]

set report [open $layout_dir/leakage_recovery.rpt a]
set corner_name [dict get {slow SS fast FF} $corner]
puts $report "\n$label, $mode mode, $corner_name: $database"

# Summarize slack by capture clock
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set worst_slack ""
foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
  set slack [expr {[$end slack] * 1e12}]
  set clock [get_name [$end target_clk]]
  puts $report [format "  %s %s worst %.1f ps" $check $clock $slack]
  puts [format "leakage report: %s %s %s %s %s worst %.1f ps" $label $mode $corner_name $check $clock $slack]
  if {$worst_slack eq "" || $slack < $worst_slack} {
    set worst_slack $slack
  }
}
if {$worst_slack eq ""} {
  error "leakage report: no $check path in $mode mode at $corner_name"
}
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
puts $report [format "  %s total negative slack %.1f ps" $check $total]

# Count registers that no check reaches
# A clock gate whose test enable is held high can leave its registers
# untimed, so a register counts as timed once any data input has a check.
set registers [all_registers -cells]
set untimed 0
foreach cell $registers {
  set timed 0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
      set value [get_property $pin slack_$delay]
      if {[string is double -strict $value] && abs($value) < 1e20} {
        set timed 1
        break
      }
    }
  }
  if {!$timed} {
    incr untimed
  }
}
puts $report "  registers and macros without a $check check: $untimed of [llength $registers]"

# Report cells by unit at the functional slow corner
if {$mode eq "func" && $corner eq "slow"} {
  set units [cell_units [clock_tree_cells]]
  set vt_counts {}
  set slack_counts {}
  dict for {name unit} $units {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    dict incr vt_counts [list $unit [flavour [$master getName]]]
    dict incr vt_counts [list all [flavour [$master getName]]]
    set slack 1e9
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
      if {[get_property $pin direction] ni {input output} || [get_property $pin is_register_clock]} {
        continue
      }
      set value [get_property $pin slack_max]
      if {[string is double -strict $value] && $value < $slack} {
        set slack $value
      }
    }
    dict incr slack_counts [list $unit [slack_bin $slack]]
    dict incr slack_counts [list all [slack_bin $slack]]
  }
  set unit_names [lsort -unique [lmap key [dict keys $vt_counts] {lindex $key 0}]]
  set unit_names [concat [lsearch -all -inline -not -exact $unit_names all] all]

  puts $report "\n  Cells by threshold voltage and unit ($label)"
  puts $report [format "  %-20s %7s %7s %7s %7s %6s" unit LVT SLVT RVT total RVT%]
  foreach unit $unit_names {
    set counts {}
    foreach flavour {L SL R} {
      lappend counts [expr {[dict exists $vt_counts [list $unit $flavour]] ? [dict get $vt_counts [list $unit $flavour]] : 0}]
    }
    set sum [tcl::mathop::+ {*}$counts]
    puts $report [format "  %-20s %7d %7d %7d %7d %5.1f%%" $unit {*}$counts $sum [expr {100.0 * [lindex $counts 2] / $sum}]]
  }

  puts $report "\n  Cells by worst setup slack at SS in ps and unit ($label)"
  puts $report [format "  %-20s[string repeat { %7s} [llength $slack_bins]]" unit {*}$slack_bins]
  foreach unit $unit_names {
    set row {}
    foreach bin $slack_bins {
      lappend row [expr {[dict exists $slack_counts [list $unit $bin]] ? [dict get $slack_counts [list $unit $bin]] : 0}]
    }
    puts $report [format "  %-20s[string repeat { %7d} [llength $slack_bins]]" $unit {*}$row]
  }
}
close $report

# Stop on a miss after the ECO
if {$label eq "after" && $worst_slack < 0} {
  error [format "leakage report: %s misses by %.1f ps in %s mode at %s" $check [expr {-$worst_slack}] $mode $corner_name]
}
puts "leakage report: $label $mode $corner_name done"

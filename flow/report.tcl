# Puttyroot stage report

# Sum the failing endpoints of one path group.
proc group_slack {group delay corner} {
  with_output_to_variable text {
    report_checks -path_delay $delay -corner $corner -path_group $group -format end \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0
  }
  set total 0.0
  set count 0
  foreach {line slack} [regexp -all -inline -line {\s(-[0-9.]+) \(VIOLATED\)\s*$} $text] {
    set total [expr {$total + $slack}]
    incr count
  }
  with_output_to_variable text {
    report_checks -path_delay $delay -corner $corner -path_group $group -format slack_only
  }
  if {![regexp -line "^$group\\s+(-?\[0-9.\]+)" $text -> worst]} {
    error "report: no $delay slack for $group at $corner"
  }
  return [list $worst $total $count]
}

# Summarize timing by clock and corner
foreach {check delay corner} {setup max slow hold min fast} {
  foreach group {clk axil_clk} {
    lassign [group_slack $group $delay $corner] worst total count
    puts [format "summary: %s %s %s worst %.1f ps, total %.1f ps over %d endpoints" \
      $stage $check $group $worst $total $count]
  }
}

# Summarize size
set cells 0
set cell_area 0.0
set dbu [[ord::get_db_block] getDefUnits]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "summary: %s %d cells, %.1f um2 of cells" $stage $cells $cell_area]
report_design_area

# Write the worst paths
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
  > $::env(LAYOUT_DIR)/${stage}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} \
  > $::env(LAYOUT_DIR)/${stage}_hold.rpt

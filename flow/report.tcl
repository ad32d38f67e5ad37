# Puttyroot stage report

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5
report_design_area

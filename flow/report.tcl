# Timing of the placed design at the slow corner in one mode
source flow/settings.tcl
set mode $::env(FLOW_MODE)
load_stage $build_dir/3_place.odb 0
read_constraints constraints/$mode.sdc
check_constrained $mode
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set report $build_dir/reports/3_timing_$mode.txt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# PLACEMENT REPORT
# Run through the flow's "run" target; writes the worst paths of each corner
# and the congestion of a trial global route into the reports folder.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
file delete $report
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -format end >> $report
  report_checks -path_delay max -scenes $corner -group_path_count 3 \
    -fields {capacitance slew fanout} -digits 3 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 3 >> $report
}

# TRIAL GLOBAL ROUTE
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt

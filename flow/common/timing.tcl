source flow/common/views.tcl

# One mode at the slow corner, with the 5% derates of its SDC, on placement wires.
set mode $::env(MODE)
set stage $::env(STAGE)
read_libraries slow
read_db $::env(RESULTS_DIR)/$stage.odb
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/${stage}_timing_$mode.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $report
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 3 >> $report
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set whs [worst_slack -min]
set summary [open $::env(REPORTS_DIR)/${stage}_timing_$mode.txt w]
puts $summary [format "mode %s wns_ns %.3f tns_ns %.3f hold_wns_ns %.3f" $mode [expr {min($wns, 0)}] $tns [expr {min($whs, 0)}]]
puts $summary [format "worst_setup_slack_ns %.3f worst_hold_slack_ns %.3f" $wns $whs]
close $summary
puts [format "%s: WNS %.3f ns, TNS %.3f ns, worst setup slack %.3f ns, worst hold slack %.3f ns" $mode [expr {min($wns, 0)}] $tns $wns $whs]

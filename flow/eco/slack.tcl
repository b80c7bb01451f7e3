source flow/eco/layout.tcl
source flow/eco/scenes.tcl
eco::read_libraries
read_db $::env(ECO_TIMING_DB)
eco::read_scenes

# SETUP AND HOLD ON EXTRACTED WIRES
kit_rc::extract
set report [open $::env(ECO_TIMING_REPORT) w]
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  set line [format "%-11s setup_slack_ns %7.3f setup_tns_ns %9.3f hold_slack_ns %7.3f hold_tns_ns %9.3f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  puts $report $line
  puts $line
}
close $report

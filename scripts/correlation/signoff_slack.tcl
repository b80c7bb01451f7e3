set libs $::env(SIGNOFF_LIBS)
set odb $::env(SIGNOFF_ODB)
set spef $::env(SIGNOFF_SPEF)
set sdc $::env(SIGNOFF_SDC)
set side $::env(SIGNOFF_SIDE)
set out $::env(SLACK_FILE)

foreach lib $libs {
  read_liberty $lib
}
read_db $odb
# CONSTRAINTS
# The run wrote its constraints as it read them in ns and fF, and times with propagated
# clocks, on-chip variation and the recovery, removal and gating checks.
set ::clock_tree_built 1
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SPEF comes after the constraints, as in sign-off, so that the loads they set reach
# every net's reduced model.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# ENDPOINTS
set channel [open $out w]
set count 0
foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
  puts $channel [format "%s\t%s\t%.6f\t%s" $side [$end check_role] [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]]
  incr count
}
puts $channel [format "worst\t%s\t%.6f" $side [expr {[sta::worst_slack_cmd $side] * 1e9}]]
close $channel
puts "endpoints: $count"

# The top's share of each partition boundary group in flat timing: for an input, the
# arrival at the partition's port buffer after the mean clock arrival at that partition's
# registers; for an output, the time from its port buffer to the period end at that mean
# arrival, less the setup uncertainty. The worst
# path through each group in each partition instance counts, and the largest share is the
# group's budget.
set budget_groups {
  record_ready {input rec_ready}
  records {output {rec_valid rec_data*}}
  register_request {input {cfg_req cfg_we cfg_addr* cfg_wdata*}}
  register_answer {output {cfg_ack cfg_rdata*}}
  time_base {input ts_now*}
  transit {input {transit_offset* transit_load}}
  busy {output busy}
  reset {input rst_n}
}
# The budgets that the partition is closed against, from its constraints
set sdc_text [read [set channel [open $::env(BUDGETS_SDC)]]]
close $channel
if {![regexp {set flat_share \{([^\}]*)\}} $sdc_text -> flat_share] || [llength $flat_share] % 2} {
  error "$::env(BUDGETS_SDC) holds no flat_share table"
}

# Setup uncertainty of clk, which the partition's own check takes as well
set setup_uncertainty 0.25
set period [get_property [get_clocks clk] period]

# MEAN CLOCK ARRIVAL
proc mean_register_arrival {instance} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $instance/* $name]} {
      continue
    }
    sta::with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      continue
    }
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no register of $instance has a rising clk arrival"
  }
  return [expr {$total / $count}]
}

# SHARES
set budgets [open $::env(BUDGETS_FILE) w]
puts $budgets [format "%-17s %-6s %8s  %-10s %-28s %8s %8s" group dir share_ns instance pin arrival mean_clk]
set over {}
dict for {group entry} $budget_groups {
  lassign $entry direction names
  set worst ""
  foreach instance $partitions {
    set mean [mean_register_arrival $instance]
    set pins [get_pins [lmap name $names { string cat $instance/ $name }]]
    set path [lindex [find_timing_paths -through $pins -path_delay max] 0]
    if {$path eq ""} {
      error "no path through $group of $instance"
    }
    # The partition pin is hierarchical and no path point, so an input is read at the
    # first pin inside the partition and an output at the last one, which are the port
    # buffers next to the pins.
    set at ""
    foreach point [get_property $path points] {
      set point_name [get_full_name [get_property $point pin]]
      if {![string match $instance/* $point_name]} {
        continue
      }
      if {$direction eq "output" || $at eq ""} {
        set at [get_property $point arrival]
        set through $point_name
      }
    }
    if {$at eq ""} {
      error "the worst path through $group of $instance has no pin inside it"
    }
    if {$direction eq "input"} {
      set share [expr {$at - $mean}]
    } else {
      set required [expr {$at + [get_property $path slack]}]
      set share [expr {$period + $mean - $setup_uncertainty - $required}]
    }
    puts $budgets [format "%-17s %-6s %8.3f  %-10s %-28s %8.3f %8.3f" $group $direction $share $instance $through $at $mean]
    if {$worst eq "" || $share > $worst} {
      set worst $share
    }
  }
  if {![dict exists $flat_share $group]} {
    error "$::env(BUDGETS_SDC) gives no budget for $group"
  }
  set budget [dict get $flat_share $group]
  puts $budgets [format "%-17s %-6s %8.3f  worst, budget %.3f ns" $group $direction $worst $budget]
  if {$worst > $budget} {
    lappend over [format "%s: the top takes %.3f ns, the partition's budget is %.3f ns" $group $worst $budget]
  }
}
if {[llength $over]} {
  puts $budgets "FAIL: [llength $over] groups over their budget"
  foreach line $over {
    puts $budgets "  $line"
  }
} else {
  puts $budgets "PASS: every group within its budget"
}
close $budgets
if {[llength $over]} {
  error "[llength $over] boundary groups take more than their budget, see $::env(BUDGETS_FILE)"
}

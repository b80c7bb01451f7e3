# BOUNDARY BUDGETS
# The partition is closed on the top taking no more than a budget of each output group at
# 125 MHz (flat_share in constraints/evb_beam_io.sdc), counted from the partition's mean
# register clock to the top's capture, and make boundary-budgets holds the top to it. The
# top's own timing reads the partition's view, where these paths keep 2 to 3 ns of slack,
# so setup repair leaves single-drive gates and long wires on them. Around each setup
# repair the top's part of every output path is bounded by a maximum delay: the budget,
# less a margin, plus the pin's arc in the view beyond the partition's mean clock insertion,
# plus the clock uncertainty, which the budget leaves out. The capture clock counts as in
# any setup check, so the root gates' enables from busy, which are clocked ahead of the
# partition, get the tighter bound that flat timing gives them. The bounds are taken off after the repair, so the stage's reports and sign-off see
# the constraints alone.
namespace eval budgets {
  variable groups {
    records {rec_valid rec_data*}
    register_answer {cfg_ack cfg_rdata*}
    busy {busy}
  }
  variable margin 0.3
  variable uncertainty 0.25  ;# ns, setup uncertainty of clk
  variable insertion 1.45  ;# ns, partition clock pin to its mean register clock, slow corner
  variable bounded {}
}

proc budgets::shares {} {
  set channel [open constraints/evb_beam_io.sdc]
  set text [read $channel]
  close $channel
  if {![regexp {set flat_share \{([^\}]*)\}} $text -> shares] || [llength $shares] % 2} {
    error "constraints/evb_beam_io.sdc holds no flat_share table"
  }
  return $shares
}

# The delay from the partition's clock pin to PIN on the worst path that starts there, or
# an empty string for a pin that the view gives no arc. The view's arc is the path's
# start, so the clock pin's arrival is read from the path's source clock.
proc budgets::arc {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  with_output_to_variable text { report_checks -through $pin -path_delay max -format json }
  if {![regexp {"source_clock_path"} $text]} {
    return ""
  }
  set first [string first {"source_clock_path"} $text]
  set middle [string first {"source_path"} $text $first]
  if {$middle < 0} {
    error "cannot read the path through $name"
  }
  set clock_arrival [lindex [regexp -all -inline {"arrival": ([-+.e0-9]+)} [string range $text $first $middle]] end]
  if {![string is double -strict $clock_arrival] ||
      ![regexp {"pin": "([^"]+)"[^\}]*"arrival": ([-+.e0-9]+)} [string range $text $middle end] -> start arrival] ||
      $start ne $name} {
    error "the worst path through $name does not start at it"
  }
  return [expr {($arrival - $clock_arrival) * 1e9}]
}

proc budgets::bound {} {
  variable groups
  variable margin
  variable insertion
  variable uncertainty
  variable bounded
  set shares [shares]
  set partitions [get_cells -filter "ref_name == evb_beam" *]
  if {[llength $partitions] != 4} {
    error "[llength $partitions] partition instances, four expected"
  }
  set count 0
  foreach partition $partitions {
    set name [get_full_name $partition]
    dict for {group names} $groups {
      if {![dict exists $shares $group]} {
        error "no budget for $group in constraints/evb_beam_io.sdc"
      }
      set budget [dict get $shares $group]
      foreach pin [get_pins [lmap pattern $names { string cat $name/ $pattern }]] {
        set arc [arc $pin]
        if {$arc eq ""} {
          continue
        }
        set_max_delay -through $pin [expr {$budget - $margin + $uncertainty + $arc - $insertion}]
        lappend bounded $pin
        incr count
      }
    }
  }
  puts "Boundary budgets: $count partition output pins bounded"
}

proc budgets::release {} {
  variable bounded
  foreach pin $bounded {
    unset_path_exceptions -setup -through $pin
  }
  set bounded {}
}

# A failing SDC or SPEF line inside with_output_to_variable would come back as its output,
# so the error is raised again here.
proc captured {name body} {
  upvar 1 $name output
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result]
  set output [sta::redirect_string_end]
  if {$code == 1} {
    error $result
  }
  return $result
}

proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "cannot read $path"
  }
}

# The worst path of one check among the paths that the options select
proc worst_path {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return [list - - -]
  }
  set path [lindex $paths 0]
  list [format %.4f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

# SIGN-OFF'S FIGURES
# The least slack among the paths of a report of the sign-off run, one per path group.
proc signoff_slack {report} {
  require_file $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set worst ""
  foreach {line slack} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)\s*$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "$report holds no slack line"
  }
  return $worst
}

# The least slack into and out of a partition among the endpoints that the run lists in
# its table of facts. The run keeps the worst path of each endpoint alone, so a path out
# of a partition counts there only where it is its endpoint's worst.
proc signoff_partition_slacks {facts side partitions} {
  require_file $facts
  set channel [open $facts]
  set worst [dict create into "" out ""]
  set count 0
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} {
      continue
    }
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
      error "$facts has a slack line that is not understood: $line"
    }
    incr count
    lassign $fields - - - - slack end start
    foreach {scope pin} [list into $end out $start] {
      if {[string range $pin 0 [string last / $pin]-1] in $partitions &&
          ([dict get $worst $scope] eq "" || $slack < [dict get $worst $scope])} {
        dict set worst $scope $slack
      }
    }
  }
  close $channel
  if {$count == 0} {
    error "$facts holds no $side slack"
  }
  return $worst
}

proc read_rows {files} {
  set rows {}
  foreach file $files {
    require_file $file
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[regexp {^# clock (\S+) period (\S+) at SPEED_GRADE=(\d+)$} $line -> clock period grade]} {
        set ::periods($grade,$clock) $period
      } elseif {[regexp {^# partitions (.+)$} $line -> names]} {
        set ::partitions $names
      }
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      set fields [split $line \t]
      if {[llength $fields] != 9} {
        error "$file has a line that is not understood: $line"
      }
      lassign $fields views grade mode corner check scope slack start end
      dict set rows $grade $mode $corner $check $scope $views [list $slack $start $end]
    }
    close $channel
  }
  if {![info exists ::partitions]} {
    error "no row file names the partitions"
  }
  return $rows
}

proc change_ps {old new} {
  if {$old eq "-" || $new eq "-"} {
    return -
  }
  format %+.1f [expr {($new - $old) * 1000}]
}

# TABLE
# Joins the rows of every session into the before and after tables at both grades, with
# sign-off's own figures beside those on the old views.
if {[info exists ::env(TABLE_FILE)]} {
  set rows [read_rows $::env(ROW_FILES)]
  set scopes {top "whole top" into "into a partition" out "out of a partition"}
  set lines {}
  set agreement {}
  set largest 0
  foreach grade [lsort [dict keys $rows]] {
    if {![info exists ::periods($grade,clk)]} {
      error "no row file gives the period of clk at $grade MHz"
    }
    lappend lines "$grade MHz (clk [format %.2f $::periods($grade,clk)] ns)" ""
    lappend lines [format "%-5s %-6s %-5s %-18s %8s %8s %9s  %s" mode corner check paths "old ns" "new ns" "change ps" \
      "worst path, old views / new views"]
    foreach mode {func shift} {
      foreach {corner check} {slow setup fast hold} {
        set run [dict get $::env(SIGNOFF_RUNS) $grade]/timing/$mode/[dict get $::env(SIGNOFF_CORNERS) $corner]
        set signoff [signoff_partition_slacks $run/sta.tsv [expr {$check eq "setup" ? "max" : "min"}] $::partitions]
        dict set signoff top [signoff_slack $run/$check.rpt]
        foreach {scope label} $scopes {
          if {![dict exists $rows $grade $mode $corner $check $scope old] ||
              ![dict exists $rows $grade $mode $corner $check $scope new]} {
            error "no figures of $check at $grade MHz, $mode, $corner, $label on both views"
          }
          lassign [dict get $rows $grade $mode $corner $check $scope old] old old_start old_end
          lassign [dict get $rows $grade $mode $corner $check $scope new] new new_start new_end
          set paths "$old_start -> $old_end"
          if {$new_start ne $old_start || $new_end ne $old_end} {
            append paths " / $new_start -> $new_end"
          }
          lappend lines [format "%-5s %-6s %-5s %-18s %8s %8s %9s  %s" $mode $corner $check $label $old $new \
            [change_ps $old $new] $paths]

          set reference [dict get $signoff $scope]
          if {$reference eq "" || $old eq "-"} {
            lappend agreement [format "%-5s %-5s %-6s %-5s %-18s %11s %9s %8s  %s" $grade $mode $corner $check $label \
              [expr {$reference eq "" ? "-" : $reference}] $old - "not compared"]
            continue
          }
          set gap [expr {round(($old - $reference) * 10000) / 10.0}]
          if {$scope eq "top"} {
            set largest [expr {max($largest, abs($gap))}]
          }
          lappend agreement [format "%-5s %-5s %-6s %-5s %-18s %11.4f %9.4f %8.1f  %s" $grade $mode $corner $check $label \
            $reference $old $gap [expr {abs($gap) <= $::env(AGREE_PS) ? "agrees" : "does not agree"}]]
        }
      }
    }
    lappend lines ""
  }
  set table [open $::env(TABLE_FILE) w]
  puts $table [join $lines \n]
  puts $table "Sign-off's figures against this script's on the same old views, to agree within $::env(AGREE_PS) ps. The"
  puts $table "whole top's is the least slack line of sign-off's setup.rpt or hold.rpt. Into and out of a partition"
  puts $table "come from the worst path of each endpoint in the run's sta.tsv."
  puts $table ""
  puts $table [format "%-5s %-5s %-6s %-5s %-18s %11s %9s %8s" grade mode corner check paths "sign-off ns" "script ns" "gap ps"]
  puts $table [join $agreement \n]
  puts $table ""
  puts $table [format "largest gap to sign-off's worst slack of the whole top: %.1f ps" $largest]
  close $table
  puts [format "largest gap to sign-off's worst slack of the whole top: %.1f ps" $largest]
  exit 0
}

set rows_file $::env(ROWS_FILE)
file delete -force $rows_file
file mkdir [file dirname $rows_file]

# LIBRARIES AND LAYOUT
# Cells, SRAMs and the partition's view of the corner, as sign-off reads them.
foreach lib $::env(LIB_FILES) {
  require_file $lib
  if {[catch {read_liberty $lib} message]} {
    error "cannot read the Liberty file $lib: $message"
  }
}
require_file $::env(ODB_FILE)
if {[catch {read_db $::env(ODB_FILE)} message]} {
  error "cannot read the database $::env(ODB_FILE): $message"
}
set partitions [get_cells -quiet * -filter "ref_name == evb_beam"]
if {[llength $partitions] != 4} {
  error "the top holds [llength $partitions] partition instances, not 4"
}

# PARASITICS AND CONSTRAINTS
# The port budgets count from the mean arrival of the clock tree, so the wires are read
# before the SDC, and once more after it, since the timer takes the SDC's port loads only
# from a later reading.
set spef $::env(SPEF_FILE)
require_file $spef
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider ne "/"} {
  error "$spef divides names by '$divider', not by /"
}
captured messages { read_spef $spef }
if {[regexp {WARNING|ERROR} $messages]} {
  puts -nonewline $messages
  error "reading $spef gave warnings"
}
set ::clock_tree_built 1
require_file $::env(SDC_FILE)
captured messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $messages
# axil_clk is generated outside on a port of its own, so no path joins it to clk.
regsub -all -line {^\[WARNING STA-1062\] generated clock axil_clk .*$} $messages {} messages
if {[regexp {WARNING|ERROR} $messages]} {
  error "reading $::env(SDC_FILE) gave warnings"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# ANNOTATION
# A driver with loads and no wires would be timed as a wire of no length. Free spares and
# inputs that the top leaves unread drive no load and are let pass.
captured annotation { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found \d+ } $annotation] != 2} {
  error "the annotation report of $spef could not be read"
}
set loaded 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  # A port's net carries its name. An unconnected pin gives the net NULL.
  if {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } elseif {[llength [get_pins -quiet $name]] == 1} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    error "the annotation report names $name, which is neither a port nor a pin"
  }
  if {[llength $net] == 1 && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    incr loaded
    puts "no parasitics: $name"
  }
}
if {$loaded > 0} {
  error "$loaded drivers with loads have no parasitics in $spef"
}

# WORST PATHS
# Over the whole top, into a partition (ending at one of its input pins) and out of one
# (launched at its clock pin), for setup and hold.
set into [get_pins -of_objects $partitions -filter "direction == input"]
set out [get_pins -of_objects $partitions -filter "is_register_clock == 1"]
if {[llength $out] == 0} {
  error "no partition pin is a clock pin"
}
set rows [open $rows_file.new w]
puts $rows "# layout $::env(ODB_FILE)"
puts $rows "# spef $spef"
puts $rows "# libraries $::env(LIB_FILES)"
puts $rows "# sdc $::env(SDC_FILE) at SPEED_GRADE=$::env(SPEED_GRADE)"
puts $rows "# partitions [lsort [lmap cell $partitions {get_full_name $cell}]]"
foreach clock [all_clocks] {
  puts $rows "# clock [get_name $clock] period [format %.4f [get_property $clock period]] at SPEED_GRADE=$::env(SPEED_GRADE)"
}
foreach {check delay} {setup max hold min} {
  foreach {scope options} [list top {} into [list -to $into] out [list -from $out]] {
    set figures [worst_path $delay {*}$options]
    puts $rows [join [concat $::env(VIEW_SET) $::env(SPEED_GRADE) $::env(MODE) $::env(CORNER) $check $scope $figures] \t]
    puts "$check $scope: $figures"
  }
  set total [format %.4f [worst_slack -$delay]]
  set found [lindex [worst_path $delay] 0]
  if {abs($total - $found) > 0.0001} {
    error "the worst $check slack is $total, but its worst path has $found"
  }
}
close $rows
file rename -force $rows_file.new $rows_file

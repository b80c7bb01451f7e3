# Source this right after the stage's database is read, because the instances present
# then are what the first call compares against.
if {[catch {ord::get_db_block} ::repair_log_block] || $::repair_log_block eq "NULL"} {
  error "repair_log.tcl is sourced before a database is read"
}
set ::repair_log_masters [dict create]
foreach inst [$::repair_log_block getInsts] {
  dict set ::repair_log_masters [$inst getName] [[$inst getMaster] getName]
}
set ::repair_log_calls 0
set ::repair_log_written {}

# A second call with the same stage and cause in one session appends a block to its file,
# since the top's route may run the detailed router twice.
proc log_new_cells {stage cause} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  set added {}
  set resized {}
  dict for {name master} $masters {
    if {![dict exists $::repair_log_masters $name]} {
      lappend added "added $name $master"
    } elseif {[dict get $::repair_log_masters $name] ne $master} {
      lappend resized "resized $name [dict get $::repair_log_masters $name] $master"
    }
  }
  set removed {}
  dict for {name master} $::repair_log_masters {
    if {![dict exists $masters $name]} {
      lappend removed "removed $name $master"
    }
  }

  incr ::repair_log_calls
  set path $::env(REPORTS_DIR)/repair_${stage}_${cause}.txt
  set mode [expr {$path in $::repair_log_written ? "a" : "w"}]
  lappend ::repair_log_written $path
  set channel [open $path $mode]
  puts $channel "step $stage $cause $::repair_log_calls"
  foreach line [concat [lsort $added] [lsort $resized] [lsort $removed]] {
    puts $channel $line
  }
  close $channel
  puts [format "Step %s %s: %d added, %d resized, %d removed" $stage $cause \
    [llength $added] [llength $resized] [llength $removed]]

  set ::repair_log_masters $masters
}

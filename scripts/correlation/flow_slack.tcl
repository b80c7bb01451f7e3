set stage $::env(STAGE)
set rc $::env(RC)
set out $::env(SLACK_FILE)

foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

# SCENES
# Before the tree the clocks are ideal, as the placement stage times them.
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
set_mode func
define_scene func_slow -mode func -liberty $::env(SLOW_LIB_FILES)
define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES)
suppress_message STA 1556
with_output_to_variable messages { read_sdc -mode func $::env(SDC_FILE) }
puts -nonewline $messages
regsub -all -line {^\[WARNING STA-1062\] generated clock axil_clk .*$} $messages {} messages
if {[regexp {WARNING|ERROR} $messages]} {
  error "reading $::env(SDC_FILE) gave warnings"
}

# PARASITICS
# RC=platform is release 1.3.1's: the platform's values, which also put a tenth of the
# kit's via resistance into the tech, and its rules in the router's own extraction.
if {$rc eq "kit"} {
  source flow/common/kit_rc.tcl
  kit_rc::set_estimates
} elseif {$rc eq "platform"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  error "RC must be kit or platform, not $rc"
}
switch -- $stage {
  3_place - 4_cts {
    estimate_parasitics -placement
  }
  5_1_grt {
    estimate_parasitics -global_routing
  }
  default {
    if {$rc eq "kit"} {
      # As the flow and sign-off do: the SDC's arrivals taken on extracted wires, and the
      # SPEF read again after it.
      set parasitics [kit_rc::extract slow [file dirname $out]/parasitics]
      with_output_to_variable messages { read_sdc -mode func $::env(SDC_FILE) }
      kit_rc::read_corners $parasitics
    } else {
      extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    }
  }
}

# ENDPOINTS
set channel [open $out w]
foreach {side scene} {max func_slow min func_fast} {
  set count 0
  foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000000 -endpoint_path_count 1] {
    puts $channel [format "%s\t%s\t%.6f\t%s" $side [$end check_role] [get_property $end slack] [get_full_name [$end pin]]]
    incr count
  }
  puts $channel [format "worst\t%s\t%.6f" $side [worst_slack -$side -scene $scene]]
  puts "$scene $side endpoints: $count"
}
close $channel

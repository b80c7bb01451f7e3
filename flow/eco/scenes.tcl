# Every mode at the slow and the fast corner, behind the tree, as the level's finish
# stage times them. Libraries are read before the database.
proc eco::read_scenes {} {
  set ::clock_tree_built 1
  foreach sdc $::env(MODE_SDC_FILES) {
    regexp {_([a-z]+)\.sdc$} $sdc -> mode
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }

  # A command that names no scene takes its mode's first, the slow corner.
  suppress_message STA 1556

  # axil_clk warns that no path joins it to clk: it is generated outside on a port of
  # its own, in phase with clk at the pins.
  foreach sdc $::env(MODE_SDC_FILES) {
    regexp {_([a-z]+)\.sdc$} $sdc -> mode
    with_output_to_variable messages { read_sdc -mode $mode $sdc }
    puts -nonewline $messages
    regsub -all -line {^\[WARNING STA-1062\] generated clock axil_clk .*$} $messages {} messages
    if {[regexp {WARNING|ERROR} $messages]} {
      error "reading $sdc gave warnings"
    }
  }
  source flow/common/kit_rc.tcl
  kit_rc::set_estimates
  set_mode func
}

proc eco::read_libraries {} {
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $lib
  }
}

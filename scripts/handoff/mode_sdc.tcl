source flow/common/views.tcl

# One mode on the final layout behind its tree, with every helper and variable of the
# SDC resolved, so that the written file stands alone.
set ::clock_tree_built 1
read_libraries slow
read_db $::env(ODB_FILE)

# axil_clk warns that no path joins it to clk: it is generated outside on a port of its own.
with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $messages
regsub -all -line {^\[WARNING STA-1062\] generated clock axil_clk .*$} $messages {} messages
if {[regexp {WARNING|ERROR} $messages]} {
  error "reading $::env(SDC_FILE) gave warnings"
}
write_sdc $::env(SDC_OUT)

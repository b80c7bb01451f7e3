source flow/common/views.tcl
source flow/common/scan.tcl

read_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $::env(REPORTS_DIR)/1_check_setup.rpt

# SCAN FLOPS
swap_scan_flops scan_en

set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# DIE
# The die is fixed at RTL freeze around the frozen partition outline: two partitions
# a row, 24.96 um from the die edge and about 30 um apart, and a middle strip of about
# 590 um between the rows. The margin at the north and south edges holds rows for the
# detector ports' buffers.
set beam_master [$db findMaster evb_beam]
set beam_width [um [$beam_master getWidth]]
set beam_height [um [$beam_master getHeight]]
set row_height 3.78
set edge_gap 24.96
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set row_channel [expr {$die_width - 2 * $edge_gap - 2 * $beam_width}]
set strip_height [expr {$die_height - 2 * $edge_gap - 2 * $beam_height}]
if {$row_channel <= 0 || $row_channel >= 40 || $strip_height < 540} {
  error [format "a partition of %.2f x %.2f um leaves a row channel of %.2f um and a strip of %.2f um" \
    $beam_width $beam_height $row_channel $strip_height]
}
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_gap $row_height [expr {$die_width - $edge_gap}] [expr {$die_height - $row_height}]]
puts [format "Die %.2f x %.2f um, partitions %.2f x %.2f um, row channel %.2f um, middle strip %.2f um" \
  $die_width $die_height $beam_width $beam_height $row_channel $strip_height]

# TRACKS
# Metal1 to Metal5 on the cells' own grid, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PARTITIONS
# Sorted by name, the four copies go north-west, north-east, south-west and
# south-east, mirrored so that every record port faces the die centre.
set beams [insts_of evb_beam]
if {[llength $beams] != 4} {
  error "expected four evb_beam instances, found [llength $beams]"
}
set x_west $edge_gap
set x_east [expr {$die_width - $edge_gap - $beam_width}]
set y_south $edge_gap
set y_north [expr {$edge_gap + $beam_height + $strip_height}]
set beam_slots [list $x_west $y_north R0  $x_east $y_north MY \
                     $x_west $y_south MX  $x_east $y_south R180]
foreach inst $beams {x y orient} $beam_slots {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# MIDDLE STRIP
set strip_bottom [expr {$y_south + $beam_height}]
set strip_top $y_north
set strip_middle [expr {($strip_bottom + $strip_top) / 2.0}]
set core_left $edge_gap
set core_right [expr {$die_width - $edge_gap}]
set sram_edge_gap 24.96

# HISTOGRAM SRAMS
# A column at the west end. The top macro faces its pins down and the two
# below face theirs up, so the first two share one pin channel.
set hist_srams [insts_of RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $hist_srams] != 3} {
  error "expected three histogram SRAMs, found [llength $hist_srams]"
}
set hist_height [um [[[lindex $hist_srams 0] getMaster] getHeight]]
set hist_end_gap 24.57
set hist_channel [expr {($strip_height - [llength $hist_srams] * $hist_height - 2 * $hist_end_gap) / ([llength $hist_srams] - 1)}]
set x [snap [expr {$core_left + $sram_edge_gap}] 0.48]
set y [expr {$strip_top - $hist_end_gap - $hist_height}]
set orient R0
foreach inst $hist_srams {
  place_macro -macro_name [$inst getName] -location [list $x [snap $y 0.01]] -orientation $orient -exact
  set y [expr {$y - $hist_channel - $hist_height}]
  set orient MX
}

# OUTPUT FIFO SRAMS
# The two banks at the east end face a 100 um channel on the strip's centre
# line, where the stream port leaves.
set fifo_srams [insts_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $fifo_srams] != 2} {
  error "expected two output FIFO SRAMs, found [llength $fifo_srams]"
}
set fifo_master [[lindex $fifo_srams 0] getMaster]
set fifo_width [um [$fifo_master getWidth]]
set fifo_height [um [$fifo_master getHeight]]
set fifo_channel 100.8
set x [snap [expr {$core_right - $sram_edge_gap - $fifo_width}] 0.48]
set fifo_slots [list [expr {$strip_middle + $fifo_channel / 2}] R0 \
                     [expr {$strip_middle - $fifo_channel / 2 - $fifo_height}] MX]
foreach inst $fifo_srams {y orient} $fifo_slots {
  place_macro -macro_name [$inst getName] -location [list $x [snap $y 0.01]] -orientation $orient -exact
}

# HALOS
# Rows stop 9.6 um short of every macro, and the short pieces beside the
# macros and between the partitions of a row are dropped, so that every row
# lies in the middle strip under the supply straps. Hard placement
# blockages cover the partitions and the same ring around the SRAMs.
cut_rows -halo_width_x 9.6 -halo_width_y 9.6 -row_min_width 40
set halo_dbu [ord::microns_to_dbu 9.6]
foreach inst [concat $beams $hist_srams $fifo_srams] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
  $inst setPlacementStatus FIRM
}

# DETECTOR PINS
# Each detector port sits on the die edge straight over the partition pin
# that it drives, on the same layer.
suppress_message PPL 70
foreach bterm [$block getBTerms] {
  if {![regexp {^det_(valid|ready|data)\[} [$bterm getName]]} {
    continue
  }
  set target {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "evb_beam"} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "[$bterm getName] drives no partition pin"
  }
  set pin_box [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$pin_box getTechLayer] getName]
  set rect [$target getBBox]
  set x [um [expr {([$rect xMin] + [$rect xMax]) / 2}]]
  set y [expr {[um [$rect yMin]] > $strip_middle ? $die_height : 0}]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size {0.2 1.0} -force_to_die_boundary
}
unsuppress_message PPL 70

# OTHER PINS
# The stream and control ports leave on the east edge and the time base and
# test ports on the west edge, all within the middle strip.
set stream_ports [get_ports {m_axis_*}]
set east_ports [get_ports {clk rst_n axil_clk axil_rst_n s_axil_*}]
set west_ports [get_ports {det_time* test_mode scan_en scan_clk scan_in* scan_out* mbist_*}]
set_io_pin_constraint -pin_names $stream_ports \
  -region right:[expr {$strip_middle - 150}]-[expr {$strip_middle + 150}]
set_io_pin_constraint -pin_names $east_ports -region right:[expr {$strip_bottom + 20}]-[expr {$strip_top - 20}]
set_io_pin_constraint -pin_names $west_ports -region left:[expr {$strip_bottom + 20}]-[expr {$strip_top - 20}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84

write_stage 1_floorplan

source flow/common/views.tcl

open_stage $::env(RESULTS_DIR)/1_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_metal2 [$tech findLayer TopMetal2]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# Each TopMetal2 strap lies over a column of partition supply pins. The
# partitions present VDD and VSS at the same x in every orientation, so a
# strap meets the pins of the north and the south copy alike.
set pin_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "evb_beam"} {
    continue
  }
  set transform [$inst getTransform]
  foreach net_name {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          set rect [$box getBox]
          $transform apply $rect
          set column [expr {([$rect xMin] + [$rect xMax]) / 2}]
          if {[dict exists $pin_columns $column] && [dict get $pin_columns $column] ne $net_name} {
            error "partitions present VDD and VSS at the same x, [um $column] um"
          }
          dict set pin_columns $column $net_name
        }
      }
    }
  }
}
set columns [lsort -integer [dict keys $pin_columns]]
if {[llength $columns] < 12} {
  error "found [llength $columns] TopMetal1 supply pin columns on the partitions, too few for six segments an edge"
}

# EDGE SEGMENTS
# Six TopMetal2 segments end to end along each edge, alternating VDD and
# VSS, with the south edge one segment on from the north, so every x meets
# VDD at one edge and VSS at the other. Segment ends fall midway between two
# strap columns, so every strap lies wholly on its own segment.
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set segment_ends [list 0]
for {set k 1} {$k < 6} {incr k} {
  set nominal [expr {$k * $die_width / 6}]
  set best {}
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    set middle [expr {($left + $right) / 2}]
    if {$best eq "" || abs($middle - $nominal) < abs($best - $nominal)} {
      set best $middle
    }
  }
  lappend segment_ends $best
}
lappend segment_ends $die_width

set bus_width [dbu 20]
set segment_gap [dbu 10]
set tap_width [dbu 40]
set north_nets {VDD VSS VDD VSS VDD VSS}
set south_nets {VSS VDD VSS VDD VSS VDD}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wires($net_name) [odb::dbSWire_create $net ROUTED]
  set taps($net_name) [odb::dbBTerm_create $net $net_name]
  $taps($net_name) setIoType INOUT
  $taps($net_name) setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
}

proc add_tap {bterm x0 y0 x1 y1} {
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
}

for {set k 0} {$k < 6} {incr k} {
  set x0 [expr {[lindex $segment_ends $k] + ($k > 0 ? $segment_gap / 2 : 0)}]
  set x1 [expr {[lindex $segment_ends [expr {$k + 1}]] - ($k < 5 ? $segment_gap / 2 : 0)}]
  set tap_x [expr {($x0 + $x1) / 2 - $tap_width / 2}]
  set north [lindex $north_nets $k]
  set south [lindex $south_nets $k]
  odb::dbSBox_create $wires($north) $top_metal2 $x0 [expr {$die_height - $bus_width}] $x1 $die_height STRIPE
  odb::dbSBox_create $wires($south) $top_metal2 $x0 0 $x1 $bus_width STRIPE
  add_tap $taps($north) $tap_x [expr {$die_height - $bus_width}] [expr {$tap_x + $tap_width}] $die_height
  add_tap $taps($south) $tap_x 0 [expr {$tap_x + $tap_width}] $bus_width
}

# STRAPS
# Each strap runs from a segment of its own net towards the other edge and
# stops 10 um short of the segment there, so no TopMetal2 line crosses
# another net. The width comes from the top's drop budget of 1.0% (12 mV) at
# 1.25 times full load, about 69 mA a rail. A strap is fed from one end and
# carries its share of that over up to 1.9 mm, so with 32 straps a net,
# 8 um drops about 3.7 mV, and the segments add about 0.5 mV.
set strap_width [dbu 8]
set strap_stop [dbu 10]
set wide_space [dbu 5]
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  if {$right - $left - $strap_width < $wide_space} {
    error "straps at [um $left] and [um $right] um would stand closer than 5 um"
  }
}
foreach column $columns {
  set net_name [dict get $pin_columns $column]
  set x0 [expr {$column - $strap_width / 2}]
  set x1 [expr {$x0 + $strap_width}]
  for {set k 0} {$column >= [lindex $segment_ends [expr {$k + 1}]]} {incr k} {}
  if {$x0 < [lindex $segment_ends $k] + $segment_gap / 2 || $x1 > [lindex $segment_ends [expr {$k + 1}]] - $segment_gap / 2} {
    error "strap at [um $column] um crosses the end of segment $k"
  }
  if {[lindex $north_nets $k] eq $net_name} {
    odb::dbSBox_create $wires($net_name) $top_metal2 $x0 [expr {$bus_width + $strap_stop}] $x1 $die_height STRIPE
  } else {
    odb::dbSBox_create $wires($net_name) $top_metal2 $x0 0 $x1 [expr {$die_height - $bus_width - $strap_stop}] STRIPE
  }
}

# SRAM STRIPES
# Metal5 stripes, alternating VDD and VSS, cross the Metal4 supply pins of
# every SRAM. A macro grid keeps no stripes that join only drawn shapes, so
# these are drawn too.
set metal5 [$tech findLayer Metal5]
set stripe_width [dbu 2]
set stripe_pitch [dbu 9.45]
set stripe_overhang [dbu 4.8]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set index 0
  for {set y [expr {[$box yMin] + [dbu 3]}]} {$y + $stripe_width < [$box yMax]} {incr y $stripe_pitch} {
    set net_name [lindex {VDD VSS} [expr {$index % 2}]]
    odb::dbSBox_create $wires($net_name) $metal5 [expr {[$box xMin] - $stripe_overhang}] $y \
      [expr {[$box xMax] + $stripe_overhang}] [expr {$y + $stripe_width}] STRIPE
    incr index
  }
}

# GRIDS
# Standard-cell rails and the SRAM stripes join the straps above them
# through via stacks, and the macros' own supply pins join whatever crosses
# them. The rail stacks are held to four cuts across, which leaves most of
# the tracks under a strap free.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

define_pdn_grid -name straps -existing
add_pdn_connect -grid straps -layers {Metal1 TopMetal2} -max_columns 4
add_pdn_connect -grid straps -layers {Metal5 TopMetal2}

define_pdn_grid -name srams -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
add_pdn_connect -grid srams -layers {Metal4 Metal5}

define_pdn_grid -name partitions -macro -cells evb_beam
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# CHECKS
# No TopMetal2 shape of VDD may touch one of VSS.
set shapes {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal2} {
        dict lappend shapes $net_name [$box getBox]
      }
    }
  }
}
foreach power [dict get $shapes VDD] {
  foreach ground [dict get $shapes VSS] {
    if {[$power intersects $ground]} {
      error "TopMetal2 of VDD and VSS meet near ([um [$power xMin]], [um [$power yMin]])"
    }
  }
}
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

write_stage 2_pdn

source flow/eco/layout.tcl
source tools/router.tcl

# The change is routed in a scratch session read from the DEF, with every other net held
# as fixed metal, because the router otherwise moves neighbouring wires and clock trunks
# to make room. Only the routed nets' wiring is taken back, into the patched DEF.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_INPUT)
set block [ord::get_db_block]

set routed {}
foreach row [eco::read_table $::env(ECO_ROUTE_NETS)] {
  set net [$block findNet [lindex $row 0]]
  if {$net eq "NULL"} {
    error "$::env(ECO_ROUTE_INPUT) has no net [lindex $row 0]"
  }
  lappend routed $net
}

# BLOCKED PINS
# A pin of the change that found no access point in an earlier try frees the nets
# whose metal lies on or beside it, on the layers up to Metal2, and they are routed
# again with the change.
set shape [odb::dbShape]
set shapes [router::wire_shapes]
set margin [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
set boxes {}
foreach pin [expr {[info exists ::env(ECO_ROUTE_BLOCKED)] ? $::env(ECO_ROUTE_BLOCKED) : {}}] {
  regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name
  set box [[eco::find_iterm $inst_name $pin_name] getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set low_layers {Metal1 Via1 Metal2}
set freed {}
if {[llength $boxes]} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $routed || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape] && $net ni $freed} {
      set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getBottomLayer] getName] : [[$shape getTechLayer] getName]}]
      if {$layer ni $low_layers} {
        continue
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          lappend freed $net
          break
        }
      }
    }
  }
  lappend routed {*}$freed
  puts "Freed [llength $freed] nets beside [llength $boxes] blocked pins: [join [lmap net $freed { $net getName }] {, }]"
}

# HELD NETS
# Every other net becomes special, its wires and vias special shapes, so that the
# router sees them as fixed metal and leaves them where they are.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $routed} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
foreach net $routed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Routing [llength $routed] nets, [llength $held] held"

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose

# The router's own antenna cure would add diode cells, which a metal-only change may not.
# Antennas are left to the spare diodes of the next step.
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_ROUTE_DRC) -verbose 1 {*}$::env(ECO_ROUTE_OPTIONS)

set open {}
foreach net $routed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "the router left [llength $open] nets without wire: [join [lrange $open 0 9] {, }]"
}

# The held shapes have served. Only the routed nets are taken from this DEF, and the
# writer refuses special shapes that are no paths.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $::env(ECO_ROUTE_OUTPUT)
set channel [open $::env(ECO_ROUTE_FREED) w]
foreach net $freed {
  puts $channel "[$net getName]\tfreed beside a blocked pin of the change"
}
close $channel

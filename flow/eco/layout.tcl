namespace eval eco {
  variable tie_fanout 8  ;# default_max_fanout of the kit's Liberty, as the spares were tied
}

# NAMES
# The database keeps the netlist's escapes (u_a\[3\]); the ECO files don't.
proc eco::plain {name} {
  return [string map {\\ {}} $name]
}

proc eco::find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc eco::find_iterm {inst_name pin} {
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    error "the layout has no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

proc eco::find_bterm {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL"} {
    error "the layout has no port $name"
  }
  return $bterm
}

proc eco::iterm_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# PLACES
# In microns: an instance pin's centre, a port's shape, an instance's box centre.
proc eco::um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc eco::iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}

proc eco::bterm_xy {bterm} {
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc eco::inst_xy {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc eco::distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc eco::centroid {points} {
  if {![llength $points]} {
    return {}
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# NETS
proc eco::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco::loads {net} {
  return [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
}

proc eco::is_tie_net {net} {
  return [expr {$net ne "NULL" && [regexp {^spare_[a-z][0-9]+_(low|high)_[0-9]+$} [$net getName]]}]
}

proc eco::is_buffer {inst} {
  return [regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_[0-9]+)$} [[$inst getMaster] getName]]
}

# ROOTS
# The key of the cell or port that drives a clock, reset or enable net, above the
# buffers (and where asked the inverters) of its tree, as the cone script writes keys:
# instance/pin, or port:name. An odd number of inverters on the way puts a ! in front.
proc eco::root_key {net through_inverters} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver $net]
    if {$driver eq ""} {
      set key "undriven:[plain [$net getName]]"
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set key "port:[plain [$bterm getName]]"
        }
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$through_inverters && [regexp {^sg13g2_inv_[0-9]+$} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![is_buffer $inst]} {
      set key [iterm_name $driver]
      break
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      set key "undriven:[plain [$inst getName]]/A"
      break
    }
  }
  if {![info exists key]} {
    error "no root above [$net getName]"
  }
  return [expr {$inverted ? "!$key" : $key}]
}

# A port's own net, past its buffer: an input's signal is the buffer's output, an
# output's is the buffer's input pin.
proc eco::input_port_net {name} {
  set net [[find_bterm $name] getNet]
  set loads [loads $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

proc eco::output_port_sink {name} {
  set net [[find_bterm $name] getNet]
  set driver [driver $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]] || [llength [loads $net]] > 0} {
    error "output port $name has no port buffer of its own to take the new logic"
  }
  return [[$driver getInst] findITerm A]
}

# TSV
proc eco::read_table {path} {
  set rows {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      lappend rows [split $line \t]
    }
  }
  close $channel
  return $rows
}

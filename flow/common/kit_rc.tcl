# A script may source this inside a proc, where the namespaces would nest in its own.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}
source [file join [file dirname [info script]] kit_rc_values.tcl]

namespace eval kit_rc {
  variable rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  variable extractor [file normalize [file join [file dirname [info script]] ../../scripts/kit_extract.tcl]]
}

# A scene's corner is the end of its name (func_slow); a session with one unnamed scene
# times the corner of the libraries it read.
proc kit_rc::corner {scene default} {
  if {[regexp {_(slow|typ|fast)$} $scene -> corner]} {
    return $corner
  }
  return $default
}

# ESTIMATES
# Setup is repaired at the slow corner and hold at the fast one, so each scene estimates
# with the RC that sign-off extracts at its corner. The values are fitted per layer to
# sign-off's slow and fast files (kit_rc_values.tcl), because the rules file holds one
# corner only. There is no typical fit: a typical session takes the slow values, which
# only its extraction replaces.
proc kit_rc::set_estimates {{default slow}} {
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set corner [corner $scene $default]
    estimate_[expr {$corner eq "fast" ? "fast" : "slow"}] -corner $scene
  }
}

# EXTRACTION
# As sign-off extracts: the kit's cut resistances in the database's tech, one extraction
# with the kit's rules, and the capacitance scaled for each corner. OpenROAD extracts,
# because the router's own extraction gave 5% more capacitance than sign-off's on the
# same layout and put setup up to 0.17 ns off. Writes FOLDER/BLOCK_CORNER.spef for each
# of CORNERS and returns FOLDER/BLOCK.
proc kit_rc::write_corners {corners folder} {
  variable rules
  variable cut_ohms
  variable capacitance_scale
  variable extractor
  set tech [ord::get_db_tech]
  dict for {layer ohms} $cut_ohms {
    [$tech findLayer $layer] setResistance $ohms
  }

  file mkdir $folder
  set stem [file normalize $folder/[[ord::get_db_block] getName]]
  write_lef $stem.lef
  write_def $stem.def
  set ::env(KIT_LEFS) [lsort -dictionary [glob $stem.lef ${stem}_*.lef]]
  set ::env(KIT_DEF) $stem.def
  set ::env(KIT_CUT_OHMS) $cut_ohms
  set ::env(KIT_RULES) $rules
  set ::env(KIT_SCALES) [dict filter $capacitance_scale script {corner scale} { expr {$corner in $corners} }]
  set ::env(KIT_STEM) $stem
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  if {[catch {exec $openroad -no_splash -no_init -exit $extractor >& $stem.log}]} {
    error "extraction failed:\n[exec tail -20 $stem.log]"
  }
  foreach corner $corners {
    if {![file exists ${stem}_$corner.spef]} {
      error "extraction wrote no ${stem}_$corner.spef, see $stem.log"
    }
  }
  return $stem
}

# Every scene reads the file of its corner. The files go to FOLDER, whose stem is
# returned, or to a private folder that is removed after.
proc kit_rc::extract {{default slow} {folder ""}} {
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set corners [lsort -unique [lmap scene $scenes { corner $scene $default }]]
  set keep [expr {$folder ne ""}]
  if {!$keep} {
    set folder [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] kit_rc_[pid]]
  }
  set stem [write_corners $corners $folder]
  read_corners $stem $default
  if {!$keep} {
    file delete -force $folder
    return ""
  }
  return $stem
}

proc kit_rc::read_corners {stem {default slow}} {
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $scene ${stem}_[corner $scene $default].spef
  }
}

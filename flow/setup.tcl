set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/reports.tcl
source $flow_dir/spares.tcl

set top $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# VIEWS
proc read_views {{only {}}} {
  global kit
  read_lef $kit(platform)/lef/sg13g2_tech.lef
  read_lef $kit(platform)/lef/sg13g2_stdcell.lef
  read_lef $kit(platform)/lef/sg13g2_io.lef
  read_lef $kit(platform)/lef/bondpad_70x70.lef
  read_lef $kit(sram_dir)/lef/$kit(sram).lef

  set corners [lmap {corner cells pads} $kit(corners) {set corner}]
  if {$only ne ""} {
    set corners [list $only]
  }
  define_corners {*}$corners
  foreach {corner cells pads} $kit(corners) {
    if {$corner ni $corners} {
      continue
    }
    read_liberty -corner $corner $kit(platform)/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $kit(platform)/lib/sg13g2_io_$pads.lib
    read_liberty -corner $corner $kit(sram_dir)/lib/$kit(sram)_[sram_corner $cells].lib
  }
}

# The SRAM is characterized at -55 C where the cells use -40 C.
proc sram_corner {name} {
  global kit
  set pattern [string map {m40C m55C} $name]
  if {![file exists $kit(sram_dir)/lib/$kit(sram)_$pattern.lib]} {
    fail "no SRAM view for corner $name"
  }
  return $pattern
}

# Sign-off reads one extraction with its wire capacitance scaled for each
# corner, through the SPEF's unit.
proc read_scaled_spef {file scale {scene ""}} {
  set in [open $file]
  set text [read $in]
  close $in
  set scaled [file rootname $file]_$scale.spef
  set out [open $scaled w]
  puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $out
  if {$scene eq ""} {
    read_spef $scaled
  } else {
    read_spef -corner $scene $scaled
  }
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site != "NULL"} {
      return $site
    }
  }
  fail "no site $name"
}

# CONSTRAINTS
# An SDC line that matches nothing is an error, not a warning, because a
# constraint that silently drops out leaves paths untimed.
proc read_constraints {sdc} {
  if {![file exists $sdc]} {
    fail "constraints $sdc not found"
  }
  tee -variable log "read_sdc $sdc"
  set unmatched [regexp -all -inline -line {^\[WARNING STA-0\d+\].*(?:not found|does nothing|matches nothing).*$} $log]
  if {[llength $unmatched]} {
    fail "[llength $unmatched] constraint(s) in $sdc match nothing:\n[join $unmatched \n]"
  }
}

proc check_constraints {} {
  tee -variable log "check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops"
  if {[regexp {Warning: There (?:is|are) \d+ } $log]} {
    fail "timing setup is incomplete:\n$log"
  }
}

proc set_layer_values {} {
  global kit
  source $kit(platform)/setRC.tcl
  set_routing_layers -signal $kit(signal_layers)
}

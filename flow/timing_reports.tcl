# ENDS OF A KIND
# Worst slack, count and total negative slack of the ends that a path
# selection reaches, each end counted once at its worst.
proc end_slacks {delay selection} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 {*}$selection] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $end] || $slack < [dict get $worst $end]} {
      dict set worst $end $slack
    }
  }
  return $worst
}

proc slack_figures {slacks} {
  set wns ""
  set tns 0.0
  dict for {end slack} $slacks {
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
  }
  return [list $wns $tns [dict size $slacks]]
}

# DDR LANES
# Worst setup and hold slack of each DDR output against the rising and the
# falling edge of the forwarded clock, for the corner loaded. Run it with one
# corner in the session: with several, the forwarded clock's latency mixes
# them. Lines are "pin edge setup hold", tab-separated, and a lane that a
# false path keeps from an edge shows "-" there.
proc ddr_lane_slacks {} {
  global timing
  set lines [list [join {pin edge setup hold} \t]]
  foreach pin $timing(ddr_outputs) {
    foreach edge {rise fall} {
      set row [list $pin $edge]
      foreach delay {max min} {
        set worst -
        foreach path [find_timing_paths -path_delay $delay -to [get_ports $pin] \
                        -group_path_count 100 -endpoint_path_count 100] {
          if {[get_full_name [get_property $path endpoint_clock]] ne $timing(ddr_clock)} {
            continue
          }
          if {[[$path target_clk_edge] transition] ne [dict get {rise ^ fall v} $edge]} {
            continue
          }
          set slack [get_property $path slack]
          if {$worst eq "-" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst ne "-"} {
          set worst [format %.4f $worst]
        }
        lappend row $worst
      }
      lappend lines [join $row \t]
    }
  }
  return [join $lines \n]
}

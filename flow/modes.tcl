# MODES
# Behind the tree, repairs and reports see the scan and BIST modes beside
# the functional one, each at both corners. The functional mode must be
# named before its constraints are read, or the first other mode drops them.
proc read_modes {modes} {
  global kit
  foreach {mode files} $modes {
    foreach sdc $files {
      if {![file exists $sdc]} {
        fail "constraints $sdc not found"
      }
      tee -variable log "read_sdc -mode $mode $sdc"
      set unmatched [regexp -all -inline -line {^\[WARNING STA-0\d+\].*(?:not found|does nothing|matches nothing).*$} $log]
      if {[llength $unmatched]} {
        fail "[llength $unmatched] constraint(s) in $sdc match nothing:\n[join $unmatched \n]"
      }
    }
    foreach {corner cells pads} $kit(corners) {
      define_scene ${mode}_$corner -mode $mode -liberty [list \
        $kit(platform)/lib/sg13g2_stdcell_$cells.lib \
        $kit(platform)/lib/sg13g2_io_$pads.lib \
        $kit(sram_dir)/lib/$kit(sram)_[sram_corner $cells].lib]
    }
  }
}

proc report_modes {file modes} {
  global kit
  set out [open $file w]
  foreach mode [concat func [dict keys $modes]] {
    foreach {corner cells pads} $kit(corners) {
      set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
      puts $out [format "%-4s %-5s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %10.3f" $mode $corner \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
  }
  close $out
  puts [exec cat $file]
}

# Failing ends of every scene, counted by the pin they end at, so that
# the scan inputs and the DDR outputs stand apart from the rest.
proc report_failing_ends {file modes} {
  global kit
  set out [open $file w]
  foreach mode [concat func [dict keys $modes]] {
    foreach {corner cells pads} $kit(corners) {
      set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
      foreach delay {max min} {
        set kinds [dict create]
        set worst [dict create]
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
                        -group_path_count 100000 -endpoint_path_count 1] {
          set pin [get_property $path endpoint]
          set kind [expr {[get_property $pin is_port] ? "port" : [get_name [get_property $pin liberty_port]]}]
          dict incr kinds $kind
          set slack [get_property $path slack]
          if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
            dict set worst $kind $slack
          }
        }
        foreach {kind count} $kinds {
          puts $out [format "%-4s %-5s %-5s %-10s %6d ends, worst %8.3f" $mode $corner \
            [expr {$delay eq "max" ? "setup" : "hold"}] $kind $count [dict get $worst $kind]]
        }
      }
    }
  }
  close $out
  puts [exec cat $file]
}

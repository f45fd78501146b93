# REPORTS
proc report_to {file command} {
  tee -file $file $command
}

proc micron_box {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
              [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Area of the placeable cells and of the SRAMs, without pads, bond pads,
# corners and fillers.
proc cell_areas {} {
  global kit
  set cells 0.0
  set srams 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getName] eq $kit(sram)} {
      set srams [expr {$srams + $area}]
    } elseif {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
      if {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
        set cells [expr {$cells + $area}]
        incr count
      }
    }
  }
  return [list $cells $srams $count]
}

proc report_figures {file} {
  set block [ord::get_db_block]
  lassign [micron_box [$block getDieArea]] dx0 dy0 dx1 dy1
  lassign [micron_box [$block getCoreArea]] cx0 cy0 cx1 cy1
  lassign [cell_areas] cells srams count
  set core [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
  set out [open $file w]
  puts $out [format "die_um          %.2f x %.2f" [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}]]
  puts $out [format "core_um         %.2f x %.2f at %.2f %.2f" [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}] $cx0 $cy0]
  puts $out [format "core_area_um2   %.0f" $core]
  puts $out [format "cells           %d" $count]
  puts $out [format "instances       %d" [llength [$block getInsts]]]
  puts $out [format "cell_area_um2   %.0f" $cells]
  puts $out [format "sram_area_um2   %.0f" $srams]
  puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cells + $srams) / $core}]]
  close $out
  puts [exec cat $file]
}

# Setup at the slow corner, hold at the fast one, and both for the DDR
# outputs, whose window is checked at each corner.
proc report_timing {dir} {
  report_to $dir/setup.rpt "report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 3"
  report_to $dir/hold.rpt "report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew capacitance fanout} -digits 3"
  report_to $dir/groups.rpt "report_group_slack"
  set summary [open $dir/timing.rpt w]
  foreach corner {slow fast} {
    puts $summary [format "%-5s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %10.3f" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  close $summary
  puts [exec cat $dir/timing.rpt]
}

# The worst end of each path group, setup at the slow corner and hold at
# the fast one.
proc report_group_slack {} {
  report_checks -path_delay max -scenes slow -group_path_count 1 -format end -digits 3
  report_checks -path_delay min -scenes fast -group_path_count 1 -format end -digits 3
}

proc report_ddr_window {dir} {
  set summary [open $dir/ddr.rpt w]
  foreach corner {slow fast} {
    report_to $dir/ddr_$corner.rpt "report_ddr_paths $corner"
    puts $summary [format "%-5s ddr_setup %8.3f ddr_hold %8.3f" $corner \
      [ddr_slack max $corner] [ddr_slack min $corner]]
  }
  close $summary
  puts [exec cat $dir/ddr.rpt]
}

proc ddr_slack {delay corner} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner \
    -to [get_ports {out_data* out_valid}] -group_path_count 1]
  if {![llength $paths]} {
    fail "no timed path to the DDR outputs at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_ddr_paths {corner} {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $corner -to [get_ports {out_data* out_valid}] \
      -group_path_count 3 -format full_clock_expanded -digits 3
  }
}

# The scan enable must reach every scan flop through a buffer tree.
proc report_scan_enable {file} {
  set nets [list [pad_net scan_en p2c]]
  set sinks 0
  set buffers 0
  set widest 0
  set depth 0
  while {[llength $nets]} {
    incr depth
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
          incr buffers
          lappend next [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
          incr buffers
          lappend next [[$inst findITerm Y] getNet]
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set nets $next
  }
  set out [open $file w]
  puts $out "scan_en_sinks   $sinks"
  puts $out "scan_en_buffers $buffers"
  puts $out "scan_en_levels  $depth"
  puts $out "scan_en_fanout  $widest"
  close $out
  puts [exec cat $file]
}

# The router writes one entry for each gcell edge left over capacity, and
# no file when there is none.
proc count_congestion {file} {
  if {![file exists $file]} {
    return 0
  }
  set in [open $file]
  set count [regexp -all -line {^violation type:} [read $in]]
  close $in
  return $count
}

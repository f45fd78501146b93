source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/pdn.tcl
source $flow_dir/scan.tcl
source $flow_dir/output_stage.tcl

set out $::env(STAGE_DIR)
file mkdir $out

read_views
read_def $::env(ROUTED_DEF)
set_layer_values
keep_spare_cells
set_routing_layers -signal $kit(signal_layers) -clock $clock(trunk_layers)

# LANE TRIM
# Each lane's delay line ends in cells of two lengths on one footprint, and
# a buffer of that footprint is faster than either. A long step turns one
# short cell into a long one, or back, and moves both of the lane's windows
# later by the step's delay at each corner; a fast step turns a short cell
# into the buffer and moves them earlier. The two steps change the slow and
# the fast corner in different ratios, so a long and a fast step together
# move setup by about 20 ps and hold by 2 ps. Each margin is counted beyond
# its own floor (output(trim_floor)): setup beyond the class margin that
# every class keeps at 150 MHz, hold beyond zero. The pair of step counts
# that leaves the larger of the two is taken, within the cells the line
# holds, and of equal margins the one with fewer changes; the estimates can
# miss by 10 ps, since swapped nets are routed again. Setup is read at the
# slow corner and hold at the fast one.
set slow [read_lane_slacks $::env(LANE_SLOW)]
set fast [read_lane_slacks $::env(LANE_FAST)]
lassign $output(trim_cells) short long
set short_master [[ord::get_db] findMaster $short]
set long_master [[ord::get_db] findMaster $long]
set fast_master [[ord::get_db] findMaster $output(trim_fast_cell)]
foreach master [list $short_master $long_master $fast_master] name [list $short $long $output(trim_fast_cell)] {
  if {$master == "NULL"} {
    fail "no cell $name for the lane trim"
  }
}
lassign $output(trim_step) slow_step fast_step
lassign $output(trim_fast_step) slow_gain fast_gain
lassign $output(trim_floor) setup_floor hold_floor

set plan [open $out/trim.rpt w]
puts $plan "port setup_before hold_before long_steps fast_steps setup_expected hold_expected"
set touched {}
foreach port [dict keys $slow] {
  lassign [dict get $slow $port] high_setup low_setup
  lassign [lrange [dict get $fast $port] 2 3] low_hold high_hold
  set setup [expr {min($high_setup, $low_setup)}]
  set hold [expr {min($low_hold, $high_hold)}]

  set shorts {}
  set longs {}
  foreach inst [lane_cells $port] {
    switch [[$inst getMaster] getName] \
      $short {lappend shorts $inst} \
      $long {lappend longs $inst}
  }
  set best {0 0}
  set best_margin -1e9
  set best_changes 0
  for {set steps -[llength $longs]} {$steps <= [llength $shorts]} {incr steps} {
    set free [expr {[llength $shorts] - max($steps, 0)}]
    for {set gains 0} {$gains <= $free} {incr gains} {
      set margin [expr {min($setup - $steps * $slow_step + $gains * $slow_gain - $setup_floor,
                            $hold + $steps * $fast_step - $gains * $fast_gain - $hold_floor)}]
      set changes [expr {abs($steps) + $gains}]
      if {$margin > $best_margin + 1e-6 || (abs($margin - $best_margin) <= 1e-6 && $changes < $best_changes)} {
        set best [list $steps $gains]
        set best_margin $margin
        set best_changes $changes
      }
    }
  }
  lassign $best steps gains

  set swaps {}
  if {$steps > 0} {
    foreach inst [lrange $shorts 0 [expr {$steps - 1}]] {
      lappend swaps $inst $long_master
    }
  } elseif {$steps < 0} {
    foreach inst [lrange $longs 0 [expr {-$steps - 1}]] {
      lappend swaps $inst $short_master
    }
  }
  set first [expr {max($steps, 0)}]
  foreach inst [lrange $shorts $first [expr {$first + $gains - 1}]] {
    lappend swaps $inst $fast_master
  }
  foreach {inst master} $swaps {
    $inst swapMaster $master
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [$iterm getNet]
      }
    }
  }
  puts $plan [format "%-12s %7.3f %7.3f %3d %3d %7.3f %7.3f" $port $setup $hold $steps $gains \
    [expr {$setup - $steps * $slow_step + $gains * $slow_gain}] [expr {$hold + $steps * $fast_step - $gains * $fast_gain}]]
}
close $plan
puts [exec cat $out/trim.rpt]

# SPLIT NETS
# A net whose written parasitics come back in two pieces is routed again
# after its driver moves by one site onto free fill, so that the router
# draws it afresh; the same wires would come back the same.
proc free_site_beside {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  foreach shift [list [expr {-$width}] $width] {
    set x0 [expr {[$box xMin] + $shift}]
    set x1 [expr {[$box xMax] + $shift}]
    set clear 1
    set fillers {}
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMin] != [$box yMin]
          || [$other_box xMax] <= $x0 || [$other_box xMin] >= $x1} {
        continue
      }
      if {[[$other getMaster] getType] ne "CORE_SPACER"} {
        set clear 0
        break
      }
      lappend fillers $other
    }
    if {$clear && [llength $fillers]} {
      return [list $shift $fillers]
    }
  }
  return {}
}

set in [open $::env(LANE_SPLIT)]
set moved 0
foreach name [split [string trim [read $in]] \n] {
  if {$name eq ""} {
    continue
  }
  set net [[ord::get_db_block] findNet $name]
  if {$net == "NULL"} {
    fail "no net $name of the split list"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set place [expr {$driver eq "" ? {} : [free_site_beside $driver]}]
  if {![llength $place]} {
    fail "no free site beside the driver of split net $name"
  }
  lassign $place shift fillers
  foreach filler $fillers {
    odb::dbInst_destroy $filler
  }
  $driver setLocation [expr {[[$driver getBBox] xMin] + $shift}] [[$driver getBBox] yMin]
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [$iterm getNet]
    }
  }
  incr moved
}
close $in
puts "trim: $moved drivers of split nets moved by one site"
set touched [lsort -unique $touched]
puts "trim: [llength $touched] nets to route again"

# ROUTING OF THE TOUCHED NETS
# The two footprints differ slightly in their pin shapes, so the nets on a
# swapped cell lose their wires and are routed again.
if {[llength $touched]} {
  global_route -start_incremental
  foreach net $touched {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/route_drc.rpt -or_seed $route(seed)
}
filler_placement $route(fillers)
connect_supplies

# CHECKS
tee -variable legality "check_placement -verbose"
if {[regexp {(?i)violat|overlap|illegal|not placed|unplaced} $legality]} {
  fail "placement is not legal:\n$legality"
}
set antennas [check_antennas -report_file $out/antenna.rpt]
drt::check_drc -output_file $out/drc.rpt
set markers [count_congestion $out/drc.rpt]

report_spare_cells $out/spares.rpt

# RESULTS
write_def $out/$top.def
write_verilog $out/$top.v

set times [open $out/times.rpt w]
puts $times "trimmed_nets [llength $touched]"
puts $times "route_drc $markers"
puts $times "antenna_violations $antennas"
close $times
puts [exec cat $out/times.rpt]
if {$markers || $antennas} {
  fail "the trimmed layout has $markers router markers and $antennas antenna violations"
}

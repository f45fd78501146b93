# OUTPUT STAGE
# Each DDR lane, and the forwarded clock's, is set down in the rows right in
# front of its pad and locked before global placement, so that its paths are
# the same in every layout and only the trim step changes them. A lane is
# every cell that reaches the pad through nets of one load: the scan mux,
# the delay line, the DDR mux, its select chain and the hold gates. Tie
# cells are left out, since scan stitching takes some of them away, and
# antenna diodes do not count as loads.

proc lane_cells {port} {
  global route
  set start [pad_net $port c2p]
  if {$start == "NULL"} {
    fail "the pad of $port has no core net"
  }
  set diode [[ord::get_db] findMaster $route(diode)]
  set cells {}
  set nets [list $start]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[[$iterm getInst] getMaster] ne $diode} {
          incr loads
        }
      }
      if {$driver eq "" || $loads != 1 || [[$driver getMaster] isBlock] || [string match sg13g2_IOPad* [[$driver getMaster] getName]]} {
        continue
      }
      if {[lsearch -exact $cells $driver] >= 0 || [[$driver getMaster] isSequential]} {
        continue
      }
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      if {![llength $inputs]} {
        continue
      }
      lappend cells $driver
      lappend next {*}$inputs
    }
    set nets $next
  }
  return $cells
}

# Rows are taken by their distance from the pad's middle, at most
# output(lane_reach) deep from the core's east edge. They are filled in turn
# from the east edge westward and from the west end eastward, so that the
# cells on either side of a row break stand a row or two apart, not a whole
# row's length: a select chain of one-fold gates split across the lane's
# width took about 1 fF more on each of its nets than the next lane's and
# came out 65 ps slower at the slow corner.
proc place_lane {pad_inst cells} {
  global kit output
  set block [ord::get_db_block]
  set site [find_site $kit(site)]
  set site_width [$site getWidth]
  set origin [[$block getCoreArea] xMin]
  set east [[$block getCoreArea] xMax]
  set west [expr {$east - [ord::microns_to_dbu $output(lane_reach)]}]
  set pad_box [$pad_inst getBBox]
  set middle [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] < $west || [$box xMin] > $east} {
      continue
    }
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}] $row]
  }
  set rows [lsort -integer -index 0 $rows]

  set index 0
  set westward 1
  foreach entry $rows {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set right [expr {min($east, [$box xMax])}]
    set left [expr {max($west, [$box xMin])}]
    set left [expr {$origin + (($left - $origin + $site_width - 1) / $site_width) * $site_width}]
    set cursor [expr {$westward ? $right : $left}]
    while {$index < [llength $cells]} {
      set inst [lindex $cells $index]
      set width [[$inst getMaster] getWidth]
      if {$westward} {
        set x [expr {$origin + (($cursor - $width - $origin) / $site_width) * $site_width}]
        if {$x < $left || [sites_taken $x [$box yMin] $width]} {
          break
        }
        set cursor $x
      } else {
        set x $cursor
        if {$x + $width > $right || [sites_taken $x [$box yMin] $width]} {
          break
        }
        set cursor [expr {$x + $width}]
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus LOCKED
      incr index
    }
    set westward [expr {!$westward}]
    if {$index == [llength $cells]} {
      return [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}]
    }
  }
  fail "no room in front of [$pad_inst getName] for [llength $cells] lane cells"
}

# Read capture cells, lanes already placed and the SRAMs' halos hold their
# sites. The table
# of held spans is made once and grows with each lane.
proc sites_taken {x y width} {
  global held_spans
  if {![info exists held_spans]} {
    set held_spans [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] ni {LOCKED FIRM} || [[$inst getMaster] isPad] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      dict lappend held_spans [$box yMin] [$box xMin] [$box xMax]
    }
  }
  if {[dict exists $held_spans $y]} {
    foreach {from to} [dict get $held_spans $y] {
      if {$from < $x + $width && $x < $to} {
        return 1
      }
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] < $x + $width && $x < [$box xMax]} {
      return 1
    }
  }
  dict lappend held_spans $y $x [expr {$x + $width}]
  return 0
}

proc pad_inst {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm == "NULL"} {
    fail "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  fail "port $port has no pad"
}

proc place_output_stage {} {
  global output
  set output(lane_insts) {}
  set block [ord::get_db_block]
  set lanes 0
  set count 0
  foreach port $output(lane_ports) {
    set pad_inst [pad_inst $port]
    set cells [lane_cells $port]
    if {[llength $cells] < $output(lane_cells_min)} {
      fail "lane of $port has [llength $cells] cells, fewer than $output(lane_cells_min)"
    }
    set spread [place_lane $pad_inst $cells]
    lappend output(lane_insts) {*}$cells
    incr lanes
    incr count [llength $cells]
    puts [format "place: lane %-12s %3d cells, last row %.1f um from the pad's middle" $port [llength $cells] \
      [ord::dbu_to_microns $spread]]
  }
  puts "place: $count cells of $lanes output lanes locked in front of their pads"
}

# Repair would take the delay cells for buffers. The scan muxes take their
# chain ends and the test mode's tree first, so this comes after both.
proc hold_output_stage {} {
  global output
  foreach inst $output(lane_insts) {
    set_dont_touch [$inst getName]
  }
}

# LANE SLACK
# A lane's select opens and closes each half-word's window: the high half
# shows from its rising edge and is taken on the fall of out_clk, the low
# half shows from its falling edge and is taken on the rise.
proc lane_select {port} {
  if {$port eq "out_valid"} {
    set index 16
  } elseif {![regexp {^out_data\[(\d+)\]$} $port -> index]} {
    return ""
  }
  return [get_pins [format {u_output_link.g_lane[%d].u_ddr.u_mux/S} $index]]
}

proc write_lane_slacks {file} {
  global output
  set out [open $file w]
  puts $out "port high_setup low_setup low_hold high_hold"
  foreach port $output(lane_ports) {
    set select [lane_select $port]
    if {$select eq ""} {
      continue
    }
    set row {}
    foreach {delay edge} {max rise max fall min rise min fall} {
      set path [lindex [find_timing_paths -path_delay $delay -${edge}_through $select -to [get_ports $port]] 0]
      if {$path eq ""} {
        fail "no $delay path through the $edge of the select of $port"
      }
      lappend row [format %.3f [get_property $path slack]]
    }
    puts $out "$port $row"
  }
  close $out
  puts [exec cat $file]
}

proc read_lane_slacks {file} {
  set table [dict create]
  set in [open $file]
  gets $in
  while {[gets $in line] >= 0} {
    dict set table [lindex $line 0] [lrange $line 1 end]
  }
  close $in
  return $table
}

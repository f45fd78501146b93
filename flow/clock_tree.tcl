# CLOCK TRUNK
# clk_core enters at the SW corner. A chain of large buffers carries it from
# the pad toward the core centre, and each tap takes the sinks of one part of
# the core to a buffer among them: the west queue column, the south block,
# the FIFO channel, the north strip and the centre. The tree builder then
# works below the taps only.

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_iterm_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "net [$net getName] has no driver"
}

proc driven_net {inst} {
  return [[output_iterm $inst] getNet]
}

# Boxes in microns for every tap but the centre, which takes the rest. The
# west column has a tap for each of its two SRAM pairs.
proc tap_regions {} {
  global macros place
  set block [ord::get_db_block]
  lassign [micron_box [$block getCoreArea]] left bottom right top
  lassign [find_srams] queues banks
  set halo $macros(halo)

  set boxes {}
  foreach {name members} {west_upper {0 1} west_lower {2 3} south {4 5 6 7}} {
    set x0 $right; set y0 $top; set x1 $left; set y1 $bottom
    foreach group $members {
      lassign [micron_box [[dict get $queues $group] getBBox]] a b c d
      set x0 [expr {min($x0, $a)}]; set y0 [expr {min($y0, $b)}]
      set x1 [expr {max($x1, $c)}]; set y1 [expr {max($y1, $d)}]
    }
    dict set boxes $name [list $x0 $y0 $x1 $y1]
  }
  lassign [dict get $boxes west_upper] - upper_bottom column_right
  lassign [dict get $boxes west_lower] - lower_bottom - lower_top
  set column_right [expr {$column_right + $halo}]
  set split [expr {($upper_bottom + $lower_top) / 2.0}]
  dict set boxes west_upper [list $left $split $column_right $top]
  dict set boxes west_lower [list $left [expr {$lower_bottom - $halo}] $column_right $split]
  lassign [dict get $boxes south] x0 y0 x1 y1
  dict set boxes south [list [expr {$x0 - $halo}] $bottom $right [expr {$y1 + $halo}]]

  lassign [micron_box [[dict get $banks 1] getBBox]] x0 y0
  lassign [micron_box [[dict get $banks 0] getBBox]] - - x1 y1
  dict set boxes fifo [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] $right [expr {$y1 + $halo}]]
  dict set boxes north [list $column_right [expr {$top - $place(north_strip)}] $right $top]
  return $boxes
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc iterm_point {iterm} {
  lassign [micron_box [$iterm getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Every load of the clock pad's net goes to the tap of its region. Clock
# gates and test clock muxes are kept apart, since the trees behind them
# must start early.
proc sort_sinks {net} {
  global clock
  set regions [tap_regions]
  set taps [dict create west_upper {} west_lower {} south {} fifo {} north {} centre {}]
  set gates {}
  set muxes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[clock_gate [$iterm getInst]] && ![string match $clock(switch_gates) [[$iterm getInst] getName]]} {
      lappend gates $iterm
      continue
    }
    if {[[$iterm getInst] getName] in $clock(test_muxes)} {
      lappend muxes $iterm
      continue
    }
    lassign [iterm_point $iterm] x y
    set tap centre
    foreach name {west_upper west_lower south fifo north} {
      if {[inside $x $y [dict get $regions $name]]} {
        set tap $name
        break
      }
    }
    dict lappend taps $tap $iterm
  }
  return [list $taps $gates $muxes]
}

proc clock_gate {inst} {
  return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

proc centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [iterm_point $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# A buffer at a point in microns, driven from a net, driving a new net.
proc add_buffer {master name point input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell == "NULL"} {
    fail "no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  # The net takes a name apart from its buffer's, since a netlist keeps
  # instances and nets in one name space.
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lassign $point x y
  $inst setLocation [expr {[dbu $x] - [$cell getWidth] / 2}] [expr {[dbu $y] - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc inst_point {inst} {
  lassign [micron_box [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Buffers from one point to another, one at each end and evenly spaced
# between, no wire longer than the step; returns them in order.
proc buffer_chain {master name from to input step} {
  set count [expr {int(ceil([distance $from $to] / $step))}]
  lassign $from x0 y0
  lassign $to x1 y1
  set chain {}
  for {set index 0} {$index <= $count} {incr index} {
    set share [expr {$count ? $index / double($count) : 1.0}]
    set point [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    set buffer [add_buffer $master ${name}_$index $point $input]
    lappend chain $buffer
    set input [driven_net $buffer]
  }
  return $chain
}

# Every set of sinks gets a chain of buffers from the point where its
# clock arrives to the middle of the set, and the sinks hang on its end.
# Returns each tap with the first and the last buffer of its chain.
proc hang_taps {prefix taps from input} {
  global clock
  set roots {}
  foreach {tap iterms} $taps {
    if {![llength $iterms]} {
      continue
    }
    set point [centroid $iterms]
    set chain [buffer_chain $clock(tap_buffer) ${prefix}_$tap $from $point $input $clock(trunk_step)]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect [driven_net [lindex $chain end]]
    }
    dict set roots ${prefix}_$tap [list [lindex $chain 0] [lindex $chain end]]
    puts [format "clock: %-22s %4d sinks at %4.0f %4.0f, %d buffers" ${prefix}_$tap [llength $iterms] {*}$point [llength $chain]]
  }
  return $roots
}

proc span {iterms} {
  set xs [lmap iterm $iterms {lindex [iterm_point $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_point $iterm] 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A clock gate whose loads lie far apart goes to their middle, out of its
# unit's region, and gets taps of its own, one for each region. The other
# gates share taps with their neighbours.
proc gate_taps {gates centre input} {
  global clock
  set roots {}
  set near {}
  set index 0
  foreach iterm $gates {
    set gate [$iterm getInst]
    set gated [loads [driven_net $gate]]
    if {[span $gated] <= 2 * $clock(trunk_step)} {
      lappend near $iterm
      continue
    }
    lassign [centroid $gated] x y
    set master [$gate getMaster]
    if {[$gate getGroup] != "NULL"} {
      [$gate getGroup] removeInst $gate
    }
    $gate setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
    set point [inst_point $gate]
    set chain [buffer_chain $clock(tap_buffer) clock_gate_$index $centre $point $input $clock(trunk_step)]
    $iterm connect [driven_net [lindex $chain end]]
    lassign [sort_sinks [driven_net $gate]] taps
    set local [add_buffer $clock(tap_buffer) clock_gate_${index}_out $point [driven_net $gate]]
    set roots [dict merge $roots [hang_taps clock_gate_$index $taps $point [driven_net $local]]]
    incr index
  }
  while {[llength $near]} {
    set group [lrange $near 0 [expr {$clock(fanout) - 1}]]
    set near [lrange $near $clock(fanout) end]
    set roots [dict merge $roots [hang_taps clock_gates [list $index $group] $centre $input]]
    incr index
  }
  return $roots
}

# In scan mode clk_core reaches the link and SPI registers through their
# test clock muxes, behind which stands a whole tree. The muxes therefore
# take clk_core straight from the pad, ahead of the trunk.
proc build_trunk {} {
  global clock
  set block [ord::get_db_block]
  set pad_net [pad_net clk_core p2c]
  set start [iterm_point [output_iterm_of_net $pad_net]]
  lassign [micron_box [$block getCoreArea]] left bottom right top
  set centre [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]

  lassign [sort_sinks $pad_net] taps gates muxes
  foreach iterm [concat $gates $muxes] {
    $iterm disconnect
  }
  set trunk [buffer_chain $clock(trunk_buffer) clock_trunk $start $centre $pad_net $clock(trunk_step)]
  set trunk_end [driven_net [lindex $trunk end]]
  set roots [hang_taps clock_tap $taps $centre $trunk_end]
  set roots [dict merge $roots [gate_taps $gates $centre $trunk_end]]
  set index 0
  foreach iterm $muxes {
    set roots [dict merge $roots [hang_taps clock_mux [list $index [list $iterm]] $start $pad_net]]
    incr index
  }
  return [list $trunk $roots]
}

# TAP BALANCE
# The tree builder balances each tap's tree, not the taps against each
# other. A tap whose last sink comes early gets buffers in front of it.
proc clock_sinks {inst} {
  set result {}
  foreach iterm [loads [driven_net $inst]] {
    set load [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]
        || ([clock_gate $load] && [[$iterm getMTerm] getName] eq "CLK")} {
      lappend result {*}[clock_sinks $load]
    } else {
      lappend result $iterm
    }
  }
  return $result
}

proc arrival {iterm} {
  set times {}
  foreach time [list [get_property $iterm arrival_max_rise] [get_property $iterm arrival_max_fall]] {
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  return [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : ""}]
}

# A test clock mux carries its other clock in this mode, so the time of
# clk_core at its registers is its arrival at the mux plus the tree's own
# latency behind the mux.
proc latest_arrival {inst} {
  global clock
  set latest 0.0
  foreach iterm [clock_sinks $inst] {
    set load [$iterm getInst]
    if {[$load getName] in $clock(test_muxes)} {
      set behind 0.0
      foreach sink [clock_sinks $load] {
        set time [arrival $sink]
        if {$time ne ""} {
          set behind [expr {max($behind, $time - [arrival [$load findITerm A0]])}]
        }
      }
      set time [expr {[arrival $iterm] + $behind}]
    } else {
      set time [arrival $iterm]
    }
    if {$time ne ""} {
      set latest [expr {max($latest, $time)}]
    }
  }
  return $latest
}

proc tap_arrivals {roots} {
  estimate_parasitics -placement
  set arrivals {}
  foreach {tap ends} $roots {
    dict set arrivals $tap [latest_arrival [lindex $ends 0]]
  }
  return $arrivals
}

# Delay buffers go in front of the first buffer of a tap, beside it.
proc delay_tap {tap root count} {
  global clock
  set input [[$root findITerm A] getNet]
  set point [inst_point $root]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [add_buffer $clock(delay_buffer) clock_delay_${tap}_[incr ::delay_count] $point $input]
    set input [driven_net $buffer]
  }
  [$root findITerm A] disconnect
  [$root findITerm A] connect $input
}

# A test clock mux that comes late is left so: it times only scan mode,
# and the whole of clk_core would wait for it.
proc balance_taps {roots} {
  global clock
  set arrivals [tap_arrivals $roots]
  foreach {tap arrival} $arrivals {
    puts [format "clock: tap %-24s latest sink %.3f ns before balancing" $tap $arrival]
  }
  set target [tcl::mathfunc::max {*}[dict values [dict filter $arrivals key clock_tap_* clock_gate*]]]
  set step $clock(delay_step)
  foreach pass {1 2} {
    set added 0
    foreach {tap ends} $roots {
      set count [expr {int(round(($target - [dict get $arrivals $tap]) / $step))}]
      if {$count > 0} {
        delay_tap $tap [lindex $ends 0] $count
        dict set counts $tap $count
        incr added $count
      }
    }
    if {$added == 0} {
      break
    }
    detailed_placement
    set before $arrivals
    set arrivals [tap_arrivals $roots]
    set gained 0.0
    foreach {tap count} $counts {
      set gained [expr {$gained + [dict get $arrivals $tap] - [dict get $before $tap]}]
    }
    set step [expr {$gained / $added}]
    set counts {}
    puts [format "clock: pass %d, %d delay buffers of %.3f ns" $pass $added $step]
  }
  foreach {tap arrival} $arrivals {
    puts [format "clock: tap %-24s latest sink %.3f ns" $tap $arrival]
  }
}

# DDR LEAF
# The select pins of the DDR muxes, the forwarded clock's among them, hang
# on one branch of equal leaves, so that data and out_clk switch together.
# The branch is a trunk of its own from the clock mux, with buffers at
# twice the usual step since nothing hangs along it. Its head stays off the
# clock net while the tree is built and joins it afterwards, beside the
# tree's root. Delay that data and out_clk share earns no reconvergence
# credit at sign-off, so each level of the tree would cost the eye.
proc build_ddr_leaf {net} {
  global clock
  set selects {}
  foreach iterm [loads $net] {
    if {[[$iterm getMTerm] getName] eq "S" && [string match $clock(ddr_muxes) [[$iterm getInst] getName]]} {
      lappend selects $iterm
    }
  }
  if {![llength $selects]} {
    fail "no DDR mux select on [$net getName]"
  }
  set start [iterm_point [output_iterm_of_net $net]]
  set trunk [buffer_chain $clock(tap_buffer) clock_ddr_trunk $start [centroid $selects] $net [expr {2 * $clock(trunk_step)}]]
  set root [lindex $trunk end]
  set selects [lsort -real -index 1 [lmap iterm $selects {list $iterm [lindex [iterm_point $iterm] 1]}]]
  set count [llength $selects]
  set groups [expr {($count + $clock(fanout) - 1) / $clock(fanout)}]
  for {set group 0} {$group < $groups} {incr group} {
    set part [lmap item [lrange $selects [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]] {lindex $item 0}]
    set leaf [add_buffer $clock(leaf_buffer) clock_ddr_$group [centroid $part] [driven_net $root]]
    foreach iterm $part {
      $iterm disconnect
      $iterm connect [driven_net $leaf]
    }
  }
  [[lindex $trunk 0] findITerm A] disconnect
  puts "clock: $count DDR mux selects on $groups leaves behind [llength $trunk] trunk buffers"
  return [lindex $trunk 0]
}

# An output register whose path to its pad needs most of the budget takes
# its clock from the root of its tree, past the tree's buffers. Its own
# inverter stays, since the tree between passes the edge unchanged. Hold
# repair then pads its input.
proc clock_early {port} {
  set register [driver_behind_buffers [pad_net $port c2p]]
  if {$register eq "" || ![[$register getMaster] isSequential]} {
    fail "$port is not driven by a register"
  }
  set own [[output_iterm_of_net [[$register findITerm CLK] getNet]] getInst]
  if {![regexp {^sg13g2_inv_} [[$own getMaster] getName]] || [llength [loads [driven_net $own]]] != 1} {
    fail "the clock of [$register getName] has no inverter of its own"
  }
  set root [[$own findITerm A] getNet]
  while {1} {
    set driver [[output_iterm_of_net $root] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      break
    }
    set root [[$driver findITerm A] getNet]
  }
  [$own findITerm A] disconnect
  [$own findITerm A] connect $root
  puts "clock: [$register getName] clocked from [$root getName]"
}

# BIST READ CAPTURE
# The BIST controller takes every SRAM's read data straight from its pins,
# about 5.6 ns after the SRAM's clock at the slow corner, and compares it a
# cycle later with 2.5 ns or more to spare. A tap whose sinks are all such
# capture registers therefore gets delay buffers in front of it, after the
# taps are balanced, so that the capture clock comes that much later.
proc delay_capture_taps {roots pattern count} {
  set delayed 0
  foreach {tap ends} $roots {
    set sinks [clock_sinks [lindex $ends 0]]
    if {![llength $sinks]} {
      continue
    }
    set others [lmap iterm $sinks {
      expr {[regexp $pattern [[$iterm getInst] getName]] ? [continue] : [[$iterm getInst] getName]}
    }]
    if {[llength $others] && [llength $others] < [llength $sinks]} {
      puts "clock: tap $tap holds [llength $others] other sinks, such as [lindex $others 0]"
    }
    if {![llength $others]} {
      delay_tap $tap [lindex $ends 0] $count
      incr delayed
    }
  }
  if {!$delayed} {
    fail "no clock tap holds only the BIST read capture registers ($pattern)"
  }
  puts "clock: $delayed BIST read capture taps delayed by $count buffers"
}

# SRAM CLOCKS
# SRAM read data leaves about 5.6 ns into the 7.3 ns cycle at the slow
# corner. Each SRAM clock pin on a tree therefore moves up past its leaf,
# to the first net above of the same polarity, where that has room under
# the fanout limit. The read capture gains the leaf's delay, and so does
# hold into the SRAM pins; setup into them has ns to spare. The SRAM clock
# pins load a net more than a leaf does, so a small driver there becomes a
# large one, which keeps their edges sharp.
proc strengthen {inst} {
  global clock
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_[124]$} $name -> kind]} {
    $inst swapMaster [[ord::get_db] findMaster [expr {$kind eq "buf" ? $clock(leaf_buffer) : "sg13g2_inv_8"}]]
  }
}

proc early_sram_clocks {} {
  global clock kit
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $kit(sram)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![string match *CLK [[$iterm getMTerm] getName]] || $net == "NULL"} {
        continue
      }
      # A write-only port gains nothing from an early clock and would set
      # the tree's earliest arrival, and so its skew.
      if {[string match $clock(write_only_clocks) "[$inst getName]/[[$iterm getMTerm] getName]"]} {
        continue
      }
      set leaf [[output_iterm_of_net $net] getInst]
      set inverted 0
      while {[regexp {^sg13g2_(buf|inv)_} [[$leaf getMaster] getName] -> kind]} {
        set inverted [expr {$inverted ^ ($kind eq "inv")}]
        set above [[$leaf findITerm A] getNet]
        if {!$inverted} {
          if {[llength [loads $above]] < $clock(fanout)} {
            $iterm disconnect
            $iterm connect $above
            strengthen [[output_iterm_of_net $above] getInst]
            incr moved
          }
          break
        }
        set leaf [[output_iterm_of_net $above] getInst]
      }
    }
  }
  puts "clock: $moved SRAM clock pins moved above their leaves"
}

# BIST READ CLOCKS OF THE FIFO BANKS
# In BIST the FIFO banks' read ports run on clk_core through the core-side
# gates of their test clock switches, and the controller takes their read
# data on its own tree. The gate's clock stands on a leaf of the FIFO tap, so
# the bank's read clock comes a gate, an OR and a buffer after that tap's
# registers, and the read data, 5.6 ns after it, misses the capture at
# 150 MHz. The gate's clock moves up the tree by up to the given number of
# buffers and inverters, to each net above that has room under the fanout
# limit and keeps the polarity.
proc early_memory_gate_clocks {levels} {
  global clock
  set moved 0
  foreach name $clock(memory_core_gates) {
    set gate [[ord::get_db_block] findInst $name]
    if {$gate == "NULL"} {
      fail "no memory clock gate $name"
    }
    set iterm [$gate findITerm CLK]
    set net [$iterm getNet]
    set inverted 0
    for {set level 0} {$level < $levels} {incr level} {
      set driver [[output_iterm_of_net $net] getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
        break
      }
      set inverted [expr {$inverted ^ ($kind eq "inv")}]
      set net [[$driver findITerm A] getNet]
      if {!$inverted && [llength [loads $net]] < $clock(fanout)} {
        $iterm disconnect
        $iterm connect $net
        incr moved
      }
    }
  }
  puts "clock: memory clock gates moved up $moved times in all"
}

# WIDE CLOCK NETS
# The builder keeps its leaves within the fanout limit but may hang more
# than that on the root of a tap's tree. Such a net gets one more level:
# its loads are cut into groups along the wider side of their box, each
# group behind a buffer at its middle. Balancing then sees the new level.
proc split_wide_clock_nets {nets} {
  global clock
  set split 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set items [lmap iterm [loads $net] {list $iterm {*}[iterm_point $iterm]}]
    set count [llength $items]
    if {$count <= $clock(fanout)} {
      continue
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -real -index [expr {$wide ? 1 : 2}] $items]
    set groups [expr {min($clock(fanout), ($count + $clock(fanout) - 1) / $clock(fanout))}]
    for {set group 0} {$group < $groups} {incr group} {
      set part [lmap item [lrange $items [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]] {lindex $item 0}]
      set buffer [add_buffer $clock(tap_buffer) clock_split_[incr ::split_count] [centroid $part] $net]
      foreach iterm $part {
        $iterm disconnect
        $iterm connect [driven_net $buffer]
      }
      lappend nets [driven_net $buffer]
    }
    incr split
  }
  puts "clock: $split clock nets over the fanout limit split"
}

# The nets of the clock networks from the given roots, through buffers,
# inverters, clock gates, test clock muxes and the FIFO banks' clock joins.
proc clock_tree_nets {roots} {
  global clock
  set result {}
  set nets $roots
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend result $net
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
          || ([clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")
          || ([$inst getName] in [concat $clock(test_muxes) $clock(memory_joins)] && [[$iterm getMTerm] getName] ne "S")} {
        lappend nets [driven_net $inst]
      }
    }
  }
  return [lsort -unique $result]
}

# Every buffer and inverter of the clock trees is kept from the repairs,
# which would otherwise take tree buffers out on their way.
proc keep_clock_trees {roots} {
  set kept 0
  foreach net [clock_tree_nets $roots] {
    set inst [[output_iterm_of_net $net] getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      set_dont_touch [$inst getName]
      incr kept
    }
  }
  puts "clock: $kept tree buffers and inverters kept from the repairs"
}

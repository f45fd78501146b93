# WIDE NETS
# Repair strings the thousands of loads of the scan enable and the path
# resets into long chains of buffers. These nets get a balanced tree of their
# own instead: loads are cut into strips along the wider side of their box,
# each strip behind one buffer at its centre, as few strips a level as keep
# every level within the fanout limit. The buffers are kept from later
# repairs, which would otherwise take them out and chain the loads again.
proc clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  return [expr {[$master isBlock] && [string match *CLK $pin]
    || [$master isSequential] && $pin eq "CLK"
    || [string match sg13g2_*lgcp* [$master getName]] && $pin eq "CLK"}]
}

proc buffer_wide_nets {} {
  global place
  set count 0
  set buffers 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set sinks {}
    set driver ""
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[clock_pin $iterm]} {
        set clocked 1
      } else {
        lassign [center [$iterm getInst]] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {$clocked || $driver eq "" || [llength $sinks] <= $place(wide_net)
        || [string match sg13g2_tie* [[$driver getMaster] getName]] || [llength [$net getBTerms]]} {
      continue
    }
    foreach item $sinks {
      [lindex $item 0] disconnect
    }
    set levels [expr {int(ceil(log([llength $sinks]) / log($place(fanout))))}]
    # A bracket inside a name (bus[3]_tree_0) is not read back by every
    # netlist reader, so the new names take the bus index as plain text.
    set base [regsub -all {\\?[][]} [$net getName] _]
    incr buffers [buffer_tree $net $sinks $levels "${base}_tree"]
    incr count
  }
  puts "place: $count wide nets given trees of $buffers buffers"
}

proc buffer_tree {net sinks levels name} {
  global place
  set count [llength $sinks]
  if {$count <= $place(fanout) || $levels <= 1} {
    foreach item $sinks {
      [lindex $item 0] connect $net
    }
    return 0
  }
  set xs [lmap item $sinks {lindex $item 1}]
  set ys [lmap item $sinks {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sinks [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
  set below [expr {int(pow($place(fanout), $levels - 1))}]
  set groups [expr {min($place(fanout), ($count + $below - 1) / $below)}]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $place(tree_buffer)]
  set made 0
  for {set group 0} {$group < $groups} {incr group} {
    set part [lrange $sinks [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set buffer [odb::dbInst_create $block $master "${name}_$group"]
    # The net takes a name apart from its buffer's, since a netlist keeps
    # instances and nets in one name space.
    set output [odb::dbNet_create $block "${name}_${group}_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set x [expr {round([::tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / double([llength $part]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap item $part {lindex $item 2}]] / double([llength $part]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [$buffer getName]
    incr made [expr {1 + [buffer_tree $output $part [expr {$levels - 1}] "${name}_$group"]}]
  }
  return $made
}

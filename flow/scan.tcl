# SCAN
# The chains are built with odb edits, in two steps: flops become scan flops
# after the floorplan, and are stitched by location after a first global
# placement.

proc scan_masters {} {
  global scan
  return [lmap {plain scanned} $scan(swap) {set scanned}]
}

proc pad_net {port pin} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL"} {
    fail "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  fail "port $port has no pad"
}

# Each flop is rebuilt as its scan twin under the same name, on the same
# nets, with the shift enable on scan_en and the shift input left open.
# Flops whose clock passes a mux that a functional register selects stay
# out of the chains, since that select toggles while the chains shift.
proc swap_scan_flops {} {
  global scan
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [pad_net scan_en p2c]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan(swap) $plain]} {
      continue
    }
    if {[regexp $scan(plain) [$inst getName]]} {
      incr kept
      continue
    }
    set master [$db findMaster [dict get $scan(swap) $plain]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops, $kept kept plain"
  if {$swapped == 0} {
    fail "no flop was swapped"
  }
}

# A flop is clocked on the falling edge when an odd number of inverters
# stands between its clock pin and the first cell that is not a buffer.
proc falling_edge {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$inversions % 2}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flops are cut into horizontal bands of equal count, one band a chain,
# and each band is walked as a snake of narrow columns from west to east, so
# that every chain ends near the output pads. Falling-edge flops lead their
# chain, so that each flop still shifts once a clock.
proc stitch_scan_chains {} {
  global scan
  set block [ord::get_db_block]
  set masters [scan_masters]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lassign [center $inst] x y
      lappend flops [list $inst $x $y]
    }
  }
  set count [llength $flops]
  if {$count < $scan(chains)} {
    fail "only $count scan flops"
  }

  # Bands from the top: chains 0 to 3 enter on the west edge from the top
  # down, chains 4 to 7 on the south edge.
  set flops [lsort -integer -decreasing -index 2 $flops]
  set order {0 1 2 3 4 5 6 7}
  set column [ord::microns_to_dbu 40]
  set lengths {}
  for {set band 0} {$band < $scan(chains)} {incr band} {
    set first [expr {$band * $count / $scan(chains)}]
    set last [expr {($band + 1) * $count / $scan(chains) - 1}]
    set members [lrange $flops $first $last]
    set snake {}
    foreach member $members {
      lassign $member inst x y
      set strip [expr {$x / $column}]
      set key [expr {$strip % 2 ? $y : -$y}]
      lappend snake [list $inst $strip $key]
    }
    set snake [lsort -integer -index 2 $snake]
    set snake [lsort -integer -index 1 $snake]
    set leading {}
    set trailing {}
    foreach item $snake {
      set inst [lindex $item 0]
      if {[falling_edge $inst]} {
        lappend leading $inst
      } else {
        lappend trailing $inst
      }
    }
    set chain [concat $leading $trailing]
    set chain [keep_synchronizer_off_end $chain]
    connect_chain [lindex $order $band] $chain
    lappend lengths [llength $chain]
  }
  puts "scan: $count flops in $scan(chains) chains of [lsort -integer -unique $lengths]"
  return $lengths
}

# A synchronizer's first stage must not drive a scan output, so such a flop
# is moved ahead of the last flop that is not one. Its flops are named
# stage[N] with the stages flattened into N, so the first stage is told by
# its data input, which no flop of the same synchronizer drives.
proc first_stage {inst} {
  global scan
  set name [$inst getName]
  if {![regexp $scan(synchronizer) $name -> prefix]} {
    return 0
  }
  set driver [driver_behind_buffers [[$inst findITerm D] getNet]]
  return [expr {$driver eq "" || [string first "$prefix\[" [$driver getName]] != 0}]
}

proc keep_synchronizer_off_end {chain} {
  set end [expr {[llength $chain] - 1}]
  for {set index $end} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $chain $index]]} {
      break
    }
  }
  if {$index < 0} {
    fail "a chain holds only synchronizer first stages"
  }
  if {$index != $end} {
    set keep [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $keep
  }
  return $chain
}

# Placement may have buffered a net, with buffers or inverter pairs.
proc driver_behind_buffers {net} {
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Chain N runs from the pad of portN_data[0] to the scan mux of out_data[N],
# whose scan input is a tie cell until now.
proc connect_chain {index chain} {
  set block [ord::get_db_block]
  set previous [pad_net "port${index}_data\[0\]" p2c]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  set mux [driver_behind_buffers [pad_net "out_data\[$index\]" c2p]]
  if {$mux eq "" || ![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
    fail "out_data\[$index\] is not driven by a scan mux"
  }
  set scan_input [$mux findITerm A1]
  set tie_net [$scan_input getNet]
  set tie ""
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq "" || ![string match sg13g2_tielo* [[$tie getMaster] getName]]} {
    fail "the scan input of out_data\[$index\] is not tied low"
  }
  $scan_input disconnect
  $scan_input connect $previous
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

proc check_scan_chains {} {
  global scan
  for {set index 0} {$index < $scan(chains)} {incr index} {
    set mux [driver_behind_buffers [pad_net "out_data\[$index\]" c2p]]
    set last [driver_behind_buffers [[$mux findITerm A1] getNet]]
    if {$last eq "" || [[$last getMaster] getName] ni [scan_masters]} {
      fail "chain $index does not end on a scan flop"
    }
    if {[first_stage $last]} {
      fail "chain $index ends on the synchronizer stage [$last getName]"
    }
  }
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in [scan_masters] && [[$inst findITerm SCD] getNet] == "NULL"} {
      lappend open [$inst getName]
    }
  }
  if {[llength $open]} {
    fail "[llength $open] scan flops have an open shift input, such as [lrange $open 0 4]"
  }
}

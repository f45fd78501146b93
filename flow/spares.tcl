# SPARE CELLS
# Clusters of unused gates and flops for a later metal-only change. Each
# cluster's inputs are tied through its own tie cells and its outputs are
# open. The flops' clock pins are tied low, so the tree never sees them.
# Every cluster is LOCKED and dont_touch from here on.

proc spare_masters {} {
  global spare
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells {}
  foreach {name count} $spare(mix) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      fail "spare cell $name is not in the library"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells $master
    }
  }
  return $cells
}

# Free sites of one row between x0 and x1: no SRAM, blockage, fixed cell or
# spare already placed.
proc spare_span_free {y height x0 x1} {
  global spare_taken
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] < $y + $height && $y < [$box yMax] && [$box xMin] < $x1 && $x0 < [$box xMax]} {
      return 0
    }
  }
  foreach box $spare_taken {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $y + $height && $y < $by1 && $bx0 < $x1 && $x0 < $bx1} {
      return 0
    }
  }
  return 1
}

# Row segments by their lower edge, each {x0 x1 orient site_width height}.
proc spare_rows {} {
  set rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [[$row getSite] getHeight]]
  }
  return $rows
}

# The lowest of a cluster's rows nearest the grid point where all of them fit.
proc spare_site {cx cy lines rows} {
  global spare
  set step [ord::microns_to_dbu 4.8]
  set search [ord::microns_to_dbu $spare(search)]
  set best ""
  set best_distance ""
  set count [llength $lines]
  foreach y [lsort -integer [dict keys $rows]] {
    if {abs($y - $cy) > $search} {
      continue
    }
    for {set dx 0} {$dx <= $search} {incr dx $step} {
      if {$best ne "" && hypot($dx, $y - $cy) >= $best_distance} {
        break
      }
      foreach sign {1 -1} {
        set placements {}
        set row_y $y
        foreach line $lines {
          set width [lindex $line 0]
          set x [expr {$cx + $sign * $dx - $width / 2}]
          set found ""
          if {[dict exists $rows $row_y]} {
            foreach segment [dict get $rows $row_y] {
              lassign $segment rx0 rx1 orient site_width height
              set sx [expr {$rx0 + (($x - $rx0) / $site_width) * $site_width}]
              if {$sx >= $rx0 && $sx + $width <= $rx1 && [spare_span_free $row_y $height $sx [expr {$sx + $width}]]} {
                set found [list $sx $row_y $orient $height]
                break
              }
            }
          }
          if {$found eq ""} {
            set placements {}
            break
          }
          lappend placements $found
          set row_y [expr {$row_y + [lindex $found 3]}]
        }
        if {[llength $placements] == $count} {
          set best $placements
          set best_distance [expr {hypot($dx, $y - $cy)}]
          break
        }
      }
    }
  }
  return $best
}

# One cluster as near the point as its rows fit, with its tie nets.
proc place_spare_cluster {name cx cy lines rows} {
  global spare spare_taken spare_clusters
  set block [ord::get_db_block]
  set site [spare_site $cx $cy $lines $rows]
  if {$site eq ""} {
    return 0
  }

  # Cells, left to right in each row.
  set insts {}
  foreach placement $site line $lines {
    lassign $placement x y orient height
    set x0 $x
    foreach member [lindex $line 1] {
      lassign $member master kind
      set count [llength [lsearch -all -glob [lmap inst $insts {$inst getName}] "${name}_${kind}_*"]]
      set inst [odb::dbInst_create $block $master "${name}_${kind}_$count"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lappend insts $inst
      incr x [$master getWidth]
    }
    lappend spare_taken [list $x0 $y $x [expr {$y + $height}]]
  }

  # Tie nets, each tie cell feeding at most the fanout limit.
  set ties(low) {}
  set ties(high) {}
  foreach inst $insts {
    set kind [[$inst getMaster] getName]
    if {$kind ni {sg13g2_tielo sg13g2_tiehi}} {
      continue
    }
    set net [odb::dbNet_create $block "[$inst getName]_net"]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {L_LO L_HI}} {
        $iterm connect $net
      }
    }
    lappend ties([expr {$kind eq "sg13g2_tielo" ? "low" : "high"}]) [list $net 0]
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set side [expr {[$mterm getName] in $spare(high_pins) ? "high" : "low"}]
      for {set index 0} {$index < [llength $ties($side)]} {incr index} {
        lassign [lindex $ties($side) $index] net used
        if {$used < $spare(tie_fanout)} {
          $iterm connect $net
          lset ties($side) $index 1 [expr {$used + 1}]
          break
        }
      }
    }
  }
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend spare_clusters [list $name [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}] $insts]
  return 1
}

# The logic cell farthest from every cluster, from the cells' places now.
proc farthest_from_spares {} {
  global spare_clusters
  set centres [lmap cluster $spare_clusters {lrange $cluster 1 2}]
  set worst {0 0 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $x $y]
    }
  }
  return $worst
}

proc insert_spare_cells {} {
  global spare spare_taken spare_clusters
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set pitch [ord::microns_to_dbu $spare(pitch)]
  set row_width [ord::microns_to_dbu $spare(row_width)]
  set spare_taken {}
  set spare_clusters {}

  # Macros and fixed cells hold their sites as blockages do.
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isPad] && [[$inst getMaster] getType] ne "COVER"} {
      set box [$inst getBBox]
      lappend spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # The cluster's cells and tie cells, in rows of at most the row width.
  set cells [spare_masters]
  set low_pins 0
  set high_pins 0
  foreach master $cells {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        if {[$mterm getName] in $spare(high_pins)} {
          incr high_pins
        } else {
          incr low_pins
        }
      }
    }
  }
  set low_ties [expr {($low_pins + $spare(tie_fanout) - 1) / $spare(tie_fanout)}]
  set high_ties [expr {($high_pins + $spare(tie_fanout) - 1) / $spare(tie_fanout)}]
  set tielo [$db findMaster sg13g2_tielo]
  set tiehi [$db findMaster sg13g2_tiehi]
  set members {}
  foreach master $cells {
    lappend members [list $master [string map {sg13g2_ ""} [$master getName]]]
  }
  for {set index 0} {$index < $low_ties} {incr index} {
    lappend members [list $tielo tielo]
  }
  for {set index 0} {$index < $high_ties} {incr index} {
    lappend members [list $tiehi tiehi]
  }
  set lines {}
  set line {0 {}}
  foreach member $members {
    set width [[lindex $member 0] getWidth]
    if {[lindex $line 0] + $width > $row_width && [llength [lindex $line 1]]} {
      lappend lines $line
      set line {0 {}}
    }
    set line [list [expr {[lindex $line 0] + $width}] [concat [lindex $line 1] [list $member]]]
  }
  lappend lines $line

  # GRID
  set rows [spare_rows]
  set skipped {}
  set columns [expr {int(ceil(double([$core xMax] - [$core xMin]) / $pitch))}]
  set rows_count [expr {int(ceil(double([$core yMax] - [$core yMin]) / $pitch))}]
  set x_start [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch) / 2}]
  set y_start [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($rows_count - 1) * $pitch) / 2}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows_count} {incr row} {
      set cx [expr {$x_start + $column * $pitch}]
      set cy [expr {$y_start + $row * $pitch}]
      set name [format "spare_%02d_%02d" $column $row]
      if {![place_spare_cluster $name $cx $cy $lines $rows]} {
        lappend skipped $name
      }
    }
  }

  # Where the SRAMs pushed clusters apart, more go beside the farthest
  # logic cells until every one is within the fill reach.
  foreach cluster $spare_clusters {
    foreach inst [lindex $cluster 3] {
      set_dont_touch [$inst getName]
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      set_dont_touch [$net getName]
    }
  }
  if {[llength $skipped]} {
    puts "place: no room for spare clusters [join $skipped {, }]"
  }
  set ::spare_lines $lines
  puts "place: [llength $spare_clusters] spare clusters of [llength $members] cells"
}

# Where the SRAMs pushed clusters apart, more go beside the farthest legal
# logic cell, one at a time, until every one is within the fill reach.
proc add_spare_clusters {max_displacement} {
  global spare spare_lines

  set reach [ord::microns_to_dbu $spare(fill_reach)]
  set last ""
  for {set extra 0} {$extra < $spare(extra_max)} {incr extra} {
    lassign [farthest_from_spares] distance x y
    if {$distance <= $reach} {
      break
    }
    if {$last ne "" && abs($distance - $last) < 1} {
      puts "spare: no room nearer to ([ord::dbu_to_microns [expr {round($x)}]], [ord::dbu_to_microns [expr {round($y)}]])"
      break
    }
    set last $distance
    set name [format "spare_x_%02d" $extra]
    puts "spare: [format %.1f [ord::dbu_to_microns [expr {round($distance)}]]] um at ([ord::dbu_to_microns [expr {round($x)}]], [ord::dbu_to_microns [expr {round($y)}]]), $name added"
    if {![place_spare_cluster $name [expr {round($x)}] [expr {round($y)}] $spare_lines [spare_rows]]} {
      fail "no room for a spare cluster near ([ord::dbu_to_microns [expr {round($x)}]], [ord::dbu_to_microns [expr {round($y)}]])"
    }
    keep_spare_cells
    detailed_placement -max_displacement $max_displacement
  }
}


# Each cluster's centre, from its cells' boxes.
proc spare_centres {} {
  set centres [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_[0-9x]+_\d+)_} [$inst getName] -> cluster]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend centres $cluster [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set result {}
  dict for {cluster points} $centres {
    set sx 0.0
    set sy 0.0
    foreach {x y} $points {
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [expr {[llength $points] / 2}]
    lappend result [list $cluster [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  return $result
}

# Counts apart: the design's instances, the spares and the revision's tie
# pairs, and the farthest logic cell from its nearest cluster, which must be
# within the reach.
proc report_spare_cells {file} {
  global spare
  set block [ord::get_db_block]
  set centres [spare_centres]
  set design 0
  set spares 0
  set revision 0
  set fill 0
  set by_master [dict create]
  set worst 0.0
  set worst_cell ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match spare_* $name]} {
      incr spares
      dict incr by_master [$master getName]
      continue
    }
    if {[string match *g_metal_revision* $name]} {
      incr revision
      continue
    }
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
      incr fill
      continue
    }
    incr design
    if {[$master isPad] || [$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 1], $y - [lindex $centre 2])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest > $worst} {
      set worst $nearest
      set worst_cell "$name at ([format %.0f [ord::dbu_to_microns [expr {round($x)}]]], [format %.0f [ord::dbu_to_microns [expr {round($y)}]]])"
    }
  }
  set worst [ord::dbu_to_microns [expr {round($worst)}]]
  set out [open $file w]
  puts $out "design_instances $design"
  puts $out "spare_clusters [llength $centres]"
  puts $out "spare_cells $spares"
  dict for {master count} $by_master {
    puts $out "spare_cells_$master $count"
  }
  puts $out "revision_cells $revision"
  puts $out "fill_and_decap_cells $fill"
  puts $out "spare_share_pct [format %.2f [expr {100.0 * $spares / max(1, $design + $spares + $revision)}]]"
  puts $out "farthest_cell_um [format %.1f $worst] $worst_cell"
  close $out
  puts [exec cat $file]
  if {[llength $centres] == 0} {
    fail "no spare cluster in the layout"
  }
  if {$revision != 8} {
    fail "$revision metal revision cells in the layout, where the four tie pairs give 8"
  }
  if {$worst > $spare(reach)} {
    fail "$worst_cell is [format %.1f $worst] um from its nearest spare cluster, beyond $spare(reach) um"
  }
}

# Spares, their tie nets and the revision's tie pairs are dont_touch in every
# stage, since the DEF between stages does not carry the flag.
proc keep_spare_cells {} {
  set block [ord::get_db_block]
  set cells 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [string match *g_metal_revision* [$inst getName]]} {
      set_dont_touch [$inst getName]
      incr cells
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] || [string match *g_metal_revision* [$net getName]]} {
      set_dont_touch [$net getName]
    }
  }
  puts "keep: $cells spare and revision cells dont_touch"
}

# Each revision bit's tie-high cell goes beside its tie-low cell, which
# placement has put near the register read-back, so that a flip is a short
# jog in metal. Both are locked once legal.
proc pair_revision_cells {} {
  set block [ord::get_db_block]
  set pairs 0
  foreach low [$block getInsts] {
    if {![regexp {^(.*g_metal_revision.*u_option\.)u_low$} [$low getName] -> prefix]} {
      continue
    }
    set high [$block findInst ${prefix}u_high]
    if {$high eq "NULL"} {
      fail "no tie-high cell beside [$low getName]"
    }
    lassign [$low getLocation] x y
    $high setOrient [$low getOrient]
    $high setLocation [expr {$x + [[$low getMaster] getWidth]}] $y
    incr pairs
  }
  if {$pairs != 4} {
    fail "$pairs metal revision tie pairs where the register has 4"
  }
}

proc lock_revision_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *g_metal_revision* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# SRAMs are found by master and told apart by instance path: the hit queue
# of group N has the first number of its path, an output FIFO bank the last.
proc find_srams {} {
  global kit
  set queues [dict create]
  set banks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $kit(sram)} {
      continue
    }
    set name [$inst getName]
    if {[regexp -nocase {fifo} $name]} {
      if {![regexp {(\d+)\D*$} [regsub -all {\.u_\w*sram\w*.*$} $name ""] -> bank]} {
        fail "no bank number in $name"
      }
      dict set banks $bank $inst
    } elseif {[regexp -nocase {queue} $name] && [regexp {(\d+)} $name -> group]} {
      dict set queues $group $inst
    } else {
      fail "SRAM $name is neither a queue nor a FIFO bank"
    }
  }
  if {[dict size $queues] != 8 || [dict size $banks] != 2} {
    fail "expected 8 queue and 2 FIFO SRAMs, found [dict size $queues] and [dict size $banks]"
  }
  return [list $queues $banks]
}

proc snap {value step origin} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Places one SRAM with its lower left corner at x y, on the site and row grid.
proc put_sram {inst x y orientation} {
  global kit
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [find_site $kit(site)]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set y0 [ord::dbu_to_microns [$core yMin]]
  set x [snap $x [ord::dbu_to_microns [$site getWidth]] $x0]
  set y [snap $y [ord::dbu_to_microns [$site getHeight]] $y0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# MACRO FLOORPLAN
# Pairs face their pin edges (R0 pins down, MX pins up) across a channel.
proc place_srams {} {
  global kit macros
  lassign [find_srams] queues banks
  set core [[ord::get_db_block] getCoreArea]
  set left [ord::dbu_to_microns [$core xMin]]
  set bottom [ord::dbu_to_microns [$core yMin]]
  set right [ord::dbu_to_microns [$core xMax]]
  set top [ord::dbu_to_microns [$core yMax]]
  lassign [master_size $kit(sram)] width height
  set halo $macros(halo)
  set channel $macros(channel)

  # West column, queues 0 to 3 from the top
  set x [expr {$left + $halo}]
  set y [expr {$top - $halo - $height}]
  foreach {upper lower} {0 1 2 3} {
    put_sram [dict get $queues $upper] $x $y R0
    set y [expr {$y - $channel - $height}]
    put_sram [dict get $queues $lower] $x $y MX
    set y [expr {$y - $halo - $height}]
  }

  # South block, queues 4 and 5 in the west column, 6 and 7 in the east one
  set x [expr {$right - $halo - $width}]
  set lower_y [expr {$bottom + $halo}]
  set upper_y [expr {$lower_y + $height + $channel}]
  foreach {lower upper} {6 7 4 5} {
    put_sram [dict get $queues $lower] $x $lower_y MX
    put_sram [dict get $queues $upper] $x $upper_y R0
    set x [expr {$x - $channel - $width}]
  }

  # Output FIFO pair at mid height, leaving a strip for the packer and the
  # DDR output between it and the east pads
  set x [expr {$right - $halo - $channel - $width}]
  set middle [expr {($bottom + $top) / 2.0}]
  put_sram [dict get $banks 0] $x [expr {$middle + $channel / 2.0}] R0
  put_sram [dict get $banks 1] $x [expr {$middle - $channel / 2.0 - $height}] MX
}

# Halos keep cells off the SRAMs' back and side edges. The pin edge keeps no
# halo, since the channel holds the logic that drives the pins.
proc block_halos {} {
  global kit macros
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $macros(halo)]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $kit(sram)} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    if {[$inst getOrient] eq "R0"} {
      set y0 [$box yMin]
      set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    } else {
      set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
      set y1 [$box yMax]
    }
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  }
}

proc check_macros {} {
  global kit
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $kit(sram)} {
      if {[$inst getOrient] ni {R0 MX}} {
        fail "[$inst getName] is turned to [$inst getOrient]"
      }
      lappend srams $inst
    }
  }
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "[$inst getName] leaves the die"
    }
    foreach other $srams {
      set other_box [$other getBBox]
      if {$inst ne $other && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "[$inst getName] overlaps [$other getName]"
      }
    }
  }
}

# READ CAPTURE
# An SRAM's read data arrives late in the cycle, so the flops that take it,
# and the gates between pin and flop, sit in the channel right in front of
# their pin. They are set down before global placement and held there.
proc capture_cells {net {levels 2}} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend cells $inst
      continue
    }
    if {$levels == 0} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
        set behind [capture_cells [$output getNet] [expr {$levels - 1}]]
        if {[llength $behind]} {
          lappend cells $inst {*}$behind
        }
      }
    }
  }
  return $cells
}

# Rows in front of the pin edge are filled from the pin outwards, each cell
# on the first free sites at or beside its pin.
proc place_read_capture {} {
  global kit
  set block [ord::get_db_block]
  set site [find_site $kit(site)]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set origin [[$block getCoreArea] xMin]
  set bottom [[$block getCoreArea] yMin]
  set held 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $kit(sram)} {
      continue
    }
    set box [$inst getBBox]
    set facing_down [expr {[$inst getOrient] eq "R0"}]
    set low [expr {([$box xMin] - $origin + $site_width - 1) / $site_width}]
    set high [expr {([$box xMax] - $origin) / $site_width}]
    array unset used
    foreach iterm [$inst getITerms] {
      if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      foreach cell [lsort -unique [capture_cells [$iterm getNet]]] {
        if {[$cell getPlacementStatus] eq "FIRM"} {
          continue
        }
        set sites [expr {[[$cell getMaster] getWidth] / $site_width}]
        set first [expr {($pin_x - $origin) / $site_width - $sites / 2}]
        for {set row 0} {$row < 8} {incr row} {
          if {$facing_down} {
            set index [expr {([$box yMin] - $bottom) / $row_height - $row - 1}]
          } else {
            set index [expr {([$box yMax] - $bottom + $row_height - 1) / $row_height + $row}]
          }
          set y [expr {$bottom + $index * $row_height}]
          set start [free_sites used($row) $first $sites $low $high [row_spans $y $origin $site_width]]
          if {$start >= 0} {
            break
          }
        }
        if {$row == 8} {
          fail "no room in front of [$inst getName] for [$cell getName]"
        }
        $cell setOrient [expr {$index % 2 ? "MX" : "R0"}]
        $cell setLocation [expr {$origin + $start * $site_width}] $y
        $cell setPlacementStatus FIRM
        incr held
      }
    }
  }
  puts "place: $held read capture cells set down in front of their SRAM pins"
}

# The site ranges of the rows that start at height y, after cut_rows.
proc row_spans {y origin site_width} {
  global row_spans
  if {![info exists row_spans]} {
    set row_spans [dict create]
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      dict lappend row_spans [$box yMin] [expr {([$box xMin] - $origin) / $site_width}] [expr {([$box xMax] - $origin) / $site_width}]
    }
  }
  if {[dict exists $row_spans $y]} {
    return [dict get $row_spans $y]
  }
  return {}
}

# Marks sites taken in one row and returns the first free run of the given
# length near the wanted start, between low and high and inside the row, or -1.
proc free_sites {row_var first count low high spans} {
  upvar $row_var taken
  if {![info exists taken]} {
    set taken {}
  }
  foreach offset {0 -1 1 -2 2 -3 3 -4 4 -6 6 -8 8 -12 12 -16 16} {
    set start [expr {$first + $offset * $count}]
    if {$start < $low || $start + $count > $high} {
      continue
    }
    set inside 0
    foreach {from to} $spans {
      if {$start >= $from && $start + $count <= $to} {
        set inside 1
      }
    }
    if {!$inside} {
      continue
    }
    set clear 1
    foreach {from to} $taken {
      if {$start < $to && $from < $start + $count} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend taken $start [expr {$start + $count}]
      return $start
    }
  }
  return -1
}

proc release_read_capture {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# UNIT REGIONS
# SPI, registers and BIST go to a strip along the north edge beside the
# west column, and the packer and DDR output between the FIFO pair and the
# east pads. Only their flops carry the unit's name; their logic follows.
proc guide_units {} {
  global kit macros place
  set block [ord::get_db_block]
  lassign [find_srams] queues banks
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu $macros(halo)]

  set column_right 0
  foreach group {0 1 2 3} {
    set column_right [expr {max($column_right, [[[dict get $queues $group] getBBox] xMax])}]
  }
  set north [list [expr {$column_right + $halo}] [expr {[$core yMax] - [ord::microns_to_dbu $place(north_strip)]}] \
    [$core xMax] [$core yMax]]

  set fifo_box [[dict get $banks 0] getBBox]
  set reach [ord::microns_to_dbu $place(east_reach)]
  set middle [expr {([[[dict get $banks 0] getBBox] yMax] + [[[dict get $banks 1] getBBox] yMin]) / 2}]
  set east [list [$fifo_box xMax] [expr {$middle - $reach}] [$core xMax] [expr {$middle + $reach}]]

  foreach {name box patterns} [list north $north $place(north_units) east $east $place(east_units)] {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "FIRM" || [$inst isFixed]} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          $group addInst $inst
          incr members
          break
        }
      }
    }
    puts "place: $members flops held to the $name region"
  }
}

# PAD ORDER
# West and east run south to north, south and north run west to east. A port
# name stands for the pad on that port's net, a supply name for one pad of
# that master, taken by the edge in its instance name.
set pads(west) {
  port3_data[0] port3_data[1] port3_data[2] port3_data[3] port3_strobe
  VSS
  port2_data[0] port2_data[1] port2_data[2] port2_data[3] port2_strobe
  port1_data[0] port1_data[1] port1_data[2] port1_data[3] port1_strobe
  VDD
  port0_data[0] port0_data[1] port0_data[2] port0_data[3] port0_strobe
}
set pads(south) {
  clk_core VSS
  port4_data[0] port4_data[1] port4_data[2] port4_data[3] port4_strobe
  port5_data[0] port5_data[1] port5_data[2] port5_data[3] port5_strobe
  VDD
  port6_data[0] port6_data[1] port6_data[2] port6_data[3] port6_strobe
  port7_data[0] port7_data[1] port7_data[2] port7_data[3] port7_strobe
}
set pads(east) {
  out_ready VDD out_data[0] out_data[1] IOVSS out_data[2] out_data[3] out_data[4]
  IOVDD out_data[5] out_data[6] out_data[7]
  out_clk
  out_valid out_data[8] out_data[9] IOVDD out_data[10] out_data[11] out_data[12]
  IOVSS out_data[13] out_data[14] out_data[15] VSS
}
set pads(north) {
  clk_link spi_sclk spi_cs_n VDD spi_mosi spi_miso VSS rst_core_n rst_link_n
  VDD test_mode VSS scan_en bist_en VDD bist_done VSS bist_fail
}
set pads(supplies) {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set pads(rows) {west IO_WEST south IO_SOUTH east IO_EAST north IO_NORTH}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    fail "no LEF master $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc is_supply {token} {
  global pads
  return [dict exists $pads(supplies) $token]
}

# Finds the pad instance of every token of one edge.
proc edge_pads {side} {
  global pads
  set block [ord::get_db_block]
  set result {}
  foreach token $pads($side) {
    if {[is_supply $token]} {
      set master [dict get $pads(supplies) $token]
      set candidates {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match -nocase "*$side*" [$inst getName]]} {
          lappend candidates [$inst getName]
        }
      }
      set candidates [lsort -dictionary $candidates]
      set used [llength [lsearch -all [lrange $pads($side) 0 [llength $result]] $token]]
      set name [lindex $candidates [expr {$used - 1}]]
      if {$name eq ""} {
        fail "no $master pad left for the $side edge"
      }
      lappend result $name
    } else {
      set bterm [$block findBTerm $token]
      if {$bterm == "NULL"} {
        fail "no port $token for the $side edge"
      }
      set pad ""
      foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
          set pad [[$iterm getInst] getName]
        }
      }
      if {$pad eq ""} {
        fail "port $token has no pad"
      }
      lappend result $pad
    }
  }
  return $result
}

# Every pad instance of the netlist must be on exactly one edge.
proc check_pad_lists {} {
  global pads
  set listed {}
  foreach side {west south east north} {
    lappend listed {*}[edge_pads $side]
  }
  if {[llength [lsort -unique $listed]] != [llength $listed]} {
    fail "a pad is listed twice"
  }
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [$inst getName] ni $listed} {
      lappend missing [$inst getName]
    }
  }
  if {[llength $missing]} {
    fail "pads on no edge: $missing"
  }
}

# RING SIZE
# Two supply pads must not abut, so the edge length counts one narrow filler
# between each such pair.
proc edge_length {side} {
  global pads floorplan
  set pad_width [lindex [master_size $floorplan(pad)] 0]
  set gap [lindex [master_size $floorplan(supply_gap_filler)] 0]
  set length 0.0
  set previous ""
  foreach token $pads($side) {
    set length [expr {$length + $pad_width}]
    if {$previous ne "" && [is_supply $previous] && [is_supply $token]} {
      set length [expr {$length + $gap}]
    }
    set previous $token
  }
  return $length
}

# Distance from the die edge to the inner edge of the pad ring.
proc ring_depth {} {
  global floorplan
  set bondpad [lindex [master_size $floorplan(bondpad)] 1]
  set corner [lindex [master_size $floorplan(corner)] 1]
  return [expr {$floorplan(seal_offset) + $bondpad + $corner}]
}

proc ring_die_side {} {
  global floorplan
  set corner [lindex [master_size $floorplan(corner)] 0]
  set longest 0.0
  foreach side {west south east north} {
    set longest [expr {max($longest, [edge_length $side])}]
  }
  set bondpad [lindex [master_size $floorplan(bondpad)] 1]
  return [expr {2.0 * ($floorplan(seal_offset) + $bondpad + $corner) + $longest}]
}

# PLACEMENT
proc place_pad_ring {} {
  global pads floorplan
  set pad_depth [lindex [master_size $floorplan(pad)] 1]
  set corner [lindex [master_size $floorplan(corner)] 0]
  set bondpad [lindex [master_size $floorplan(bondpad)] 1]
  set offset [expr {$floorplan(seal_offset) + $bondpad}]

  add_global_connection -net VDD -pin_pattern {^vdd$} -power
  add_global_connection -net VSS -pin_pattern {^vss$} -ground
  add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

  make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
  make_fake_io_site -name IOLibCSite -width $corner -height $corner
  make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $offset

  foreach {side row} $pads(rows) {
    place_pads -row $row [edge_pads $side]
  }
  place_corners $floorplan(corner)
  adopt_corners

  foreach {side row} $pads(rows) {
    place_io_fill -row $row {*}$floorplan(io_fillers)
  }
  connect_by_abutment

  # The bond pad sits outside the pad, on its pad pin.
  set pad_width [lindex [master_size $floorplan(pad)] 0]
  set bondpad_width [lindex [master_size $floorplan(bondpad)] 0]
  set io_pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      lappend io_pads [$inst getName]
    }
  }
  place_bondpad -bond $floorplan(bondpad) $io_pads \
    -offset [list [expr {($pad_width - $bondpad_width) / 2.0}] [expr {-$bondpad}]]
  remove_io_rows
}

# The corner rows get new corner cells. The netlist's own corners take their
# places, by the edge letters in their names where these tell.
proc adopt_corners {} {
  global floorplan
  set block [ord::get_db_block]
  set made {}
  set own {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $floorplan(corner)} {
      continue
    }
    if {[$inst isPlaced]} {
      lappend made $inst
    } else {
      lappend own $inst
    }
  }
  if {[llength $own] == 0} {
    return
  }
  if {[llength $own] != [llength $made]} {
    fail "[llength $own] corner cells in the netlist for [llength $made] corners"
  }
  set pairs {}
  foreach inst $own {
    set name [string tolower [$inst getName]]
    set match ""
    foreach corner $made {
      set place [string tolower [$corner getName]]
      foreach {short long} {sw south_west se south_east nw north_west ne north_east} {
        if {[regexp "(^|\\W|_)$short\$" $name] && [string match "*$long*" $place]} {
          set match $corner
        }
      }
    }
    lappend pairs $inst $match
  }
  foreach {inst corner} $pairs {
    if {$corner eq "" || $corner ni $made} {
      set corner [lindex $made 0]
    }
    set made [lsearch -all -inline -not -exact $made $corner]
    $inst setOrient [$corner getOrient]
    $inst setLocation {*}[$corner getLocation]
    $inst setPlacementStatus LOCKED
    odb::dbInst_destroy $corner
  }
}

# Two supply pads closer than the narrowest filler break the kit's contact
# spacing.
proc check_supply_abutment {} {
  global pads floorplan
  set block [ord::get_db_block]
  set supplies [dict values $pads(supplies)]
  set gap [[[ord::get_db] findMaster $floorplan(supply_gap_filler)] getWidth]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $supplies} {
      lappend boxes [$inst getName] [$inst getBBox]
    }
  }
  foreach {name box} $boxes {
    foreach {other other_box} $boxes {
      if {$name ne $other
          && [$box xMin] < [$other_box xMax] + $gap && [$other_box xMin] < [$box xMax] + $gap
          && [$box yMin] < [$other_box yMax] + $gap && [$other_box yMin] < [$box yMax] + $gap} {
        fail "supply pads $name and $other stand closer than $floorplan(supply_gap_filler)"
      }
    }
  }
}

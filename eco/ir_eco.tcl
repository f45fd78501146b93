set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow setup.tcl]
source $flow_dir/pdn.tcl
source $flow_dir/modes.tcl

# SETTINGS
set eco(spots_per_net) 4
set eco(spot_spacing) 250.0            ;# between two hot spots of one net
set eco(spot_share) 0.75               ;# of the net's worst drop, to count as a hot spot
set eco(merge_distance) 100.0          ;# a VDD and a VSS spot this close share one patch
set eco(reach) $grid(strap_pitch)      ;# half side of a patch
set eco(spread_rows) 4                 ;# rows between two clock cells of a patch
set eco(spread_reach) 8.0              ;# clock cells closer than this are spread
set eco(spread_zone) 40.0              ;# around each spot of a patch
set eco(max_displacement) 30
set eco(local_margin) 20.0             ;# a net reaching further beyond its patch is not cut
set eco(passive) {^sg13g2_(fill|decap|antenna)|tap}
set eco(untouchable) {^spare_|g_metal_revision}  ;# spare cells and metal-programmable ties
set eco(clock_window) $::env(ECO_CLOCK_WINDOW)  ;# ns above a class's worst end, for a moved clock cell's sinks
set eco(protect_setup) 0.4             ;# ns of setup slack at the slow corner, at the flow's grade
set eco(protect_hold) 0.15             ;# ns of hold slack at the fast corner
set eco(protect_paths) 20000           ;# paths read per scene and check
set eco(protect_window) 0.1            ;# ns: other paths into a listed end kept when this close to its worst
set eco(protect_fanin) 20              ;# such paths read per listed end
set eco(protect_halo) 1.0              ;# um kept between new supply metal and a protected wire

set out $::env(STAGE_DIR)
file mkdir $out
set supply $::env(ECO_SUPPLY)

read_views
read_def $::env(ECO_START)
set_mode func
set ::clock_tree_built 1
foreach sdc [concat $::env(SDC_FILE) $::env(SCAN_SDC)] {
  read_constraints $sdc
}
read_modes $::env(MODE_SDC)
set_layer_values
set_routing_layers -signal $kit(signal_layers) -clock $clock(trunk_layers)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# Spare cells and the metal-programmable tie cells are never moved, resized
# or removed, so that a later metal-only change still finds them.
proc untouchable {inst} {
  global eco
  return [regexp $eco(untouchable) [$inst getName]]
}
proc untouchable_cells {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[untouchable $inst]} {
      lappend found [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return [lsort -index 0 $found]
}
set untouched [untouchable_cells]
puts "eco: [llength $untouched] spare and tie cells kept as placed"

# New metal lies on a 10 nm grid, so that a strap's edges, half its width
# away, keep to the manufacturing grid.
proc snap {um} { return [expr {round($um * 100.0) / 100.0}] }

proc overlaps {a b {bloat 0}} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 + $bloat && $bx0 < $ax1 + $bloat && $ay0 < $by1 + $bloat && $by0 < $ay1 + $bloat}
}

# Cells that draw current from the grid: no pads, fill, decap, antenna
# diodes or taps, which would otherwise name the worst point of a patch.
proc loads_grid {inst} {
  global eco
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] && $type ne "BLOCK"} {
    return 0
  }
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    return 0
  }
  return [expr {![regexp $eco(passive) [$master getName]]}]
}

# HOT SPOTS
# Sign-off's own solution of a whole run on this database gives the voltage
# at every supply pin. The worst pins of each net, kept apart by the spot
# spacing, are the hot spots.
proc read_drops {file net} {
  global block supply
  if {![file exists $file]} {
    fail "no IR map $file: run sign-off's ir check on the start database first"
  }
  set in [open $file]
  set header [split [gets $in] ,]
  foreach column {Instance {X location} {Y location} Voltage} {
    if {[lsearch -exact $header $column] < 0} {
      fail "$file lacks the column $column"
    }
  }
  set instance_column [lsearch -exact $header Instance]
  set x_column [lsearch -exact $header {X location}]
  set y_column [lsearch -exact $header {Y location}]
  set volt_column [lsearch -exact $header Voltage]
  set points {}
  set cache [dict create]
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    set name [lindex $fields $instance_column]
    if {![dict exists $cache $name]} {
      set inst [$block findInst $name]
      dict set cache $name [expr {$inst ne "NULL" && [loads_grid $inst]}]
    }
    if {![dict get $cache $name]} {
      continue
    }
    set volts [lindex $fields $volt_column]
    set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
    lappend points [list $drop [lindex $fields $x_column] [lindex $fields $y_column] $name]
  }
  close $in
  if {![llength $points]} {
    fail "$file holds no pin of a cell that loads the grid"
  }
  return [lsort -real -decreasing -index 0 $points]
}

proc pick_spots {points} {
  global eco
  set worst [lindex $points 0 0]
  set spots {}
  foreach point $points {
    lassign $point drop x y
    if {$drop < $eco(spot_share) * $worst || [llength $spots] == $eco(spots_per_net)} {
      break
    }
    set apart 1
    foreach spot $spots {
      if {hypot($x - [lindex $spot 1], $y - [lindex $spot 2]) < $eco(spot_spacing)} {
        set apart 0
        break
      }
    }
    if {$apart} {
      lappend spots $point
    }
  }
  return $spots
}

set spots {}
foreach net {VDD VSS} {
  set drops($net) [read_drops [file join $::env(ECO_IR) $net.voltage.csv] $net]
  foreach spot [pick_spots $drops($net)] {
    lappend spots [linsert $spot 0 $net]
  }
}

# A VDD and a VSS spot close together make one patch.
set patches {}
foreach spot $spots {
  lassign $spot net drop x y name
  set joined 0
  for {set index 0} {$index < [llength $patches]} {incr index} {
    set patch [lindex $patches $index]
    if {hypot($x - [dict get $patch x], $y - [dict get $patch y]) < $eco(merge_distance)} {
      dict lappend patch spots $spot
      lset patches $index $patch
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend patches [dict create x $x y $y spots [list $spot]]
  }
}

# The patch is centred on its worst spot and kept inside the core ring.
lassign [lmap value [[$block getCoreArea] ll] {um $value}] core_x0 core_y0
lassign [lmap value [[$block getCoreArea] ur] {um $value}] core_x1 core_y1
set edge [expr {$grid(strap_width) + 2.0}]
set index 0
foreach patch $patches {
  incr index
  set xs [lmap spot [dict get $patch spots] {lindex $spot 2}]
  set ys [lmap spot [dict get $patch spots] {lindex $spot 3}]
  set low_x [tcl::mathfunc::min {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set high_x [tcl::mathfunc::max {*}$xs]
  set high_y [tcl::mathfunc::max {*}$ys]
  dict set patch name hot$index
  dict set patch box [lmap value [list \
    [expr {max($core_x0 + $edge, $low_x - $eco(reach))}] [expr {max($core_y0 + $edge, $low_y - $eco(reach))}] \
    [expr {min($core_x1 - $edge, $high_x + $eco(reach))}] [expr {min($core_y1 - $edge, $high_y + $eco(reach))}]] {snap $value}]
  lset patches [expr {$index - 1}] $patch
}

# Each net's drop at a patch is the worst pin of the net inside its box.
proc patch_drop {net box} {
  global drops
  foreach point $drops($net) {
    lassign $point drop x y name
    if {$x >= [lindex $box 0] && $x <= [lindex $box 2] && $y >= [lindex $box 1] && $y <= [lindex $box 3]} {
      return [list $drop $name $x $y]
    }
  }
  return {0 - 0 0}
}

# Logic near the worst point of a patch, for the record.
proc describe_cells {box} {
  global block
  set kinds [dict create]
  foreach inst [$block getInsts] {
    if {![loads_grid $inst]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set ix [um $ix]
    set iy [um $iy]
    if {$ix < [lindex $box 0] || $ix > [lindex $box 2] || $iy < [lindex $box 1] || $iy > [lindex $box 3]} {
      continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock]} {
      set kind "SRAM [$inst getName]"
    } elseif {[regexp {gcp_} $master]} {
      set kind "clock gates"
    } elseif {[regexp {^(clkbuf|clock_|clk)} $name]} {
      set kind "clock buffers"
    } elseif {[regexp {^([a-z_]+(\.[a-z_]+)?)} $name match unit] && [string match u_* $unit]} {
      set kind $unit
    } else {
      set kind "other logic"
    }
    dict incr kinds $kind
  }
  return [lrange [lsort -stride 2 -index 1 -integer -decreasing $kinds] 0 11]
}

set report [open $out/hot_spots.rpt w]
puts $report "# patch  net  drop_mv  drop_pct  x_um  y_um  worst_cell  box_um"
foreach patch $patches {
  foreach net {VDD VSS} {
    lassign [patch_drop $net [dict get $patch box]] drop name x y
    puts $report [format "%-6s %-4s %7.3f %7.4f %8.1f %8.1f %s {%s}" [dict get $patch name] $net \
      [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}] $x $y $name [dict get $patch box]]
  }
  puts $report "#   cells: [describe_cells [dict get $patch box]]"
}
close $report
puts [exec cat $out/hot_spots.rpt]

# PROTECTED NETS
# The ECO may not take margin from any class of path at either grade. The
# routed layout is extracted and timed as the flow times it, at the faster
# grade, in every mode. Each net on a path with less than the protect
# margins of setup (slow corner) or hold (fast corner), or on a path that
# ECO_PROTECT lists, is protected: no new via stack cuts its wires, so it
# is not routed again for the ECO, and no clock cell that clocks a register
# at either end of such a path moves.
foreach {layer ohms} $route(cut_ohms) {
  [$tech findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $out/${top}_start.spef
lassign $route(wire_scale) slow_scale fast_scale
foreach mode [concat func [dict keys $::env(MODE_SDC)]] {
  foreach corner {slow fast} scale $route(wire_scale) {
    read_scaled_spef $out/${top}_start.spef $scale [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
  }
}
set protected_nets [dict create]
set protected_registers [dict create]
set critical_paths 0
foreach mode [concat func [dict keys $::env(MODE_SDC)]] {
  foreach {corner delay margin} [list slow max $eco(protect_setup) fast min $eco(protect_hold)] {
    set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    set paths [find_timing_paths -path_delay $delay -scenes $scene -slack_max $margin \
                 -group_path_count $eco(protect_paths) -endpoint_path_count 1]
    if {[llength $paths] >= $eco(protect_paths)} {
      fail "more than $eco(protect_paths) paths within the protect margin in $scene; raise the count"
    }
    foreach path $paths {
      incr critical_paths
      set points [get_property $path points]
      foreach point $points {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net ne ""} {
          dict set protected_nets [get_full_name $net] 1
        }
      }
      # The registers or memories at the two ends.
      foreach point [list [lindex $points 0] [lindex $points end]] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
          dict set protected_registers [get_full_name [get_cells -of_objects $pin]] 1
        }
      }
    }
  }
}
puts "eco: $critical_paths paths within the protect margins of the flow's timing"

# Sign-off's own worst ends of each class of path on the routed layout, at
# both grades, and every end within a window of its class's worst
# (ECO_PROTECT, one 'mode corner max|min start end' a line), are protected
# the same way, so that no class's worst end can move.
proc protect_object {name} {
  if {[string first / $name] < 0} {
    return [get_ports -quiet $name]
  }
  set slash [string last / $name]
  set inst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
  return [get_pins -quiet "$inst/[string range $name [expr {$slash + 1}] end]"]
}
set listed 0
set in [open $::env(ECO_PROTECT)]
foreach line [split [read $in] \n] {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 5} {
    fail "unread line in $::env(ECO_PROTECT): $line"
  }
  lassign $line mode corner delay from to
  set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
  set from_object [protect_object $from]
  set to_object [protect_object $to]
  if {$from_object eq "" || $to_object eq ""} {
    fail "no pin or port for the protected end: $line"
  }
  set paths [find_timing_paths -path_delay $delay -scenes $scene -from $from_object -to $to_object -group_path_count 1]
  if {![llength $paths]} {
    fail "no timed path for the protected end: $line"
  }
  # The other paths into the same end that lie within the window of this
  # one can become its worst once their wires change, so they are kept too.
  set limit [expr {[get_property [lindex $paths 0] slack] + $eco(protect_window)}]
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -to $to_object -slack_max $limit \
                  -group_path_count $eco(protect_fanin) -endpoint_path_count $eco(protect_fanin) -unique_paths_to_endpoint] {
    lappend paths $path
  }
  foreach path $paths {
    set points [get_property $path points]
    foreach point $points {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net ne ""} {
        dict set protected_nets [get_full_name $net] 1
      }
    }
    foreach point [list [lindex $points 0] [lindex $points end]] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        dict set protected_registers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  incr listed
}
close $in
if {!$listed} {
  fail "no protected end in $::env(ECO_PROTECT)"
}
puts "eco: $listed ends of sign-off's classes protected; [dict size $protected_nets] nets and [dict size $protected_registers] registers protected in all"

# LONG NETS
# A cut net loses its whole wire and is routed again from end to end, which
# moves the wires around it far from the patch and changes the coupling of
# paths that the patch never touched. A net whose pins reach more than the
# local margin beyond the patch it crosses is therefore protected too, so
# that only nets local to a patch are routed again.
set long_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [$net getWire] eq "NULL"
      || [dict exists $protected_nets [$net getName]]} {
    continue
  }
  set nx0 1e12
  set ny0 1e12
  set nx1 -1e12
  set ny1 -1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set nx0 [expr {min($nx0, [um [$box xMin]])}]
    set ny0 [expr {min($ny0, [um [$box yMin]])}]
    set nx1 [expr {max($nx1, [um [$box xMax]])}]
    set ny1 [expr {max($ny1, [um [$box yMax]])}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set nx0 [expr {min($nx0, [um [$box xMin]])}]
    set ny0 [expr {min($ny0, [um [$box yMin]])}]
    set nx1 [expr {max($nx1, [um [$box xMax]])}]
    set ny1 [expr {max($ny1, [um [$box yMax]])}]
  }
  if {$nx0 > $nx1} {
    continue
  }
  foreach patch $patches {
    lassign [dict get $patch box] x0 y0 x1 y1
    if {$nx1 < $x0 || $nx0 > $x1 || $ny1 < $y0 || $ny0 > $y1} {
      continue
    }
    set margin $eco(local_margin)
    if {$nx0 < $x0 - $margin || $nx1 > $x1 + $margin || $ny0 < $y0 - $margin || $ny1 > $y1 + $margin} {
      dict set protected_nets [$net getName] 1
      incr long_nets
      break
    }
  }
}
puts "eco: $long_nets nets that reach beyond their patch protected as well"

# Shapes of the protected nets' wires on the signal layers, by layer in 10 um
# buckets.
set protect_bucket 10.0
set protect_shape [odb::dbShape]
set protect_walk [odb::dbWireShapeItr]
foreach name [dict keys $protected_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  $protect_walk begin [$net getWire]
  while {[$protect_walk next $protect_shape]} {
    if {[$protect_shape isVia]} {
      set via [$protect_shape getTechVia]
      if {$via eq "NULL"} {
        set via [$protect_shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$protect_shape getTechLayer] getName]]
    }
    set box [list [um [$protect_shape xMin]] [um [$protect_shape yMin]] [um [$protect_shape xMax]] [um [$protect_shape yMax]]]
    lassign $box bx0 by0 bx1 by1
    foreach layer $layers {
      for {set i [expr {int(floor(($bx0 - 1) / $protect_bucket))}]} {$i <= int(floor(($bx1 + 1) / $protect_bucket))} {incr i} {
        for {set j [expr {int(floor(($by0 - 1) / $protect_bucket))}]} {$j <= int(floor(($by1 + 1) / $protect_bucket))} {incr j} {
          lappend protected_shapes($layer,$i,$j) $box
        }
      }
    }
  }
}

# True where any of the boxes, each {layer box}, would cut a protected wire.
proc cuts_protected {boxes} {
  global protected_shapes protect_bucket eco
  foreach item $boxes {
    lassign $item layer box
    lassign $box bx0 by0 bx1 by1
    for {set i [expr {int(floor($bx0 / $protect_bucket))}]} {$i <= int(floor($bx1 / $protect_bucket))} {incr i} {
      for {set j [expr {int(floor($by0 / $protect_bucket))}]} {$j <= int(floor($by1 / $protect_bucket))} {incr j} {
        if {![info exists protected_shapes($layer,$i,$j)]} {
          continue
        }
        foreach wire_box $protected_shapes($layer,$i,$j) {
          if {[overlaps $box $wire_box $eco(protect_halo)]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# EXISTING GRID
# Straps of the strap width on the two top metals, rails on Metal1, and
# Metal5 straps over the SRAMs, by net.
set strap_dbu [dbu $grid(strap_width)]
foreach net {VDD VSS} {
  set straps(TopMetal1,$net) {}
  set straps(TopMetal2,$net) {}
  set rails($net) {}
  set sram_straps($net) {}
  set shapes($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]]
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend shapes($net) [list [$layer getName] $box]
        }
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      lappend shapes($net) [list $layer $box]
      set shape [$sbox getWireShapeType]
      if {$shape eq "STRIPE" && $layer eq "TopMetal1" && [$sbox getDX] == $strap_dbu} {
        lappend straps(TopMetal1,$net) [um [$sbox xCenter]]
      } elseif {$shape eq "STRIPE" && $layer eq "TopMetal2" && [$sbox getDY] == $strap_dbu} {
        lappend straps(TopMetal2,$net) [um [$sbox yCenter]]
      } elseif {$shape eq "FOLLOWPIN" && $layer eq "Metal1"} {
        lappend rails($net) $box
      } elseif {$shape eq "STRIPE" && $layer eq "Metal5"} {
        lappend sram_straps($net) $box
      }
    }
  }
  foreach layer {TopMetal1 TopMetal2} {
    if {![llength $straps($layer,$net)]} {
      fail "no $layer strap of $grid(strap_width) um on $net"
    }
  }
}

set srams {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set bbox [$inst getBBox]
    lappend srams [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
  }
}

# The grid's own via definitions, found by the layers they join and the
# crossing they were made for.
proc grid_via {bottom top width height} {
  global block
  foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top
        && [string match "*_${width}_${height}_*" [$via getName]]} {
      return $via
    }
  }
  fail "no via from $bottom to $top for a crossing of $width by $height"
}

set rail_dbu [expr {[dbu $grid(rail_width)]}]
set sram_dbu [expr {[dbu $grid(sram_strap_width)]}]
set stack_vias {}
foreach {lower upper} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal4 Metal4 Metal5 Metal5 TopMetal1} {
  lappend stack_vias [grid_via $lower $upper $strap_dbu $rail_dbu]
}
set sram_via [grid_via Metal5 TopMetal1 $strap_dbu $sram_dbu]
set top_via [grid_via TopMetal1 TopMetal2 $strap_dbu $strap_dbu]

proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] \
      [list [expr {$x + [um [$box xMin]]}] [expr {$y + [um [$box yMin]]}] \
            [expr {$x + [um [$box xMax]]}] [expr {$y + [um [$box yMax]]}]]]
  }
  return $boxes
}

# True where a box would touch a supply shape of the other net on its
# layer. Only the shapes near the patch are searched.
proc near_shapes {box} {
  global shapes
  foreach net {VDD VSS} {
    set found [dict create]
    foreach shape $shapes($net) {
      lassign $shape layer shape_box
      if {[overlaps $box $shape_box 2.0]} {
        dict lappend found $layer $shape_box
      }
    }
    set ::near($net) $found
  }
}

proc clashes {net boxes} {
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  foreach item $boxes {
    lassign $item layer box
    if {![dict exists $::near($other) $layer]} {
      continue
    }
    foreach shape_box [dict get $::near($other) $layer] {
      if {[overlaps $box $shape_box 1.0]} {
        return 1
      }
    }
  }
  return 0
}

# NEW STRAPS AND VIAS
# A new strap goes halfway between two neighbours on its layer and takes
# the net of the left or lower one, so the nets keep alternating. A new
# TopMetal1 strap reaches the Metal1 rails of its net through a via stack,
# and over an SRAM only the Metal5 straps there. Where it crosses a
# TopMetal2 strap of its net, old or new, a TopVia2 array joins them.
proc midpoints {layer low high} {
  global straps
  set all {}
  foreach net {VDD VSS} {
    foreach position $straps($layer,$net) {
      lappend all [list $position $net]
    }
  }
  set all [lsort -real -index 0 -unique $all]
  set found {}
  foreach left [lrange $all 0 end-1] right [lrange $all 1 end] {
    set middle [snap [expr {([lindex $left 0] + [lindex $right 0]) / 2.0}]]
    if {$middle > $low && $middle < $high} {
      lappend found [list $middle [lindex $left 1]]
    }
  }
  return $found
}

proc in_sram {box} {
  global srams
  foreach sram $srams {
    if {[overlaps $box $sram]} {
      return 1
    }
  }
  return 0
}

proc add_sbox {net layer box} {
  global block tech
  set swire [lindex [[$block findNet $net] getSWires] 0]
  lassign $box x0 y0 x1 y1
  odb::dbSBox_create $swire [$tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}

# Patches may overlap, so a via already placed is not placed again.
proc add_via {net via x y} {
  global block placed_vias
  set key [list $net [$via getName] [dbu $x] [dbu $y]]
  if {[info exists placed_vias($key)]} {
    return 0
  }
  set placed_vias($key) 1
  set swire [lindex [[$block findNet $net] getSWires] 0]
  odb::dbSBox_create $swire $via [dbu $x] [dbu $y] STRIPE
  return 1
}

set half [expr {$grid(strap_width) / 2.0}]
set additions {}
set skipped 0
set protected_skips 0
foreach patch $patches {
  lassign [dict get $patch box] x0 y0 x1 y1
  set name [dict get $patch name]
  set columns [midpoints TopMetal1 [expr {$x0 + $half}] [expr {$x1 - $half}]]
  set lines [midpoints TopMetal2 [expr {$y0 + $half}] [expr {$y1 - $half}]]
  near_shapes [dict get $patch box]

  foreach column $columns {
    lassign $column x net
    set box [list [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
    if {[clashes $net [list [list TopMetal1 $box]]]} {
      incr skipped
      continue
    }
    add_sbox $net TopMetal1 $box
    lappend additions [list $name $net strap TopMetal1 $box]
    foreach rail $rails($net) {
      set y [expr {([lindex $rail 1] + [lindex $rail 3]) / 2.0}]
      if {$y < $y0 || $y > $y1 || [lindex $rail 0] > $x - $half || [lindex $rail 2] < $x + $half} {
        continue
      }
      set boxes {}
      foreach via $stack_vias {
        set boxes [concat $boxes [via_boxes $via $x $y]]
      }
      if {[in_sram [list [expr {$x - $half}] $y [expr {$x + $half}] $y]] || [clashes $net $boxes]} {
        incr skipped
        continue
      }
      if {[cuts_protected $boxes]} {
        incr protected_skips
        continue
      }
      set fresh 0
      foreach via $stack_vias {
        incr fresh [add_via $net $via $x $y]
      }
      if {!$fresh} {
        continue
      }
      lappend additions [list $name $net stack Metal1-TopMetal1 [list $x $y] $boxes]
    }
    foreach sram_strap $sram_straps($net) {
      set y [expr {([lindex $sram_strap 1] + [lindex $sram_strap 3]) / 2.0}]
      if {$y < $y0 || $y > $y1 || [lindex $sram_strap 0] > $x - $half || [lindex $sram_strap 2] < $x + $half} {
        continue
      }
      set boxes [via_boxes $sram_via $x $y]
      if {[clashes $net $boxes]} {
        incr skipped
        continue
      }
      if {[cuts_protected $boxes]} {
        incr protected_skips
        continue
      }
      if {![add_via $net $sram_via $x $y]} {
        continue
      }
      lappend additions [list $name $net stack Metal5-TopMetal1 [list $x $y] $boxes]
    }
  }

  foreach line $lines {
    lassign $line y net
    set box [list $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]]
    if {[clashes $net [list [list TopMetal2 $box]]]} {
      incr skipped
      continue
    }
    add_sbox $net TopMetal2 $box
    lappend additions [list $name $net strap TopMetal2 $box]
  }

  # Joints between the patch's straps of one net, where one of the two is
  # the patch's own new strap.
  foreach net {VDD VSS} {
    set new_x [lmap item $additions {
      if {[lrange $item 0 3] ne [list $name $net strap TopMetal1]} continue
      expr {([lindex $item 4 0] + [lindex $item 4 2]) / 2.0}
    }]
    set new_y [lmap item $additions {
      if {[lrange $item 0 3] ne [list $name $net strap TopMetal2]} continue
      expr {([lindex $item 4 1] + [lindex $item 4 3]) / 2.0}
    }]
    foreach x [concat $straps(TopMetal1,$net) $new_x] {
      if {$x < $x0 + $half || $x > $x1 - $half} {
        continue
      }
      foreach y [concat $straps(TopMetal2,$net) $new_y] {
        if {$y < $y0 + $half || $y > $y1 - $half || ($x ni $new_x && $y ni $new_y)} {
          continue
        }
        if {![add_via $net $top_via $x $y]} {
          continue
        }
        lappend additions [list $name $net joint TopMetal1-TopMetal2 [list $x $y] [via_boxes $top_via $x $y]]
      }
    }
  }
}
puts "eco: [llength $additions] straps, stacks and joints added in [llength $patches] patches, $skipped left out where the other net lies, $protected_skips where a protected wire lies"

# TRACK COST
# Tracks of the signal layers that a new via stack's metal covers, and the
# length of track lost. The top metals carry no signal.
proc track_lines {layer} {
  global block tech
  set track_grid [$block findTrackGrid [$tech findLayer $layer]]
  if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
    set lines [$track_grid getGridX]
  } else {
    set lines [$track_grid getGridY]
  }
  return [lmap line $lines {um $line}]
}

set signal_layers {Metal2 Metal3 Metal4 Metal5}
foreach layer $signal_layers {
  set track_at($layer) [track_lines $layer]
  set vertical($layer) [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
  set spacing($layer) [um [[$tech findLayer $layer] getSpacing]]
  set width($layer) [um [[$tech findLayer $layer] getWidth]]
}
set cost [open $out/track_cost.rpt w]
puts $cost "# patch  net  item  layers  tracks_blocked (Metal2 Metal3 Metal4 Metal5)  track_length_um (same)"
set totals [dict create]
foreach addition $additions {
  lassign $addition name net kind layers where boxes
  if {$kind eq "strap"} {
    puts $cost [format "%-6s %-4s strap %-9s {%s} 0 0 0 0  0 0 0 0" $name $net $layers [lmap value $where {format %.2f $value}]]
    continue
  }
  set counts {}
  set lengths {}
  foreach layer $signal_layers {
    set count 0
    set length 0.0
    # The two vias that meet on a layer give one pad: their outline.
    set pads [lmap item $boxes {if {[lindex $item 0] ne $layer} continue; lindex $item 1}]
    if {[llength $pads]} {
      set pads [list [list \
        [tcl::mathfunc::min {*}[lmap pad $pads {lindex $pad 0}]] [tcl::mathfunc::min {*}[lmap pad $pads {lindex $pad 1}]] \
        [tcl::mathfunc::max {*}[lmap pad $pads {lindex $pad 2}]] [tcl::mathfunc::max {*}[lmap pad $pads {lindex $pad 3}]]]]
    }
    foreach box $pads {
      lassign $box bx0 by0 bx1 by1
      set reach [expr {$spacing($layer) + $width($layer) / 2.0}]
      if {$vertical($layer)} {
        lassign [list $bx0 $bx1 [expr {$by1 - $by0}]] low high along
      } else {
        lassign [list $by0 $by1 [expr {$bx1 - $bx0}]] low high along
      }
      foreach line $track_at($layer) {
        if {$line > $low - $reach && $line < $high + $reach} {
          incr count
          set length [expr {$length + $along + 2 * $spacing($layer)}]
        }
      }
    }
    lappend counts $count
    lappend lengths [format %.1f $length]
    dict set totals $name $layer tracks [expr {[dict exists $totals $name $layer tracks] ? [dict get $totals $name $layer tracks] + $count : $count}]
    dict set totals $name $layer length [expr {[dict exists $totals $name $layer length] ? [dict get $totals $name $layer length] + $length : $length}]
  }
  puts $cost [format "%-6s %-4s %-5s %-19s {%.2f %.2f} %s  %s" $name $net $kind $layers {*}$where [join $counts] [join $lengths]]
}
puts $cost "# totals by patch: layer tracks length_um share_of_the_patch's_track_length_pct"
foreach patch $patches {
  set name [dict get $patch name]
  if {![dict exists $totals $name]} {
    continue
  }
  lassign [dict get $patch box] x0 y0 x1 y1
  set line $name
  dict for {layer figures} [dict get $totals $name] {
    if {$vertical($layer)} {
      set inside [llength [lmap track $track_at($layer) {if {$track < $x0 || $track > $x1} continue; set track}]]
      set available [expr {$inside * ($y1 - $y0)}]
    } else {
      set inside [llength [lmap track $track_at($layer) {if {$track < $y0 || $track > $y1} continue; set track}]]
      set available [expr {$inside * ($x1 - $x0)}]
    }
    append line [format "  %s %d %.1f %.2f" $layer [dict get $figures tracks] [dict get $figures length] \
      [expr {100.0 * [dict get $figures length] / $available}]]
  }
  puts $cost $line
}
close $cost

# CLOCK CELLS
# Clock buffers and gates of a patch that stand within the spread reach of
# another are pushed away from the patch's worst point by a few rows, and
# legalized with every other cell locked. A move shifts the clock's arrival
# at every register below the cell, which takes margin from a launch or a
# capture there, so a cell moves only where each register, memory and clock
# gate that it or its driver clocks lies at least the clock window above
# its class's worst end, setup and hold, as launch and as capture, in
# sign-off's timing of the routed layout at both grades (ECO_SINK_MARGINS).
# A sink that no timed end names keeps its cell too. Sign-off reports only the worst path
# into each end, so a register's launch margin counts those paths alone.
# The registers at both ends of the other paths into an end near its
# class's worst are protected registers, and those keep their clock cells.
set sink_margin [dict create]
foreach file $::env(ECO_SINK_MARGINS) {
  set in [open $file]
  set read 0
  foreach line [split [read $in] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 5} {
      fail "unread line in $file: $line"
    }
    set name [string map {\\ {}} [lindex $line 0]]
    foreach value [lrange $line 1 end] role {launch launch capture capture} side {setup hold setup hold} {
      if {$value eq "-"} {
        continue
      }
      if {![string is double -strict $value]} {
        fail "unread margin in $file: $line"
      }
      if {![dict exists $sink_margin $name] || $value < [lindex [dict get $sink_margin $name] 0]} {
        dict set sink_margin $name [list $value "$role $side [file tail $file]"]
      }
    }
    incr read
  }
  close $in
  if {!$read} {
    fail "no sink margin in $file"
  }
}

set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
proc clock_cell {inst} {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  return [expr {$output ne "" && [$output getSigType] eq "CLOCK" && ![$inst isBlock]
                && [[$inst getMaster] getType] eq "CORE"}]
}

# The registers, memories and clock gates that a clock cell clocks, through
# buffers and inverters.
proc clocked_insts {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[clock_cell $next]} {
        lappend result [$next getName] {*}[clocked_insts $next]
      } else {
        lappend result [$next getName]
      }
    }
  }
  return $result
}

proc clocks_protected {inst} {
  global protected_registers
  foreach name [clocked_insts $inst] {
    if {[dict exists $protected_registers $name]} {
      return 1
    }
  }
  return 0
}

# A moved cell's input net is routed again too, which shifts the clock at
# every sink of the cell that drives it, so those sinks count as well.
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal] && [clock_cell [$source getInst]]} {
        return [$source getInst]
      }
    }
  }
  return $inst
}

# The sink of a clock cell or of its driver nearest its class's worst end,
# with its margin.
proc nearest_sink {inst} {
  global sink_margin
  set nearest {}
  set timed 0
  set sinks [lsort -unique [clocked_insts [clock_driver $inst]]]
  foreach name $sinks {
    set key [string map {\\ {}} $name]
    if {[dict exists $sink_margin $key]} {
      lassign [dict get $sink_margin $key] margin what
      if {![llength $nearest] || $margin < [lindex $nearest 0]} {
        set nearest [list $margin $key $what]
      }
      incr timed
    } elseif {![clock_cell [[ord::get_db_block] findInst $name]]} {
      return [list -inf $key untimed [llength $sinks]]
    }
  }
  if {!$timed} {
    return [list -inf - untimed [llength $sinks]]
  }
  return [concat $nearest [llength $sinks]]
}

# Patches can overlap. A cell pushed out of one patch into another adds its
# current there (release 1.4's first build raised the next patch's worst
# drop by 1 uV that way), so such a cell keeps its place.
proc toward_patch {own x y} {
  global patches
  foreach patch $patches {
    if {[dict get $patch name] ne [dict get $own name]
        && [overlaps [dict get $patch box] [list $x $y $x $y]]} {
      return [dict get $patch name]
    }
  }
  return ""
}

set moved {}
set movable {}
set clock_protected 0
set clock_near 0
set clock_toward 0
set candidates [open $out/clock_candidates.rpt w]
puts $candidates "# patch  cell  master  sinks  nearest_margin_ns  nearest_sink  as  decision"
foreach patch $patches {
  lassign [dict get $patch box] x0 y0 x1 y1
  set cx [dict get $patch x]
  set cy [dict get $patch y]
  set cells {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] ix iy
    set ix [um $ix]
    set iy [um $iy]
    if {$ix < $x0 || $ix > $x1 || $iy < $y0 || $iy > $y1 || $inst in $movable || ![clock_cell $inst]
        || [untouchable $inst]} {
      continue
    }
    foreach spot [dict get $patch spots] {
      if {hypot($ix - [lindex $spot 2], $iy - [lindex $spot 3]) < $eco(spread_zone)} {
        lappend cells [list [expr {hypot($ix - $cx, $iy - $cy)}] $inst $ix $iy]
        break
      }
    }
  }
  set kept {}
  foreach cell [lsort -real -index 0 $cells] {
    lassign $cell distance inst ix iy
    set crowded 0
    foreach other $kept {
      if {hypot($ix - [lindex $other 0], $iy - [lindex $other 1]) < $eco(spread_reach)} {
        set crowded 1
        break
      }
    }
    if {!$crowded} {
      lappend kept [list $ix $iy]
      continue
    }
    lassign [nearest_sink $inst] margin sink what count
    set line [format "%-6s %-40s %-16s %5d %8s %s {%s}" [dict get $patch name] [$inst getName] \
      [[$inst getMaster] getName] $count [expr {$margin eq "-inf" ? $margin : [format %.4f $margin]}] $sink $what]
    if {$margin < $eco(clock_window)} {
      puts $candidates "$line near"
      lappend kept [list $ix $iy]
      incr clock_near
      continue
    }
    if {[clocks_protected $inst]} {
      puts $candidates "$line protected"
      lappend kept [list $ix $iy]
      incr clock_protected
      continue
    }
    set step [expr {$eco(spread_rows) * $row_height * ($iy >= $cy ? 1 : -1)}]
    set ty [expr {$iy + $step}]
    set toward [toward_patch $patch $ix $ty]
    if {$toward ne ""} {
      puts $candidates "$line toward $toward"
      lappend kept [list $ix $iy]
      incr clock_toward
      continue
    }
    puts $candidates "$line moved"
    lappend kept [list $ix $ty]
    lappend moved [list [dict get $patch name] $inst $ix $iy $ty]
    lappend movable $inst
  }
}

close $candidates

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ($inst ni $movable || [untouchable $inst])} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach item $moved {
  lassign $item name inst ix iy ty
  $inst setLocation [dbu $ix] [dbu $ty]
}
detailed_placement -max_displacement $eco(max_displacement)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Legalizing can put a cell back where it stood, and it then counts as kept.
set returned 0
set moved [lmap item $moved {
  lassign $item name inst ix iy
  lassign [$inst getLocation] nx ny
  if {$nx == [dbu $ix] && $ny == [dbu $iy]} {
    incr returned
    continue
  }
  set item
}]
set moves [open $out/clock_moves.rpt w]
puts $moves "# patch  cell  master  from_um  to_um"
foreach item $moved {
  lassign $item name inst ix iy ty
  lassign [$inst getLocation] nx ny
  puts $moves [format "%-6s %-40s %-16s (%.2f %.2f) (%.2f %.2f)" $name [$inst getName] [[$inst getMaster] getName] \
    $ix $iy [um $nx] [um $ny]]
}
close $moves
puts "eco: [llength $moved] clock cells spread, $clock_near kept where a sink lies within $eco(clock_window) ns\
  of its class's worst, $clock_protected where they clock a protected register, $clock_toward that would enter\
  another patch, $returned put back by legalizing"

# The sign-off configuration of the ECO must list the moved cells under
# [frozen] except; this is that list, to paste.
set frozen [open $out/frozen_except.toml w]
puts $frozen "except = \["
foreach name [lsort [lmap item $moved {[lindex $item 1] getName}]] {
  puts $frozen "  \"$name\","
}
puts $frozen "\]"
close $frozen

# NETS TO REROUTE
# Every signal net with a wire or via on a layer where a new via stack or
# strap now lies, and every net of a moved cell, loses its wires.
proc new_boxes {} {
  global additions
  set found {}
  foreach addition $additions {
    lassign $addition name net kind layers where boxes
    if {$kind eq "strap"} {
      lappend found [list $layers $where]
    } else {
      set found [concat $found $boxes]
    }
  }
  return $found
}

# The new boxes are filed by layer in 10 um buckets.
set bucket 10.0
foreach item [new_boxes] {
  lassign $item layer box
  lassign $box bx0 by0 bx1 by1
  for {set i [expr {int(floor(($bx0 - 1) / $bucket))}]} {$i <= int(floor(($bx1 + 1) / $bucket))} {incr i} {
    for {set j [expr {int(floor(($by0 - 1) / $bucket))}]} {$j <= int(floor(($by1 + 1) / $bucket))} {incr j} {
      lappend buckets($layer,$i,$j) $box
    }
  }
}
proc cuts_new_metal {layers box} {
  global buckets bucket
  lassign $box bx0 by0 bx1 by1
  foreach layer $layers {
    for {set i [expr {int(floor($bx0 / $bucket))}]} {$i <= int(floor($bx1 / $bucket))} {incr i} {
      for {set j [expr {int(floor($by0 / $bucket))}]} {$j <= int(floor($by1 / $bucket))} {incr j} {
        if {![info exists buckets($layer,$i,$j)]} {
          continue
        }
        foreach blocked_box $buckets($layer,$i,$j) {
          if {[overlaps $box $blocked_box 0.25]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

set bounds {}
foreach patch $patches {
  lappend bounds [dict get $patch box]
}
set touched [dict create]
set shape [odb::dbShape]
set shapes_walk [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set wire_box [$wire getBBox]
  set close 0
  foreach bound $bounds {
    if {[overlaps [list [um [$wire_box xMin]] [um [$wire_box yMin]] [um [$wire_box xMax]] [um [$wire_box yMax]]] $bound 2.0]} {
      set close 1
      break
    }
  }
  if {!$close} {
    continue
  }
  $shapes_walk begin $wire
  while {[$shapes_walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    set box [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
    if {[cuts_new_metal $layers $box]} {
      dict set touched [$net getName] cut
      break
    }
  }
}
foreach item $moved {
  foreach iterm [[lindex $item 1] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] moved
    }
  }
}
puts "eco: [dict size $touched] nets to reroute"

# ROUTING
global_route -congestion_report_file $out/congestion.rpt
global_route -start_incremental
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
connect_supplies
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -or_seed $route(seed)
set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas > 0} {
  repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
  connect_supplies
  detailed_route -output_drc $out/route_drc.rpt -or_seed $route(seed)
  set antennas [check_antennas -report_file $out/antenna.rpt]
}

# FILLERS
filler_placement $route(fillers)
connect_supplies
tee -variable legality "check_placement -verbose"
if {[regexp {(?i)violat|overlap|illegal|not placed|unplaced} $legality]} {
  fail "placement is not legal:\n$legality"
}
drt::check_drc -output_file $out/drc.rpt
set markers [count_congestion $out/drc.rpt]

# RESULTS
if {[untouchable_cells] ne $untouched} {
  fail "a spare or tie cell was moved, resized or removed"
}
write_def $out/$top.def
write_verilog $out/$top.v
write_db $out/$top.odb
set rerouted [open $out/rerouted.rpt w]
dict for {name reason} $touched {
  puts $rerouted "$name $reason"
}
close $rerouted

foreach {layer ohms} $route(cut_ohms) {
  [$tech findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $out/$top.spef
read_spef $out/$top.spef
report_figures $out/figures.rpt
report_timing $out
report_ddr_window $out
report_modes $out/modes.rpt $::env(MODE_SDC)

set summary [open $out/eco.rpt w]
puts $summary "patches [llength $patches]"
puts $summary "additions [llength $additions]"
puts $summary "left_out $skipped"
puts $summary "protected_ends $listed"
puts $summary "protected_nets [dict size $protected_nets]"
puts $summary "left_out_protected $protected_skips"
puts $summary "clock_cells_near $clock_near"
puts $summary "clock_cells_kept $clock_protected"
puts $summary "clock_cells_toward $clock_toward"
puts $summary "clock_cells_moved [llength $moved]"
puts $summary "nets_rerouted [dict size $touched]"
puts $summary "route_drc $markers"
puts $summary "antenna_violations $antennas"
close $summary
puts [exec cat $out/eco.rpt]
if {$markers > 0 || $antennas > 0} {
  fail "the ECO left $markers router markers and $antennas antenna violations"
}

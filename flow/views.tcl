set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

set layout $::env(VIEWS_LAYOUT)
set views_dir $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set corner $::env(VIEWS_CORNER)

# One corner a session. With several loaded, a generated clock's latency and a
# timing model's clock-to-output mix the libraries of two corners.
set views [lsearch -inline -exact -index 0 [lmap {name cells pads} $clock(report_corners) {list $name $cells $pads}] $corner]
if {$views eq ""} {
  fail "no corner $corner in [lmap {name cells pads} $clock(report_corners) {set name}]"
}
set kit(corners) $views

read_views
if {$step eq "mode"} {
  read_verilog $layout.v
  link_design $top
} else {
  read_def $layout.def
}
set ::clock_tree_built 1

# MODE CONSTRAINTS
# Each mode is read alone and written back flat, with the propagated clocks
# of the routed chip.
if {$step eq "mode"} {
  set mode $::env(VIEWS_MODE)
  foreach sdc $::env(VIEWS_SDC) {
    read_constraints $sdc
  }
  set sdc_file $views_dir/${top}_$mode.sdc
  write_sdc -digits 4 $sdc_file

  # write_sdc names cells of the library it read, and the file serves every
  # corner, so the library's name becomes a wildcard.
  set handle [open $sdc_file r]
  set text [read $handle]
  close $handle
  regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
  set handle [open $sdc_file w]
  puts -nonewline $handle $text
  close $handle
  exit
}

# EXTRACTION
# The extraction rules have one model, so the chip is extracted once and
# each corner scales the wire capacitance of that SPEF, as sign-off does.
if {$step eq "extract"} {
  foreach {layer ohms} $route(cut_ohms) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
  write_spef $views_dir/work/$top.spef

  # ABSTRACT
  # Every pad of the ring must be a pin of the abstract. The layout gives the
  # core supplies' bond pads as ports, all but the west edge's VDD and VSS, so
  # each bond pad without one gets it here.
  set block [ord::get_db_block]
  set top_layer [[ord::get_db_tech] findLayer TopMetal2]
  foreach {net_name master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
    set bterm [$block findBTerm $net_name]
    if {$bterm == "NULL"} {
      fail "no port $net_name"
    }
    set ports {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend ports [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set bond [$block findInst IO_BOND_[$inst getName]]
      if {$bond == "NULL"} {
        fail "pad [$inst getName] has no bond pad"
      }
      set box [$bond getBBox]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$shape in $ports} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_layer {*}$shape
      $pin setPlacementStatus FIRM
    }
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  exit
}

# CORNER VIEWS
foreach sdc $::env(VIEWS_SDC) {
  read_constraints $sdc
}
set_layer_values

set scale [dict get $::env(VIEWS_WIRE_SCALE) $corner]
set extracted [open $views_dir/work/$top.spef r]
set scaled [open $views_dir/${top}_$corner.spef w]
set found 0
while {[gets $extracted line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    set line [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
    set found 1
    puts $scaled $line
    break
  }
  puts $scaled $line
}
if {!$found} {
  fail "no C_UNIT line in $views_dir/work/$top.spef"
}
fcopy $extracted $scaled
close $extracted
close $scaled
read_spef $views_dir/${top}_$corner.spef

puts [format "views %s: setup wns %.3f ns, hold wns %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -digits 3 -format end -group_path_count 5
write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib
write_sdf -digits 4 -compute_unused_arcs $views_dir/${top}_$corner.sdf

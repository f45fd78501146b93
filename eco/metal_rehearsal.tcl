# METAL-ONLY REHEARSAL
# Flips one bit of the revision's metal field on a copy of the delivered
# layout, in metal and vias alone: the bit's net leaves its tie-low cell for
# the tie-high one beside it, through two spare inverters of the nearest
# cluster, which keep the new value. No cell is added, removed or moved.
source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_dir/pdn.tcl

set out $::env(STAGE_DIR)
file mkdir $out
set bit $::env(REHEARSAL_BIT)

read_views
read_def $::env(REHEARSAL_START)
set_layer_values
keep_spare_cells
set_routing_layers -signal $kit(signal_layers) -clock $clock(trunk_layers)
set block [ord::get_db_block]

proc pin_of {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  fail "[$inst getName] has no pin $name"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# THE BIT
set prefix "u_register_file.g_metal_revision\[$bit\].u_option"
set low [$block findInst $prefix.u_low]
set high [$block findInst $prefix.u_high]
if {$low eq "NULL" || $high eq "NULL"} {
  fail "no tie pair for metal revision bit $bit"
}
set low_pin [pin_of $low L_LO]
set high_pin [pin_of $high L_HI]
set bit_net [$low_pin getNet]
set high_net [$high_pin getNet]
if {$bit_net eq "NULL" || ($high_net ne "NULL" && [llength [$high_net getITerms]] != 1)} {
  fail "bit $bit is not on its tie-low cell with the tie-high cell open"
}
set sinks [lsearch -all -inline -not -exact [$bit_net getITerms] $low_pin]
puts "rehearsal: bit $bit on net [$bit_net getName], [llength $sinks] loads"

# NEAREST CLUSTER
# The cluster whose two small inverters lie nearest the tie pair.
lassign [centre $low] x y
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9x]+_\d+)_inv_1_0$} [$inst getName] -> cluster]} {
    continue
  }
  lassign [centre $inst] ix iy
  set distance [expr {hypot($ix - $x, $iy - $y)}]
  if {$best eq "" || $distance < [lindex $best 1]} {
    set best [list $cluster $distance]
  }
}
if {$best eq ""} {
  fail "no spare cluster in the layout"
}
set cluster [lindex $best 0]
set first [$block findInst ${cluster}_inv_1_0]
set second [$block findInst ${cluster}_inv_1_1]
if {$second eq "NULL"} {
  fail "cluster $cluster has one small inverter"
}
puts "rehearsal: cluster $cluster, [format %.1f [ord::dbu_to_microns [expr {round([lindex $best 1])}]]] um from the tie pair"

# NEW CONNECTIONS
# Tie-high to the first inverter, the first to the second, the second to the
# bit's loads. The inverters' inputs leave their spare tie nets. The cells
# and nets that change lose their dont_touch for the edit alone.
set changed [list $low $high $first $second]
foreach inst $changed {
  unset_dont_touch [$inst getName]
}
foreach iterm [concat [$first getITerms] [$second getITerms]] {
  if {[$iterm getNet] ne "NULL"} {
    unset_dont_touch [[$iterm getNet] getName]
  }
}
unset_dont_touch [$bit_net getName]
if {$high_net ne "NULL"} {
  unset_dont_touch [$high_net getName]
}
set touched [list $bit_net]
foreach inverter [list $first $second] {
  set input [pin_of $inverter A]
  set tie_net [$input getNet]
  if {$tie_net eq "NULL" || ![string match spare_* [$tie_net getName]] || [[pin_of $inverter Y] getNet] ne "NULL"} {
    fail "[$inverter getName] is not an unused spare"
  }
  $input disconnect
  lappend touched $tie_net
}
if {$high_net eq "NULL"} {
  set high_net [odb::dbNet_create $block "metal_revision_${bit}_high"]
  $high_pin connect $high_net
}
[pin_of $first A] connect $high_net
set middle_net [odb::dbNet_create $block "metal_revision_${bit}_inverted"]
[pin_of $first Y] connect $middle_net
[pin_of $second A] connect $middle_net
$low_pin disconnect
[pin_of $second Y] connect $bit_net
lappend touched $high_net $middle_net
foreach inst $changed {
  set_dont_touch [$inst getName]
}
foreach net [list $bit_net $high_net $middle_net] {
  set_dont_touch [$net getName]
}

# ROUTING
# Only the touched nets lose their wires; every cell and the fill stay.
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -or_seed $route(seed)

# CHECKS
tee -variable legality "check_placement -verbose"
if {[regexp {(?i)violat|overlap|illegal|not placed|unplaced} $legality]} {
  fail "placement is not legal:\n$legality"
}
set antennas [check_antennas -report_file $out/antenna.rpt]
drt::check_drc -output_file $out/drc.rpt
set markers [count_congestion $out/drc.rpt]
if {$markers || $antennas} {
  fail "$markers router markers and $antennas antenna violations after the rehearsal"
}

write_def $out/$top.def
write_verilog $out/$top.v

# LAYERS
# The metal and via layers of the touched nets' wires, before and after,
# read from the two DEFs: the layers that this change needs.
proc wire_layers {def names} {
  set in [open $def]
  set text [read $in]
  close $in
  set start [string first "\nNETS " $text]
  set layers {}
  foreach name $names {
    set key "\n    - $name "
    set from [string first $key $text $start]
    if {$from < 0} {
      continue
    }
    set to [string first " ;\n" $text $from]
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\w+)} [string range $text $from $to]] {
      lappend layers $layer
    }
    foreach {match via} [regexp -all -inline {\) (Via\w+|TopVia\w+)} [string range $text $from $to]] {
      lappend layers [lindex [split $via _] 0]
    }
  }
  return [lsort -unique $layers]
}
set names [lmap net $touched {$net getName}]
set layers_before [wire_layers $::env(REHEARSAL_START) $names]
set layers_after [wire_layers $out/$top.def $names]

set summary [open $out/rehearsal.rpt w]
puts $summary "bit $bit"
puts $summary "net [$bit_net getName]"
puts $summary "cluster $cluster"
puts $summary "inverters [$first getName] [$second getName]"
puts $summary "nets_routed [llength $touched]"
puts $summary "layers_before $layers_before"
puts $summary "layers_after $layers_after"
close $summary
puts "rehearsal: bit $bit flipped through [$first getName] and [$second getName], [llength $touched] nets routed again"

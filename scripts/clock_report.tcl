set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl

set layout $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)
set clock_name clk_core

# In BIST mode the SRAMs' link-side clock pins run on clk_core too, behind
# their test clock switches; their figures carry the mode's name.
set mode func
if {[info exists ::env(CLOCK_MODE)]} {
  set mode $::env(CLOCK_MODE)
}
set label [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]

# One corner a session, so that no latency mixes the libraries of two.
set views [lsearch -inline -exact -index 0 [lmap {name cells pads} $clock(report_corners) {list $name $cells $pads}] $corner]
if {$views eq ""} {
  fail "no corner $corner in [lmap {name cells pads} $clock(report_corners) {set name}]"
}
set kit(corners) $views

read_views
read_def $layout
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_constraints $sdc
}
set_layer_values

# PARASITICS
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file join $::env(CLOCK_DIR) clock_$corner.spef]
  foreach {layer ohms} $route(cut_ohms) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

# The tree's own delays are measured: derates are margins of the timing,
# not part of the tree.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# SINKS
# Every register and SRAM clock pin that clk_core reaches in this mode;
# all_registers also lists those behind a test clock mux that case analysis
# holds on the other clock. A pin clocked through an odd number of
# inversions counts from the falling source edge, so the earlier of its two
# arrivals is the rising edge's.
set arrivals {}
foreach pin [get_pins -quiet [all_registers -clock $clock_name -clock_pins -edge_triggered]] {
  if {$clock_name ni [lmap source [get_property $pin clocks] {get_full_name $source}]} {
    continue
  }
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set times {}
  foreach time [list $rise $fall] {
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    continue
  }
  lappend arrivals [list [get_full_name $pin] [tcl::mathfunc::min {*}$times]]
}
if {![llength $arrivals]} {
  fail "$clock_name reaches no register in $layout"
}
set arrivals [lsort -real -index 1 $arrivals]
lassign [lindex $arrivals 0] earliest_pin earliest
lassign [lindex $arrivals end] latest_pin latest
set insertion $latest
set skew [expr {$latest - $earliest}]

# REPORT
puts [format "clock: %s at %s in %s mode, %d sinks, %s parasitics" $clock_name $corner $mode [llength $arrivals] $parasitics]
puts [format "clock: earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "clock: latest   %.3f ns at %s" $latest $latest_pin]
puts [format "FIGURE clk_core_insertion_ns_%s %.3f" $label $insertion]
puts [format "FIGURE clk_core_skew_ns_%s %.3f" $label $skew]

set core [micron_box [[ord::get_db_block] getCoreArea]]
lassign $core x0 y0 x1 y1
lassign [cell_areas] cells srams
if {$x1 > $x0 && $y1 > $y0} {
  puts [format "FIGURE utilization_pct %.1f" [expr {100.0 * ($cells + $srams) / (($x1 - $x0) * ($y1 - $y0))}]]
}

set failures {}
if {$insertion > $clock(insertion_limit)} {
  lappend failures [format "insertion %.3f ns over %.1f ns" $insertion $clock(insertion_limit)]
}
if {$skew > $clock(skew_limit)} {
  lappend failures [format "skew %.3f ns over %.1f ns" $skew $clock(skew_limit)]
}
if {[llength $failures]} {
  puts "FAIL clock $label: [join $failures {, }]"
  exit 1
}
puts "PASS clock $label"

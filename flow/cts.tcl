source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/pdn.tcl
source $flow_dir/macros.tcl
source $flow_dir/scan.tcl
source $flow_dir/clock_tree.tcl
source $flow_dir/modes.tcl

set out $::env(STAGE_DIR)
file mkdir $out

read_views
read_def $::env(PLACED_DEF)
set_mode func
foreach sdc [concat $::env(SDC_FILE) $::env(SCAN_SDC)] {
  read_constraints $sdc
}
set_layer_values
keep_spare_cells
set start [clock seconds]

# CLOCK TRUNK
# Falling-edge registers get inverters of their own, so that each is a
# plain sink of its tree.
set block [ord::get_db_block]
repair_clock_inverters
lassign [build_trunk] trunk roots
set link_mux [$block findInst [lindex $clock(test_muxes) 0]]
set ddr_head [build_ddr_leaf [driven_net $link_mux]]
connect_supplies
detailed_placement

# TREES
# The builder works below the taps, below the clock gates, below the test
# clock muxes and below the joins of the FIFO banks' clock switches, which also clock
# the read capture, and keeps the trunk as it stands.
set tree_nets {}
foreach {tap ends} $roots {
  set net [driven_net [lindex $ends 1]]
  set gates [lmap iterm [loads $net] {expr {[clock_gate [$iterm getInst]] ? [$iterm getInst] : [continue]}}]
  if {[llength $gates] == [llength [loads $net]]} {
    foreach gate $gates {
      lappend tree_nets [driven_net $gate]
    }
  } else {
    lappend tree_nets $net
  }
}
foreach name [concat $clock(test_muxes) $clock(memory_joins)] {
  set mux [$block findInst $name]
  if {$mux == "NULL"} {
    fail "no clock mux or join $name"
  }
  lappend tree_nets [driven_net $mux]
}
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
  -sink_clustering_size $clock(fanout) -apply_ndr none {*}$::env(CTS_ARGS)
[$ddr_head findITerm A] connect [driven_net $link_mux]   ;# DDR trunk beside the tree's root
foreach port $clock(early_outputs) {
  clock_early $port
}
early_sram_clocks
early_memory_gate_clocks $clock(memory_mux_lift)
set clock_roots [list [pad_net clk_core p2c] [pad_net clk_link p2c] [pad_net spi_sclk p2c]]
split_wide_clock_nets [clock_tree_nets $clock_roots]
connect_supplies

# TAP BALANCE
# The constraints are read again with the tree built, so that the clocks
# are propagated and the port budgets follow the tree.
set ::clock_tree_built 1
foreach sdc [concat $::env(SDC_FILE) $::env(SCAN_SDC)] {
  read_constraints $sdc
}
balance_taps $roots
delay_capture_taps $roots $clock(capture_registers) $clock(capture_delay)
# Balancing puts delay buffers in front of the FIFO banks' tap, near the
# trunk, and the banks' BIST read clock below that tap then came last of
# every clk_core sink in BIST mode. Its gates climb again by one step only:
# four steps took them past the tap's own levels on another placement, and
# the banks' B port clock then came 0.86 ns ahead of the latest sink.
early_memory_gate_clocks $clock(memory_gate_relift)
detailed_placement
connect_supplies

# TRUNK WIRES
# The trunk, the taps and the delay buffers in front of them get twice the
# width and spacing, and later repairs leave their buffers alone. Clock nets
# that reach no register, the trunk's among them, are routed on Metal4 and
# Metal5.
create_ndr -name clock_trunk -width $clock(trunk_width) -spacing $clock(trunk_spacing)
set trunk_count 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|tap|gate|gates|mux|delay|ddr)_} [$inst getName]]} {
    assign_ndr -ndr clock_trunk -net [[driven_net $inst] getName]
    set_dont_touch [$inst getName]
    incr trunk_count
  }
}
set_routing_layers -signal $kit(signal_layers) -clock $clock(trunk_layers)
puts "clock: $trunk_count trunk, tap and delay nets at twice the width and spacing"
keep_clock_trees $clock_roots
set cts_seconds [expr {[clock seconds] - $start}]

# TIMING REPAIR
# Setup repair runs again behind hold repair. In scan mode hold repair pads
# the scan enable near its root, which costs the falling-edge registers the
# half period that they have.
read_modes $::env(MODE_SDC)
foreach hook $::env(REPAIR_HOOK) {
  source $hook
}
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $clock(hold_margin)
repair_timing -setup -skip_pin_swap
detailed_placement -max_displacement $place(max_displacement)
connect_supplies
tee -variable legality "check_placement -verbose"
if {[regexp {(?i)violat|overlap|illegal|not placed|unplaced} $legality]} {
  fail "placement is not legal:\n$legality"
}
check_supplies

# RESULTS
estimate_parasitics -placement
report_figures $out/figures.rpt
report_spare_cells $out/spares.rpt
report_timing $out
report_ddr_window $out
report_modes $out/modes.rpt $::env(MODE_SDC)
report_failing_ends $out/failing.rpt $::env(MODE_SDC)
report_to $out/clock_tree.rpt "report_clock_latency -digits 3"
write_def $out/$top.def
write_verilog $out/$top.v

set times [open $out/times.rpt w]
puts $times "cts_s $cts_seconds"
puts $times "repair_s [expr {[clock seconds] - $start - $cts_seconds}]"
close $times

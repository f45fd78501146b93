source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/pdn.tcl
source $flow_dir/macros.tcl
source $flow_dir/modes.tcl

set out $::env(STAGE_DIR)
file mkdir $out

read_views
read_def $::env(CTS_DEF)
set_mode func
set ::clock_tree_built 1
foreach sdc [concat $::env(SDC_FILE) $::env(SCAN_SDC)] {
  read_constraints $sdc
}
read_modes $::env(MODE_SDC)
set_layer_values
keep_spare_cells
foreach hook $::env(REPAIR_HOOK) {
  source $hook
}

# Clock nets that reach no register, the trunk's among them, stay on the
# upper layers; the DEF keeps their wide rule, not this.
set_routing_layers -signal $kit(signal_layers) -clock $clock(trunk_layers)

# GLOBAL ROUTE
set start [clock seconds]
set_global_routing_layer_adjustment $kit(signal_layers) $route(layer_adjustment)
file delete $out/congestion.rpt
global_route -congestion_report_file $out/congestion.rpt
set overflow [count_congestion $out/congestion.rpt]
if {$overflow > $route(crowded_edges)} {
  fail "global routing left $overflow crowded edges, see $out/congestion.rpt"
}
puts "route: $overflow crowded edges after global routing"


# ANTENNAS
repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
connect_supplies

# TIMING AT GLOBAL ROUTE
# A long net behind a small driver can break the cells' slew limit once its
# route is known, so the design rules are repaired here before timing.
estimate_parasitics -global_routing
file mkdir $out/global $out/repaired
report_timing $out/global
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $clock(hold_margin)
repair_timing -setup -skip_pin_swap -setup_margin $route(setup_margin)
detailed_placement -max_displacement $place(max_displacement)
connect_supplies
global_route -end_incremental
estimate_parasitics -global_routing
report_timing $out/repaired
set global_seconds [expr {[clock seconds] - $start}]

# DETAILED ROUTE
set start [clock seconds]
detailed_route -output_drc $out/route_drc.rpt -or_seed $route(seed)
set detail_seconds [expr {[clock seconds] - $start}]

# TIMING ON THE ROUTED WIRES
# Long nets read slower once extracted than at global route, so one more
# round of repair runs on the extracted wires, and the router then mends
# the nets that it touched. Extraction takes each cut at the resistance that
# sign-off uses; the platform's RC script gives 2 ohm. Sign-off also times
# the slow corner with more wire capacitance and the fast one with less, so
# setup is repaired on the first and hold on the second.

set start [clock seconds]
foreach {layer ohms} $route(cut_ohms) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $out/${top}_routed.spef
read_spef $out/${top}_routed.spef
file mkdir $out/routed
report_timing $out/routed
lassign $route(wire_scale) slow_scale fast_scale
global_route -start_incremental
read_scaled_spef $out/${top}_routed.spef $slow_scale
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $route(final_setup_margin)
read_scaled_spef $out/${top}_routed.spef $fast_scale
repair_timing -hold -hold_margin $clock(hold_margin)
read_scaled_spef $out/${top}_routed.spef $slow_scale
repair_timing -setup -skip_pin_swap -setup_margin $route(final_setup_margin)
detailed_placement -max_displacement $place(max_displacement)
connect_supplies
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -or_seed $route(seed)
set repair_seconds [expr {[clock seconds] - $start}]

# FILLERS
# Plain fill cells only. The kit's Metal1 rules also pass with decap cells
# in the gaps (runs/29), but the extra rules and LVS have not been run on a
# chip filled with them.
filler_placement $route(fillers)
connect_supplies
tee -variable legality "check_placement -verbose"
if {[regexp {(?i)violat|overlap|illegal|not placed|unplaced} $legality]} {
  fail "placement is not legal:\n$legality"
}

# CHECKS
set antennas [check_antennas -report_file $out/antenna.rpt]
drt::check_drc -output_file $out/drc.rpt
# The checker writes its markers in the form of the congestion report.
set markers [count_congestion $out/drc.rpt]

# RESULTS
# The DEF is written before extraction, which drops the router's patches.
write_def $out/$top.def
write_verilog $out/$top.v
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $out/$top.spef
# Each scene reads its own corner's wire capacitance. These figures still
# load both corners in one session and time the pads by their load tables,
# so the final timing report, one corner a session, gives sign-off's.
foreach mode [concat func [dict keys $::env(MODE_SDC)]] {
  foreach corner {slow fast} scale $route(wire_scale) {
    read_scaled_spef $out/$top.spef $scale [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
  }
}
report_figures $out/figures.rpt
report_spare_cells $out/spares.rpt
report_timing $out
report_ddr_window $out
report_modes $out/modes.rpt $::env(MODE_SDC)
report_failing_ends $out/failing.rpt $::env(MODE_SDC)
report_to $out/wire.rpt "report_wire_length -summary -detailed_route"

set times [open $out/times.rpt w]
puts $times "global_route_s $global_seconds"
puts $times "detailed_route_s $detail_seconds"
puts $times "routed_repair_s $repair_seconds"
puts $times "route_drc $markers"
puts $times "antenna_violations $antennas"
close $times
puts [exec cat $out/times.rpt]

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/pdn.tcl
source $flow_dir/macros.tcl
source $flow_dir/scan.tcl
source $flow_dir/fanout.tcl
source $flow_dir/output_stage.tcl

set out $::env(STAGE_DIR)
file mkdir $out

read_views
read_def $::env(FLOORPLAN_DEF)
read_constraints $::env(SDC_FILE)
set_layer_values
keep_spare_cells

# Synthesis buffers fan-out trees without places; repair builds them again
# from the placement. The names are listed because remove_buffers without
# any strips every buffer, the delay lines of the DDR outputs too.
proc remove_synthesis_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isFixed]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "place: [llength $names] synthesis buffers removed"
}

# GLOBAL PLACEMENT
# A first placement gives the scan flops their places. The chains are
# stitched by those, and a second pass then starts from there with the
# shift nets in view.
set start [clock seconds]
remove_synthesis_buffers
place_read_capture
place_output_stage
guide_units
global_placement -density $place(density) -random_seed $place(seed)
stitch_scan_chains
check_scan_chains
buffer_wide_nets
hold_output_stage
foreach sdc $::env(SCAN_SDC) {
  read_constraints $sdc
}
check_constraints
set driven [expr {$place(timing_driven) ? "-timing_driven" : ""}]
global_placement -incremental {*}$driven -density $place(density) -random_seed $place(seed)
insert_spare_cells
keep_spare_cells
pair_revision_cells
connect_supplies
write_def $out/${top}_global.def
set global_seconds [expr {[clock seconds] - $start}]

# REPAIR AND DETAILED PLACEMENT
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $place(max_displacement)
add_spare_clusters $place(max_displacement)
improve_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement -max_displacement $place(max_displacement)
connect_supplies
tee -variable legality "check_placement -verbose"
if {[regexp {(?i)violat|overlap|illegal|not placed|unplaced} $legality]} {
  fail "placement is not legal:\n$legality"
}
release_read_capture
lock_revision_cells
check_supplies
check_macros

# RESULTS
estimate_parasitics -placement
report_figures $out/figures.rpt
report_spare_cells $out/spares.rpt
report_timing $out
report_scan_enable $out/scan_enable.rpt
write_def $out/$top.def
write_verilog $out/$top.v

# TRIAL ROUTE AND TREE
# Neither is kept. Global routing shows whether the channels and the gap in
# the south block take the wires. The DDR outputs are judged against the
# forwarded clock, whose pad and mux delays ideal clocks leave out, so they
# are timed behind a trial tree.
file delete $out/congestion.rpt
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
set overflow [count_congestion $out/congestion.rpt]
clock_tree_synthesis
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_ddr_window $out
set total_seconds [expr {[clock seconds] - $start}]

set times [open $out/times.rpt w]
puts $times "global_placement_s $global_seconds"
puts $times "placement_s $total_seconds"
puts $times "route_overflow $overflow"
close $times

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/pads.tcl
source $flow_dir/macros.tcl
source $flow_dir/pdn.tcl
source $flow_dir/scan.tcl

set out $::env(STAGE_DIR)
file mkdir $out

read_views
read_verilog $::env(NETLIST)
link_design $top
read_constraints $::env(SDC_FILE)
check_constraints

# DIE AND CORE
# The pad ring sets the die unless a core at the starting utilization needs
# more. The core keeps room for the supply ring inside the pads.
check_pad_lists
set depth [ring_depth]
set margin [expr {$grid(ring_offset) + 2.0 * $grid(ring_width) + $grid(ring_spacing) + $floorplan(ring_clearance)}]
set inside [expr {[ring_die_side] - 2.0 * ($depth + $margin)}]
lassign [cell_areas] cell_area sram_area
set outline [expr {sqrt(($cell_area + $sram_area) / $floorplan(utilization))}]
set core_side [expr {max($inside, $outline)}]
set die_side [expr {ceil($core_side + 2.0 * ($depth + $margin))}]
puts [format "floorplan: ring inside %.1f um, %.0f%% outline %.1f um, die %.0f um" \
  $inside [expr {100 * $floorplan(utilization)}] $outline $die_side]

# The core's corner sits on the cells' pin grid, so the tracks need no offset.
set site [find_site $kit(site)]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set x0 [expr {ceil(($depth + $margin) / $site_width) * $site_width}]
set y0 [expr {ceil(($depth + $margin) / $row_height) * $row_height}]
set x1 [expr {$x0 + floor(($die_side - 2.0 * $x0) / $site_width) * $site_width}]
set y1 [expr {$y0 + floor(($die_side - 2.0 * $y0) / $row_height) * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_side $die_side] -core_area [list $x0 $y0 $x1 $y1] -site $kit(site)
foreach {layer x_pitch y_pitch} $floorplan(tracks) {
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
set_layer_values

# PADS
place_pad_ring
check_supply_abutment

# MACROS
place_srams
cut_rows
block_halos
check_macros

# SCAN
swap_scan_flops

# POWER GRID
build_power_grid
check_supplies

# RESULTS
report_figures $out/figures.rpt
write_def $out/$top.def

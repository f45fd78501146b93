# KIT
set kit(platform) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit(sram_dir) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit(sram) RM_IHPSG13_2P_256x32_c2_bm_bist
set kit(site) CoreSite
set kit(corners) {slow slow_1p08V_125C slow_1p08V_3p0V_125C fast fast_1p32V_m40C fast_1p32V_3p6V_m40C}
set kit(signal_layers) Metal1-Metal5

# FLOORPLAN
set floorplan(utilization) 0.52           ;# starting outline, cells and SRAMs
set floorplan(seal_offset) 70.0           ;# room for the seal ring outside the bond pads
set floorplan(bondpad) bondpad_70x70
set floorplan(corner) sg13g2_Corner
set floorplan(pad) sg13g2_IOPadIn
set floorplan(io_fillers) {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set floorplan(supply_gap_filler) sg13g2_Filler200
set floorplan(ring_clearance) 16.0        ;# core ring to the pads' inner edge
set floorplan(tracks) {
  Metal1 0.48 0.42 Metal2 0.48 0.42 Metal3 0.48 0.42 Metal4 0.48 0.42 Metal5 0.48 0.42
  TopMetal1 2.28 2.28 TopMetal2 4.0 4.0
}

# MACROS
set macros(halo) 40.0
set macros(channel) 80.0                  ;# between the pin edges of a facing pair

# POWER GRID
set grid(ring_width) 10.0
set grid(ring_spacing) 5.0            ;# the kit's TM2.bR: 5 um beside a TopMetal2 line wider than 5 um, over a run of more than 50 um
set grid(ring_offset) 6.0
set grid(rail_width) 0.44
set grid(strap_width) 6.0
set grid(strap_pitch) 75.6
set grid(strap_offset) 13.6
set grid(sram_strap_width) 2.0
set grid(sram_strap_pitch) 10.0          ;# VDD straps stay clear of the ends of the short VDD! bars

# SCAN
set scan(chains) 8
set scan(swap) {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan(synchronizer) {^(.*\.stage)\[\d+\]}  ;# flops of a synchronizer, by their name
set scan(plain) {^u_output_fifo\.u_bank\d\.g_capture_b\.}  ;# the FIFO's read capture, behind the test clock switch

# PLACEMENT
set place(density) 0.60
set place(seed) 1
set place(timing_driven) 0               ;# its repairs chained buffers on the reset nets
set place(max_displacement) 500
set place(north_strip) 250.0             ;# depth of the strip for SPI, registers and BIST
set place(north_units) {u_spi_port.* u_register_file.* u_mbist.*}
set place(east_reach) 300.0              ;# half height of the packer and output register region
set place(east_units) {u_packer.* u_output_link.*}
set output(lane_ports) {
  out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6] out_data[7]
  out_clk out_valid
  out_data[8] out_data[9] out_data[10] out_data[11] out_data[12] out_data[13] out_data[14] out_data[15]
}
set output(lane_reach) 36.0              ;# depth of a lane from the core's east edge, the strip beside the SRAMs
set output(lane_cells_min) 4              ;# the forwarded clock's lane: scan mux, one pair and the copy
set output(trim_cells) {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set output(trim_step) {0.093 0.039}        ;# one step's delay at the slow and fast corners, ns, as measured on the lanes
set output(trim_fast_cell) sg13g2_buf_4   ;# same footprint as the trim cells, faster
set output(trim_fast_step) {0.112 0.040}  ;# delay taken off by one fast step at the slow and fast corners, ns, as measured on a lane
set output(trim_floor) {0.067 0.0}         ;# setup and hold margins that the trim counts from, ns
set place(wide_net) 64                    ;# loads above which a net gets its own tree
set place(fanout) 8                       ;# the cells' fanout limit
set place(tree_buffer) sg13g2_buf_4

# CLOCK TREE
set clock(trunk_buffer) sg13g2_buf_16
set clock(tap_buffer) sg13g2_buf_16
set clock(leaf_buffer) sg13g2_buf_8
set clock(delay_buffer) sg13g2_buf_4
set clock(delay_step) 0.13              ;# one delay buffer at the slow corner, ns
set clock(trunk_step) 600.0             ;# longest wire between two trunk or tap buffers
set clock(fanout) 8
set clock(hold_margin) 0.1              ;# hold slack kept at every end, the SRAM pins' too
set clock(trunk_width) *2               ;# times the layer's own
set clock(trunk_spacing) *2
set clock(trunk_layers) Metal4-Metal5
set clock(test_muxes) {u_link_clock_mux.u_mux u_spi_clock_mux.u_mux}
set clock(memory_joins) {u_output_fifo.u_bank0.g_link_b.u_switch.u_join u_output_fifo.u_bank1.g_link_b.u_switch.u_join}  ;# the FIFO banks' read clocks, which also clock the read capture
set clock(memory_core_gates) {u_output_fifo.u_bank0.g_link_b.u_switch.u_core_gate u_output_fifo.u_bank1.g_link_b.u_switch.u_core_gate}
set clock(switch_gates) {*.u_switch.u_*_gate}  ;# the SRAMs' test clock switch gates, plain sinks of their trees
set clock(ddr_muxes) u_output_link.*.u_mux
set clock(memory_mux_lift) 3            ;# buffers and inverters by which a FIFO bank's BIST read clock may move up its tap
set clock(memory_gate_relift) 1          ;# the same once the taps are balanced
set clock(capture_registers) {^u_mbist\.captured\\?\[}  ;# the BIST read capture (names as the database escapes them)
set clock(capture_delay) 2              ;# delay buffers in front of its taps, about 0.25 ns at the slow corner
set clock(write_only_clocks) {u_output_fifo.u_bank*.u_memory/A_CLK}  ;# SRAM clock pins left on their leaves
set clock(early_outputs) {}             ;# none since spi_miso launches on the rising edge
set clock(insertion_limit) 3.5
set clock(skew_limit) 0.6
set clock(report_corners) {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C
  typical typ_1p20V_25C typ_1p2V_3p3V_25C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C
}

# FINAL TIMING
# One session for each corner and mode, as sign-off reads them: the corner's
# Liberty, and the nominal extraction with its wire capacitance scaled.
set timing(corners) {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C 1.12
  typ typ_1p20V_25C typ_1p2V_3p3V_25C 1.0
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C 0.88
}
set timing(ddr_outputs) {out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6] out_data[7]
  out_data[8] out_data[9] out_data[10] out_data[11] out_data[12] out_data[13] out_data[14] out_data[15] out_valid}
set timing(ddr_clock) out_clk
set timing(sram_outputs) {*/A_DOUT* */B_DOUT*}

# ROUTING
set route(layer_adjustment) 0.0         ;# the channel mouths overflow with any margin
# A few gcells at the SRAM edges have no vertical track, and one net or one
# track too many there is left to the detailed router, whose markers fail the
# stage. More than this points at a floorplan fault.
set route(crowded_edges) 8
set route(setup_margin) 0.2             ;# detailed wiring took up to 0.14 ns from global-route slack
# The last repair, on the extracted wires, aims above zero: sign-off asks
# for 1% of the 150 MHz period beyond the uncertainty, and its extraction
# reads up to 0.16 ns apart from the router's own.
set route(final_setup_margin) 0.15
set route(wire_scale) {1.12 0.88}       ;# wire capacitance at the slow and fast corners, as sign-off reads it
set route(cut_ohms) {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set route(diode) sg13g2_antennanp
set route(antenna_margin) 30            ;# percent kept below the antenna ratios
set route(fillers) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route(seed) 1

# SPARE CELLS
# One cluster on every point of a square grid over the core, moved off the
# SRAMs and their halos to the nearest free rows. A pitch of 200 um leaves
# every logic cell within 141 um of a grid point.
set spare(pitch) 200.0
set spare(reach) 150.0                  ;# farthest logic cell from its nearest cluster
set spare(search) 250.0                 ;# how far a cluster may move off its grid point
set spare(row_width) 24.0               ;# cells of a cluster are stacked in rows this wide
set spare(mix) {
  sg13g2_inv_1 2 sg13g2_inv_4 1 sg13g2_buf_2 1
  sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_dfrbpq_1 2
}
set spare(tie_fanout) 8                 ;# loads of one tie cell, the cells' fanout limit
set spare(high_pins) {RESET_B}          ;# tied high; every other input is tied low
set spare(fill_reach) 135.0             ;# clusters added until placement leaves every cell this near one
set spare(extra_max) 40

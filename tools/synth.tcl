# INPUTS
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $out

set_thread_count $::env(THREADS)

# LIBRARIES
# The cells' library comes first because it sets the time unit. The pads'
# dummy library only adds the corner and filler cells that the timed one lacks.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $platform/lib/sg13g2_io_dummy.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Wires come from the technology LEF, not from the library's wire load model.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# CELLS
# Pads are only instantiated. Scan flops, clock gates, delay cells and the
# hold latch come in by name or later in the flow, never from mapping.
set_dont_use {
  sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
  sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_dlygate* sg13g2_dl*
  sg13g2_antennanp sg13g2_decap* sg13g2_fill*
  sg13g2_dfrbp_2
}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI} -per_port

# REGISTERS
# Registers keep their names, places and polarity, so that the RTL checks and
# the equivalence check can pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top -parameter WINDOW_DEPTH=$::env(WINDOW_DEPTH) -parameter METAL_REVISION=$::env(METAL_REVISION) \
  {*}$::env(RTL_FILES)

# The metal-programmable tie pairs stay whole, the unused side too.
set_dont_touch [get_cells -hierarchical *g_metal_revision*u_option*]

read_sdc -read_dir $::env(SIGNOFF_HELPERS) $::env(SDC_FILE)

synthesize -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 5 -digits 3 > $out/longest_path.rpt
report_estimate > $out/estimate.rpt

write_netlist $out/$top.v

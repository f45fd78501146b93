# MODE
# test_mode puts clk_core on every test clock mux, takes every reset from
# rst_core_n and turns the chain ends onto the outputs. scan_en stays free, so
# shift and capture are both timed. It also opens both clock gates of each
# SRAM's test clock switch, whose two sides then carry clk_core.
set_case_analysis 1 [get_ports test_mode]

# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TESTER
# The tester drives and strobes every pin on clk_core and keeps 40% of the
# period outside the chip each way. clk_link and spi_sclk reach only the
# test clock muxes and take no delay.
set_input_transition 1.0 [all_inputs]
set_input_transition 0.3 [get_ports clk_core]   ;# the pad's slow falling edge would otherwise put the falling-edge port registers 1.3 ns after the rest
set_load 10.0 [all_outputs]

set tester_inputs [get_ports {port*_data* port*_strobe out_ready spi_cs_n spi_mosi rst_link_n bist_en}]
set_input_delay -clock clk_core -max 16.0 $tester_inputs
set_input_delay -clock clk_core -min 0.0 $tester_inputs

# scan_en and rst_core_n change once per pattern and reach the falling-edge
# registers of the output link within half a test period, so the tester sets
# them 4 ns after the edge.
set pattern_inputs [get_ports {scan_en rst_core_n}]
set_input_delay -clock clk_core -max 4.0 $pattern_inputs
set_input_delay -clock clk_core -min 0.0 $pattern_inputs
set_output_delay -clock clk_core -max 16.0 [all_outputs]
set_output_delay -clock clk_core -min 0.0 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SPEED GRADE
# The core clock's period and setup uncertainty are the grade's: 7.299 and
# 0.219 ns at 137 MHz, 6.667 and 0.2 ns at 150 MHz. Each sign-off level's
# configuration and the flow set them; the constraints never guess a grade.
foreach grade_variable {CORE_PERIOD_NS CORE_SETUP_UNCERTAINTY_NS} {
  if {![info exists ::env($grade_variable)]} {
    error "constraints: $grade_variable is not set; the level or the flow names the grade"
  }
}
set core_period $::env(CORE_PERIOD_NS)
set core_setup_uncertainty $::env(CORE_SETUP_UNCERTAINTY_NS)

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_link -period 20.0 [get_ports clk_link]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# The board captures the DDR outputs with the forwarded link clock, so their
# budgets count from the edge of out_clk at its own pin.
create_generated_clock -name out_clk -source [get_ports clk_link] -divide_by 1 [get_ports out_clk]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks {clk_link out_clk}]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# BOARD
set_input_transition 1.0 [all_inputs]
set_input_transition 0.3 [get_ports clk_link]   ;# sharp edge keeps the pad's duty-cycle distortion out of the output eye
set_load 10.0 [all_outputs]

# LINK CLOCK: FRONT-END PORTS AND BOARD READY
set link_inputs [get_ports {port*_data* port*_strobe out_ready}]
set_input_delay -clock clk_link -max 12.0 $link_inputs
set_input_delay -clock clk_link -min 2.0 $link_inputs

# FORWARDED CLOCK: DDR OUTPUTS
set ddr_outputs [get_ports {out_data* out_valid}]
set_output_delay -clock out_clk -max 3.0 $ddr_outputs
set_output_delay -clock out_clk -min -1.5 $ddr_outputs
set_output_delay -clock out_clk -clock_fall -max 3.0 -add_delay $ddr_outputs
set_output_delay -clock out_clk -clock_fall -min -1.5 -add_delay $ddr_outputs

# A half-word reaches the pins only while the DDR mux selects it: the high half,
# launched on the falling edge, while clk_link is high, and the low half,
# launched on the rising edge, while it is low. The board takes the high half
# on the falling edge of out_clk and the low half on the rising edge, so each
# register is checked only against the edge that captures it. The mux's select
# arc times when each half appears at the pin, against both edges.
set_false_path -from [get_cells {u_output_link.high_half*}] -rise_to [get_clocks out_clk]
set_false_path -from [get_cells {u_output_link.low_half*}] -fall_to [get_clocks out_clk]

# out_clk needs only to follow clk_link, so its own port gets a budget that
# never binds and keeps it from standing unconstrained.
set_output_delay -clock clk_link -max 0.0 [get_ports out_clk]
set_output_delay -clock clk_link -min 0.0 [get_ports out_clk]

# SPI CLOCK
# In mode 0 the master changes spi_mosi and spi_cs_n after the falling edge
# and samples spi_miso on the rising edge.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -max 40.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# CORE CLOCK: BIST STATUS
set bist_outputs [get_ports {bist_done bist_fail}]
set_output_delay -clock clk_core -max 1.5 $bist_outputs
set_output_delay -clock clk_core -min 0.0 $bist_outputs

# bist_done and bist_fail are set once at the end of a test and held until
# bist_en falls, and a 10 pF pad needs more than one core period, so the
# tester reads them two core cycles after they change.
set_multicycle_path -setup 2 -to $bist_outputs
set_multicycle_path -hold 1 -to $bist_outputs

# CLOCK CROSSINGS
# The three input clocks are asynchronous. Every crossing passes a
# synchronizer, a handshake or a Gray pointer, so each is bounded to one core
# period of the grade from register to register and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sclk]

# ASYNCHRONOUS INPUTS
# The resets and bist_en come from the board at any time and enter every
# domain through synchronizers, so they are bounded to one core period with
# no hold check. The zero input delay only gives the first synchronizer
# stages a clocked start, which the bound then replaces.
set async_inputs [get_ports {rst_core_n rst_link_n bist_en}]
set_input_delay -clock clk_core 0.0 $async_inputs
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CLOCKS
# Eight delay cells stand in front of one register and none in front of the
# other, so the clock arrives late and far apart.
create_clock -name clk_core -period 7.299 [get_ports clk_core]
set_propagated_clock [all_clocks]

# The 150 MHz speed grade of the chip: the same limits with the core clock at 6.667 ns.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # twice the planned 31,000 instances

[limits]
ir_drop_pct = 1.6              # 2% at 1.25 times the power-virus power; static drop is linear in current

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2" # the grid on TopMetal1 and TopMetal2

[decks]
density = true                 # filled chip with seal ring

[timing]
max_delay_ns = 6.667           # crossings and asynchronous inputs: one core period of the grade

# CLOCKS: functional and memory BIST
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 6.667              # 150 MHz grade
uncertainty_ns = [0.05, 0.2]   # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["clk_link"]
modes = ["func", "bist"]
period_ns = 20.0               # 50 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["out_clk"]
modes = ["func", "bist"]
period_ns = 20.0               # forwarded link clock
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 100.0              # 10 MHz
uncertainty_ns = [0.05, 3.0]

# CLOCKS: scan shift
[[timing.clock]]
name = ["*"]
modes = ["scan"]
period_ns = 40.0               # 25 MHz shift
uncertainty_ns = [0.05, 1.2]

# PORTS: front-end links and board ready
[[timing.port]]
name = ["port*", "out_ready"]
modes = ["func", "bist"]
input_ns = [2.0, 12.0]         # from the link clock

# PORTS: DDR output against the forwarded clock at the receiver
[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func", "bist"]
output_ns = [-1.5, 3.0]        # hold 1.5 ns, setup 3 ns
against = "pin"
both_edges = true
load_ff = 10000                # 10 pF

[[timing.port]]
name = ["out_clk"]
modes = ["func", "bist"]
load_ff = 10000

# PORTS: SPI, 40% of its period each way
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 40.0]

[[goal]]
figure = "bench_mhits_per_s"   # FIGURE mhits_per_s, printed by the throughput run
min = 50.0

[[goal]]
figure = "bench_latency_cycles" # FIGURE latency_cycles, queue read to output-FIFO write
max = 9

# Outline at RTL freeze: the pad ring sets the die (25 pads on the east edge,
# 2,640 um square), since a 52% core would fit inside it.
[[goal]]
figure = "die_area_um2"
max = 6969600

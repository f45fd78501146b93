# The layout is read from DEF, and its pad ring needs the kit's I/O and bond pad views.
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# CORNERS
# The kit's three, each with the pads' Liberty of the same corner. The
# pads' dummy library is not read: it defines every pad cell again with a
# flat 1 ns delay and a 0.2 ns slew limit, the same at every corner. The
# corner cell, which only that library holds and the RTL places, comes from
# a Liberty of its own with the cell's area and supply pins alone.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
  "signoff/pad_ring_corner.lib",
]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
  "signoff/pad_ring_corner.lib",
]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib",
  "signoff/pad_ring_corner.lib",
]

# MODES
# The functional and BIST constraints take the core clock's period and setup
# uncertainty from each level's [vars] (core_period, core_setup_uncertainty),
# so that one set of constraints serves both speed grades.
[[mode]]
name = "func"
sdc = ["constraints/cagayan.sdc", "constraints/scan_paths.sdc"]
vars = { CORE_PERIOD_NS = "${core_period}", CORE_SETUP_UNCERTAINTY_NS = "${core_setup_uncertainty}" }

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc", "constraints/scan_paths.sdc"]
vars = { CORE_PERIOD_NS = "${core_period}", CORE_SETUP_UNCERTAINTY_NS = "${core_setup_uncertainty}" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
# Placement swaps the flops for scan flops and rewires the chain ends onto the
# scan muxes in front of out_data[0] to out_data[7], where the RTL ties them
# low. Both differ only while scan_en or test_mode is high.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and chains are added at placement and compared in functional mode"

# PORTS
# The interface gives 10 pF only for the link outputs. The other outputs drive
# the same board through the same pad, so they carry the same load.
[[timing.port]]
name = ["spi_miso", "bist_done", "bist_fail"]
load_ff = 10000

# bist_done and bist_fail are levels on clk_core that the tester strobes. It
# keeps 1.5 ns for its setup, and the SDC gives the path two core cycles.
[[timing.port]]
name = ["bist_done", "bist_fail"]
modes = ["func", "bist"]
output_ns = [0.0, 1.5]

# scan_en and rst_core_n change once per pattern and must reach the
# falling-edge registers of the output link within half a test period, so the
# tester sets them 4 ns after the edge.
[[timing.port]]
name = ["scan_en", "rst_core_n"]
modes = ["scan"]
input_ns = [0.0, 4.0]

# In scan mode the tester drives and strobes every pin on the 40 ns test clock
# and keeps 40% of the period outside the chip each way, as for SPI.
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
load_ff = 10000

# The output pads' Liberty caps their pad pin at 2.6 pF, below the 10 pF board
# load of the interface, while their delay tables reach 30 pF.
[[timing.macro_pin]]
name = [
  "u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_clk/pad",
  "u_pad_spi_miso/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad",
]
reason = "the board load of 10 pF lies above the pad's 2.6 pF limit and inside its delay tables, which reach 30 pF"

# OWN DECKS
# The kit's wide-line spacing rules, measured so that a pair of two wide
# lines is reported too (the deck's header says why).
[decks]
own = ["signoff/decks/wide_space.drc"]

# POWER
# The grid is fed where each core supply pad meets the core ring.
[power]
workload = "test=virus"
mode = "func"
sources.VDD = [
  ["TopMetal1", 341.2, 1810.0],
  ["TopMetal2", 1398.0, 344.44],
  ["TopMetal1", 2298.8, 440.0],
  ["TopMetal2", 716.0, 2294.0],
  ["TopMetal2", 1370.0, 2294.0],
  ["TopMetal2", 1915.0, 2294.0],
]
sources.VSS = [
  ["TopMetal1", 356.2, 820.0],
  ["TopMetal2", 452.0, 359.44],
  ["TopMetal1", 2283.8, 2280.0],
  ["TopMetal2", 1043.0, 2279.0],
  ["TopMetal2", 1588.0, 2279.0],
  ["TopMetal2", 2133.0, 2279.0],
]

# CROSSINGS: RESETS AND ASYNCHRONOUS INPUTS
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_link_n", "bist_en"]
modes = ["scan"]
reason = "in scan mode the tester drives these pins on clk_core, and every reset comes straight from rst_core_n"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_link_n"]
to = ["u_core_reset.path_flop", "u_link_reset.path_flop", "u_core_reset.handshake_out", "u_link_reset.handshake_out"]
reason = "the path reset asserts with the raw reset and releases on a clock edge, once the synchronized release reaches its D input; the hold handshake's request and answer clear with the raw reset of their own domain and otherwise change only on their own clock edge, and each reaches the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
modes = ["func", "bist"]
reason = "each reset enters every domain through two-flop synchronizers, as a clear and as data"

[[crossing]]
scheme = "synchroniser"
from = ["bist_en"]
reason = "bist_en enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "tied low in use and held high through a whole scan test; every mode holds it by case analysis"

# CROSSINGS: QUEUE AND FIFO POINTERS
[[crossing]]
scheme = "synchroniser"
from = ["g_queue[*].u_queue.write_gray", "g_queue[*].u_queue.read_gray", "u_output_fifo.write_gray", "u_output_fifo.read_gray"]
reason = "Gray-coded queue and FIFO pointers, each bit through a two-flop synchronizer"

# CROSSINGS: VALUE AND EVENT BRIDGES
[[crossing]]
scheme = "synchroniser"
from = ["u_r_bridge.request"]
stages = 3
reason = "R's request passes three flip-flops, one more than the queue pointers, so the core sees R after the hits it covers"

[[crossing]]
scheme = "synchroniser"
from = ["u_r_bridge.acknowledge", "u_floor_bridge.request", "u_floor_bridge.acknowledge", "u_idle_timeout_bridge.request", "u_idle_timeout_bridge.acknowledge"]
reason = "request and acknowledge toggles of the value handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_r_bridge.held", "u_floor_bridge.held", "u_idle_timeout_bridge.held"]
reason = "values held in the source register while the request toggles, loaded when the synchronized request changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_bridge.toggle"]
reason = "one toggle per link event and group, edge-detected after a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.group_enable", "u_core_reset.handshake_out", "u_link_reset.handshake_out"]
reason = "configuration into the link domain, and the hit path's hold request to the link side and its answer to the core, a two-flop synchronizer per bit"

# CROSSINGS: SPI
[[crossing]]
scheme = "synchroniser"
from = ["u_spi_port.address_phase", "u_spi_port.frame_full", "u_spi_port.read_valid"]
reason = "frame-phase flags into the core and the read-valid flag back, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_spi_port.command", "u_spi_port.shift", "u_register_file.reg_rdata"]
reason = "address, write data and read data held in their own domain and taken only after a synchronized flag has risen"

[[crossing]]
scheme = "other"
from = ["u_spi_port.frame_restart"]
reason = "the core lifts the SPI frame clear for one cycle after its own reset, while spi_cs_n is high and no SPI clock runs"

# CROSSINGS: MEMORY BIST
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.link_request", "u_clock_switch.link_gate_closed"]
to = ["u_clock_switch.u_request_sync.stage[0]", "u_clock_switch.u_answer_sync.stage[0]"]
reason = "the SRAM clock switch's request to the link side and the link side's answer to the core (taken once the link gates have stopped), each through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "other"
from = ["u_mbist.bist_hold", "u_clock_switch.link_request", "u_clock_switch.u_answer_sync.stage[1]"]
reason = "the memories' hold (bist_hold, or the clock switch's request or its answer) holds the link-side memory enables low from the switch's request until the link side runs again, so it changes only while the memory's link clock is stopped or the hit path is in reset"

[[crossing]]
scheme = "other"
from = ["u_output_fifo.u_bank*.u_memory.B_DOUT"]
to = ["u_mbist.captured"]
reason = "the BIST controller captures read data only in BIST, when the FIFO banks' B port runs on clk_core"

[[crossing]]
scheme = "static"
modes = ["bist"]
from = [
  "u_reference.wr_valid", "u_reference.wr_data", "g_queue[*].u_queue.write_pointer",
  "u_output_fifo.read_pointer", "u_output_fifo.u_bank*.g_capture_b.read_data",
]
to = ["g_queue[*].u_queue.u_sram.u_memory.A_*", "u_output_fifo.u_bank*.u_memory.B_*", "u_packer.buffer"]
reason = "in BIST the hit path is held in reset, so the link-side pins of the SRAMs stand still while they run on clk_core, and the packer takes no read data; the FIFO's read logic reaches the banks only through enables that bist_hold holds low, which the BIST mode holds by case analysis"

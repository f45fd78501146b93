150 MHz grade: where the 0.61 ns goes, and the fixes
=====================================================

The 150 MHz grade takes the core clock from 7.299 to 6.667 ns (setup
uncertainty 0.2 ns, crossings bounded at 6.667 ns). This record holds the
first run of the present RTL at that period, which every later idea is
judged against, and the runs that judged the fixes.

Baseline: release 1.0.2's RTL at 6.667 ns
-----------------------------------------

Commit 9595036 (constraints only: the grade as a variable, the flow at
6.667 ns) on the RTL of release 1.0.2, built from synthesis to routing with
``make route THREADS=8`` (synthesis 5 s, floorplan 1 s, placement 20 s,
clock tree and repair 198 s, routing 89 s). The flow repaired against
6.667 ns. Its own global-route timing read -0.118 ns setup at the slow
corner before repair and +0.151 ns after; after detailed routing and the
last repair it read -0.118 ns (func, slow) and -0.167 ns (bist, slow).

Sign-off's timing of that routed layout (``signoff run
signoff/cagayan_150.toml --only slack -D layout=.../route/cagayan``; the
lane trim had not run) gave -0.137 ns setup and +0.060 ns hold, and
``scripts/margins_by_class.py`` on its reports gave, setup at the slow
corner and hold at the fast one:

.. list-table:: Baseline at 6.667 ns (release 1.0.2 RTL, flow at 6.667 ns)
   :header-rows: 1

   * - Class
     - Setup (ns)
     - Worst setup end
     - Hold (ns)
   * - Register read-back
     - +0.017
     - ``u_spi_port.reg_addr[2]`` to ``u_register_file.counter_value[6]``
     - +0.231
   * - DDR lanes
     - +0.079
     - ``clk_link`` to ``out_data[3]``
     - +0.060
   * - SRAM reads
     - -0.137 (bist); func +0.025
     - ``u_output_fifo.u_bank1.u_memory/B_DOUT[1]`` to ``u_mbist.captured[289]``; func: queue 7 ``B_DOUT[0]`` to ``rd_data[0]``
     - +0.188
   * - SRAM inputs
     - -0.061 (bist)
     - ``u_output_fifo.read_gray[15]`` to ``u_output_fifo.u_bank0.u_memory/B_REN``
     - +0.132
   * - Port receivers and queue writes
     - -0.061
     - ``u_register_file.group_enable[0]`` to ``g_queue[0].u_queue.empty``
     - +0.180
   * - Merge tree, windows and coder
     - +0.280
     - ``u_sort_core.u_coder.ref_time[0]`` to ``u_sort_core.u_coder.rec0[23]``
     - +0.194
   * - BIST controller
     - +0.444
     - ``u_mbist.expected`` to ``u_mbist.bist_result[1]``
     - +0.177
   * - Input ports
     - +0.239
     - ``rst_core_n`` to ``u_link_reset.u_other_sync.stage[0]``
     - +2.740
   * - Reset recovery and removal
     - +0.780
     - ``u_core_reset.path_flop`` to ``g_queue[4].u_queue.rd_data[15]``
     - +0.236
   * - Output FIFO, packer and link side
     - +1.603
     - ``u_output_fifo.write_pointer[10]`` to ``u_output_fifo.room``
     - +0.146
   * - Scan mode (40 ns)
     - +2.836
     - ``port5_data[0]`` to ``u_output_link.high_half[0]``
     - +0.107
   * - Crossings under their 6.667 ns bound
     - +4.721
     - ``u_spi_port.frame_full`` to ``u_spi_port.u_flag_sync.stage[1]``
     - none

Four classes missed or held less than the +0.067 ns that the grade asks.
The causes, read from sign-off's paths:

- Read-back: the 7-bit address reaches a 32-to-1 select of every counter
  bit in one cycle, through buffer chains and four-input gates.
- SRAM reads, func: the SRAM's clock to output is 5.25 ns at the slow
  corner at the least load (5.51 ns with the 5% derate), 5.65 ns as loaded;
  the load enable of ``rd_data`` added an ``a22oi`` and an inverter (0.43 ns)
  and the scan flop's setup is 0.40 ns.
- SRAM reads, bist: a FIFO bank's read port runs on clk_core in BIST
  through its memory clock mux, which hangs on a leaf of the FIFO tap, so
  the bank's clock came 0.69 ns after the BIST capture registers' clock.
- SRAM inputs, bist: the link-side read logic of the output FIFO into
  ``B_REN`` is a crossing in BIST, bounded to one core period; the path is
  6.6 ns long through minimum-size gates and two hold buffers that the
  other modes need.
- Queue empty flag: the last ``nand4_1`` before ``empty`` drove 66 fF at
  1.2 ns of slew, which the flow's last repair, aimed at zero slack with its
  own extraction, left in place.

Fixes and what they gained
--------------------------

Each fix was judged on a whole layout built at 6.667 ns, with sign-off's
``slack`` check of cagayan_150 and ``make margins``.

Run r1 (the fixes below but the BIST capture delay; flow routed, lane trim
run): every class but one above +0.067 ns; read-back +0.803, SRAM inputs
+1.381, queue writes +0.223, merge tree +0.333, DDR +0.107 / +0.062 hold,
BIST controller +0.131, SRAM reads +0.014 (bist: a FIFO bank to the BIST
capture; func +0.132). The memory clock mux moved up one buffer only: the
nets above stood at the fanout limit.

- Read-back (commit b7ffb7d): the address is decoded into a registered
  one-hot select of the 32 counters, each bit is an AND-OR behind it, and a
  third stage picks counters or the other registers. The data is final on
  the third core cycle after the read, eight SPI periods before the SPI
  side loads it. Cost: 32 select registers and one stage register in place
  of the registered counter kind; no multicycle path.
- SRAM reads, func (commit 73e9f1d): ``rd_data`` loads on every edge. It is
  used only with ``rd_valid``, and the memory holds its output between
  reads. Cost: none (one mux fewer per bit); latency is still 8 cycles.
- SRAM inputs, bist (commit 9a9660f): ``B_REN`` is gated by ``bist_hold``
  as ``B_MEN`` was, and the BIST mode holds ``bist_hold`` high by case
  analysis, backed by an assertion in the controller that every bench run
  checks (a copy whose hold rises after the clock select fails the bist run
  on it). Cost: one AND gate per memory.
- The flow's last repair on the extracted wires now aims at +0.15 ns of
  setup slack, not zero.
- SRAM reads, bist: the taps of the BIST capture registers get four delay
  buffers after the taps are balanced (about 0.5 ns), since their compare
  stage has more than 2.5 ns to spare (flow timing: ``captured[256]`` to
  ``bist_result[8]`` +3.34 ns, ``captured[319]`` +2.72 ns, at 6.667 ns).

Run r2 added the BIST capture delay at four buffers: every class +0.091 ns
or more of setup at 6.667 ns (DDR lanes; the core classes +0.201 ns or
more), SRAM reads +0.306 ns. ``make clock-report`` then failed: the skew of
``clk_core`` counts every sink, and the delayed capture registers took it
to 0.843 ns at the slow corner, over the 0.6 ns limit.

Run r3, the layout of this job (commit 973c6e2, ``make final THREADS=8``:
placement 21 s, clock tree and repair 47 s, routing 108 s): two delay
buffers in front of the capture taps, and the FIFO banks' write-only
``A_CLK`` pins left on their leaves. ``make clock-report``: insertion
2.775 / 1.835 / 1.306 ns and skew 0.502 / 0.361 / 0.272 ns (slow /
typical / fast). Sign-off's slack of the routed layout, at each grade:

.. list-table:: Run r3, routed layout, sign-off slack (setup at slow, hold at fast; build/signoff-r3-150 and -137)
   :header-rows: 1

   * - Class
     - 150 MHz setup
     - 137 MHz setup
     - Hold
   * - Register read-back
     - +0.785
     - +1.398
     - +0.185
   * - DDR lanes
     - +0.114
     - +0.114
     - +0.061
   * - SRAM reads
     - +0.232 (bist)
     - +0.845 (bist)
     - +0.178
   * - SRAM inputs
     - +1.696
     - +2.309
     - +0.130
   * - Port receivers and queue writes
     - +0.316
     - +0.929
     - +0.181
   * - Merge tree, windows and coder
     - +0.497
     - +1.110
     - +0.178
   * - BIST controller
     - +0.628
     - +1.241
     - +0.177
   * - Reset recovery and removal
     - +0.740
     - +1.066
     - +0.306
   * - Input ports
     - +0.894
     - +1.526
     - +2.657
   * - Output FIFO, packer and link side
     - +1.599
     - +2.212
     - +0.159
   * - Scan mode (40 ns)
     - +2.806
     - +2.806
     - +0.094

A class whose worst end is on clk_core reads 0.613 ns more at 137 MHz in
these runs; the DDR lanes and scan do not move, and the reset class's worst end moves
to another register. The whole run of release 1.1 (runs/28) gives the
figures that the README quotes.

The IR ECO and the classes of path
----------------------------------

Release 1.0.1's ECO took 0.24 ns from the core reference's end. Each ECO
below ran on the r3 routed layout from the 137 MHz virus map of sign-off's
``power,ir`` run of it (2.165 mV worst, 74.16 mW) and was judged with
sign-off's ``slack`` at both grades against the routed layout, class by
class (``scripts/margins_by_class.py --against``). The worst setup and hold
ends (+0.114 / +0.061 ns, the DDR lanes) stayed within 0.2 ps in every
variant; the classes did not.

.. list-table:: IR ECO variants on the r3 layout (150 MHz; the 137 MHz losses were the same)
   :header-rows: 1

   * - Variant
     - Protected, left out, moved, rerouted
     - Classes that lost more than 2 ps
     - Worst drop at 137 MHz
   * - v1: paths within 0.4 ns setup or 0.15 ns hold of the flow's own timing kept; clock cells spread
     - 793 nets; 15 stacks; 31 clock cells; 796 nets
     - 8: read-back -53 ps, merge tree -50, clock gate enables -52, reset -36, other outputs -20, scan hold -13, SRAM input hold -3.5, input port hold -2.4
     - not measured
   * - r4: as v1, and sign-off's ends within 0.1 ns of each class's worst kept (5,778 ends)
     - 6,759 nets; 127 stacks; 23 clock cells; 519 nets
     - 5: output FIFO -26 ps, SRAM reads -6.3, input port hold -6.0, other outputs -5.4, scan hold -3.2
     - 2.044 mV
   * - r5: as r4, and every other path into a kept end within 0.1 ns of it
     - 8,611 nets; 208 stacks; 23 clock cells; 282 nets
     - 5: output FIFO -17.6 ps, SRAM reads -10.1, other outputs -4.9, merge tree -4.4 and hold -3.0, scan hold -2.2
     - not measured
   * - r6: as r5, and no clock cell moved
     - 8,611 nets; 208 stacks; none; 252 nets
     - 1: output FIFO -8.0 ps
     - 2.153 mV (150 MHz: 2.320 against 2.334)
   * - r7: as r6, with 1 um kept between new metal and a kept wire
     - 8,611 nets; 237 stacks; none; 193 nets
     - 5: reset -12.4 ps, read-back -6.0, clock gate enables -6.0, merge tree -3.9, output FIFO -3.2
     - not measured

Spreading the clock cells of a hot spot moved the clock's arrival at every
register below them, protected or not, and that was most of the loss; the
rest came from wires that the router took round new via stacks. In r6 the
output FIFO's worst end (``write_pointer[10]`` to ``room``) moved to another
path into the same register, through ``rebuffer6560``, whose wires are the
same segments before and after the ECO; its 8 ps come from the wires around
it. r7 kept more metal away from the kept wires and lost more elsewhere, as
the router's choices moved. The ECO of this release is r6 (commit aeb750d):
every patch's drop falls (hot1 VDD 2.102 -> 2.008 mV, VSS 2.165 -> 2.153;
hot2 VSS 1.924 -> 1.803; hot3 VSS 1.919 -> 1.875; hot4 VSS 1.905 ->
1.890), by less than in release 1.0.1, since 208 via stacks are left out
where a kept wire runs (254 straps, stacks and joints added, against 447 in
v1).

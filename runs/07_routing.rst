Routing
=======

These runs take the chip from the clock tree to the routed DEF: global
routing on Metal1 to Metal5, antenna repair on the global routes, timing
repair at global route and once more on the extracted wires, detailed
routing and plain fill cells. Timing is judged in the functional, scan and
BIST modes at the slow and fast corners.

Layer margin
------------

The kit's notes suggest a global-routing layer margin of about 0.3 on the
0.48 by 0.42 um tracks. Here it overflowed at the mouths of the SRAM
channels, where read data and the window logic meet (the east ends of the
west column's channels, the gap in the south block and the east end of the
FIFO channel):

::

  [INFO GRT-9010] 2134 gcell edges exceed the adjusted capacity by 4154 tracks; all have free tracks.
  violation type: Horizontal congestion
      comment: capacity:21 usage:32 congestion:11
      bbox = (2145.6000, 1281.6000) - (2152.8000, 1288.8000) on Layer -

.. list-table:: Crowded gcell edges at global route
   :header-rows: 1

   * - Margin
     - Edges
   * - 0.3 on all layers
     - 1,350
   * - 0.2
     - 434
   * - 0.1
     - 305
   * - 0.05
     - 140
   * - 0.5 on Metal1, 0.3 on Metal2, 0.15 above
     - 340
   * - 0.5 on Metal1 alone
     - 13
   * - none
     - 0

We route with no margin. The detailed router then ends with no violation
in 16 to 27 s, so the margin buys nothing here.

Extracted wires
---------------

The first routed timing looked better than it was. Extraction hands its
result to the timer only through a SPEF file, and without one the reports
after routing still read the global-route estimates. A session that read
the DEF alone, with no wires at all, reported hold at an SRAM pin at
-0.63 ns where the stage had reported +0.12 ns. The stage, and the clock
report, now write the extraction to SPEF and read it back.

On extracted wires, long nets read up to 0.14 ns slower than at global
route. The repair at global route keeps 0.2 ns of setup in hand, and a
second round of repair runs on the extracted wires, after which the router
mends the nets it touched. This round can only close what is within reach
when the DDR outputs and spi_miso, which no repair closes, stand behind it;
the flow sources a repair hook for that setting of the tool.

Sign-off still read the register-file read path at -0.32 ns where the
flow read it as met. Its extraction takes 20 ohm for each via cut, where the
platform's RC script gives 2, and times the slow corner with 12% more wire
capacitance and the fast one with 12% less. The flow now extracts with the
same cuts, and repairs setup on a copy of the extraction scaled by 1.12 and
hold on one scaled by 0.88. The path still fails there (see below).

A queue's read capture missed setup after routing:

::

     2.153 ^ clock_tap_west_lower_2/X (sg13g2_buf_16)
     2.321 ^ clkbuf_leaf_14_clock_tap_west_lower_2/X (sg13g2_buf_8)
     7.882 ^ g_queue[3].u_queue.u_sram.u_memory/B_DOUT[28]
     9.085 ^ g_queue[3].u_queue.rd_data[28]$_DFFE_PN0P_/D
    -0.077   slack (VIOLATED)

The SRAM clock pins now hang on the net above their leaf buffer, where that
keeps the polarity and the fanout limit (12 of the 30 in the final build),
which gives the read data the leaf's 0.17 ns. Setup into the SRAM pins still
meets, and hold into them gains.

Results
-------

.. list-table:: Routed chip, extracted wires at nominal capacitance
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - -0.266
     - -1.467
     - +0.398
   * - func, fast
     - +3.335
     - 0
     - -0.303
   * - scan, slow
     - -5.472
     - -5.472
     - +0.329
   * - scan, fast
     - -1.359
     - -1.359
     - +0.119
   * - bist, slow
     - -0.266
     - -7.674
     - +0.398
   * - bist, fast
     - +3.335
     - 0
     - -0.303

At nominal capacitance every register-to-register path of clk_core,
clk_link and spi_sclk meets setup and hold. What fails are ends that the
layout cannot close:

- the DDR outputs, setup at the slow corner and hold at the fast one (see
  the output eye record);
- spi_miso, by 0.15 to 0.27 ns in the functional mode and by 5.5 ns in scan
  mode. Its register launches on the falling edge, and the two pads take
  5.8 of the 7 ns that the functional budget leaves (1.42 ns into the core
  with the 1 ns input transition of the constraints, 4.38 ns out at 10 pF).
  In scan mode the falling edge leaves 2.8 ns before the 16 ns output delay;
- in BIST mode, 69 paths from the FIFO banks' B_DOUT to the packer, at
  -0.19 ns. B_CLK runs on clk_core in BIST, so these are timed as crossings
  of one core period, though the packer takes no read data in BIST.

Sign-off's own timing of the build before last (its RC, one corner a
session) adds two more:

- u_spi_port.reg_addr to u_register_file.reg_rdata, -0.30 ns at the slow
  corner, six ends. The read mux runs through sg13g2_nand4_1 and
  sg13g2_nor4_1 gates that drive 45 to 151 fF of wire across the north
  strip, with 1.3 to 1.4 ns edges, and no repair closed it. The read value
  is needed eight SPI bits after the address is complete, so the path can
  take more than one core cycle if the register file is built for it;
- recovery at the falling-edge output link registers in scan mode, from
  rst_core_n, -0.62 ns: the tester's 16 ns input delay leaves them half a
  period, as for spi_miso.

.. list-table:: Layout
   :header-rows: 1

   * - Item
     - Value
   * - Router violations (checker run afresh)
     - 0
   * - Antenna violations
     - 0
   * - Signal wire
     - 2.52 m (Metal1 2%, Metal2 21%, Metal3 38%, Metal4 23%, Metal5 16%)
   * - Cells without fill
     - 38,160 (649,971 um2)
   * - Utilization, cells and SRAMs
     - 44.6%
   * - Clock nets over the fanout limit of 8
     - 0

.. list-table:: Stage times, four threads, shared machine
   :header-rows: 1

   * - Stage
     - Wall time
   * - Placement, for reference
     - 25 s
   * - Tree, taps and balance
     - 6 s
   * - Repair in three modes behind the tree
     - 362 s
   * - Global route, antennas and repair
     - 102 s
   * - Detailed route
     - 20 s
   * - Repair on extracted wires and second route
     - 42 s

Unchecked
---------

The final build was not timed by sign-off: its parasitic files stop at the
names of the new wide-net tree buffers (``u_mbist\.element\_0\__tree_0_4``),
which keep a backslash before each former bracket. Crosstalk and the GDS
checks were not run here, and the routed netlist has not been through the
equivalence check.

Read capture and unit regions
=============================

Two placement guides decide where the logic between the SRAMs, the pads and
the center goes. Both runs use plain global placement, setup repair and the
constraints of the placement mode record.

Read capture
------------

An SRAM's read data leaves 5.4 ns into the 7.3 ns cycle, so the flops that
take it must sit at the pin. On the RTL of the first placements the capture
flops landed anywhere in the channel, and a buffer drove a long wire to them:

::

     5.746    5.746 ^ g_queue[4].u_queue.u_sram.u_memory/B_DOUT[15]
     0.987    6.733 ^ rebuffer1648/X (sg13g2_buf_1), 0.159 pF
     0.514    7.247 v _30211_/Y (sg13g2_a22oi_1)
              7.366   data arrival time
             -0.630   slack (VIOLATED)

The capture flop stood 150 um from its pin. The flow now sets every flop that
takes read data, with the gates in front of it, on the first free sites in
front of its own pin before global placement, and holds them there. The worst
read capture went from -0.63 ns to +0.27 ns on that RTL.

Unit regions
------------

Global placement pulled the SPI port, the register file and the BIST
controller into the center, and the packer and DDR output to the middle of
the core, away from the east pads. Their flops are now held to two regions:
a 250 um strip along the north edge east of the west column, and the strip
between the FIFO pair and the east pads, 600 um tall. Their logic follows
the flops.

.. list-table::
   :header-rows: 1

   * - Run
     - Core setup (ns)
     - Reset recovery (ns)
     - DDR setup, slow (ns)
     - DDR hold, fast (ns)
     - Instances
   * - Without regions
     - -0.176
     - +1.186
     - -1.285
     - -0.228
     - 31,008
   * - With regions
     - +0.126
     - +0.775
     - -0.723
     - -0.242
     - 31,358

Without regions the worst core paths ran from the register file's
``LATENESS`` into the windows' release test (``head_passed``, -0.18 ns). With
the register file on the north strip these paths gained 0.38 ns, and the worst
core path is a read capture again (+0.13 ns). The DDR output near its pads
gained 0.56 ns of setup at the slow corner.

The layout picture in the documents shows this placement.

Placement mode
==============

We compared timing-driven and plain global placement on the same floorplan,
netlist and constraints. All three runs use the committed functional
constraints with two added lines that the flow needs until the constraints
give them (see the placed timing record): an input delay on ``rst_core_n``,
``rst_link_n`` and ``bist_en``, and an output delay on ``out_clk``. Slacks are
with ideal clocks and estimated wires, setup at the slow corner and hold at
the fast one. The DDR window is timed behind a trial clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Core setup (ns)
     - Reset recovery (ns)
     - Core hold (ns)
     - DDR setup, slow (ns)
     - Instances
   * - First flow: timing-driven, no setup repair
     - +0.078
     - +0.109
     - -0.193
     - -1.993
     - 31,392
   * - Timing-driven, read capture at the pins, setup repair
     - -0.180
     - -1.638
     - -0.166
     - -1.905
     - 31,537
   * - Plain, read capture at the pins, setup repair
     - -0.176
     - +1.186
     - -0.185
     - -1.285
     - 31,008

Cause
-----

Timing-driven placement repairs timing while it places. On the core path
reset, which drives about 3,000 reset pins, it strung the buffers into a chain
of 65 cells, and setup repair could not take the chain apart:

::

     0.330    0.330 ^ u_core_reset.path_flop$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     0.182    0.512 ^ load_slew9531/X (sg13g2_buf_2)
     0.070    0.582 v rebuffer10082/Y (sg13g2_inv_4)
     ... 63 more buffers and inverters ...
               8.461   data arrival time
              -1.638   slack (VIOLATED), recovery at g_queue[6].u_queue.rd_data[28]

Fix
---

Global placement now runs for wire length alone, and repair_design builds
the reset trees from the placement. The recovery slack went from -1.64 ns to
+1.19 ns, and the core clock did not lose by it. Plain placement also takes
3 s against 9 s.

Unchecked
---------

The runs stop before the clock tree, so hold and the DDR window are
estimates. Detailed routing was not run, so there is no DRC count.

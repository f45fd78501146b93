Wide nets
=========

Once the constraints gave the asynchronous inputs a clocked start, the flow
ran through with them as committed. The core clock missed by 19 ps at a
queue's ``empty`` flag, and the reset recovery paths showed why the margins
were thin: repair_design had buffered the path resets, each with 1,100 to
2,500 loads, as chains.

::

     0.161    0.161 ^ u_pad_rst_core_n/p2c (sg13g2_IOPadIn)
     0.155    0.316 ^ load_slew2011/X (sg13g2_buf_1)
     ... 33 more buffers ...
     0.329    6.114 ^ load_slew6137/X (sg13g2_buf_1)
              6.116   arrival at g_queue[4].u_queue.rd_data[8]$_DFFE_PP0P_/RESET_B
              0.893   slack (MET)

The scan enable fared the same. The tree that the flow then built for it
alone was taken apart by setup repair, which left 47 levels on the way to
some of its 5,266 loads.

Fix
---

After scan stitching, every signal net with over 64 loads that reaches no
clock pin gets a tree of its own. The loads are cut into strips along the
wider side of their box, no more than the fanout limit of 8 at a level, and
each strip gets a buffer at its centre. The tree buffers are kept from the
later repairs, which would otherwise take them out and chain the loads again.
Tie nets are left to the repair, which gives every tied pin its own cell.

.. list-table::
   :header-rows: 1

   * - Run
     - Core setup (ns)
     - Recovery (ns)
     - Core hold (ns)
     - scan_en levels
     - DDR setup, slow (ns)
     - Instances
   * - Repair's buffering
     - -0.019
     - +0.893
     - -0.210
     - 47
     - -0.678
     - 31,654
   * - Own trees, 24 nets, 1,783 buffers
     - +0.150
     - +1.580
     - -0.185
     - 5
     - -0.670
     - 31,143

The core clock now meets at placement with 0.15 ns to spare, and the worst
core path is again an SRAM read capture. The trees also save 511 instances,
since repair inserts fewer buffers behind them.

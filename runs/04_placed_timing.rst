Placed timing
=============

This record gives the state of the placed chip at a window depth of 5, with
the read capture, unit regions and wide-net trees of the other records and
the committed constraints. The die is 2,640 um square and the core
1,905.6 x 1,897.6 um. Cells and SRAMs fill 42.5% of the core, and the placed
netlist has 31,143 instances.

.. list-table:: Stage times, four threads
   :header-rows: 1

   * - Stage
     - Wall time
   * - Synthesis
     - 4 s
   * - Floorplan, pads, SRAMs, scan swap, power grid
     - 1 s
   * - Global placement and scan stitching
     - 2 s
   * - Repair, detailed placement, reports, trial route and tree
     - 18 s

Constraints
-----------

With the first committed constraints the flow stopped at the floorplan, as
it must on an unconstrained end:

::

  Warning: There are 4 unconstrained endpoints.
    out_clk
    u_core_reset.u_other_sync.stage[0]$_DFF_PN0_/D
    u_link_reset.u_other_sync.stage[0]$_DFF_PP0_/D
    u_mbist.u_request_sync.stage[0]$_DFF_PP0_/D

The three flops take ``rst_link_n``, ``rst_core_n`` and ``bist_en``, whose
``set_max_delay`` started from ports without an input delay, where OpenSTA
starts no path. The constraints now give these inputs a zero input delay on
``clk_core`` and ``out_clk`` an output budget, and the flow runs through.

Results
-------

Setup is at the slow corner and hold at the fast one, with ideal clocks, 5%
derates and the constraints' uncertainties.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup (ns)
     - Hold (ns)
   * - ``clk_core``
     - +0.150, read capture of queue 2
     - -0.185, FIFO bank 0 A_DIN
   * - asynchronous (recovery)
     - +1.580
     - +0.257
   * - ``clk_link``
     - -5.335, scan input of a DDR register
     - -0.258, queue 2 A_DIN
   * - crossings (``set_max_delay``)
     - -6.690, scan input of a read capture flop
     - none
   * - ``spi_sclk``
     - -7.070, scan input of the MISO register
     - +0.174
   * - ``out_clk``, ideal clocks
     - -14.575
     - +2.035

The core clock meets the placed target of -0.37 ns. The other misses fall in
three groups.

The first group are scan shift paths, timed in the functional mode. The scan
flops' SCD setup and hold checks carry no condition in the library, so holding
``scan_en`` at 0 does not remove them. The worst are the first flops of the
chains, timed from their ``portN_data[0]`` pad with the port's 12 ns input
delay. These paths exist only in shift. The flow reads
``constraints/scan_paths.sdc`` after stitching, when that file exists, so that
the functional and BIST modes can cut the paths into SCD there.

The second group is the DDR output. With ideal clocks the forwarded clock has
no latency while the data carries the pads' delay, so the ``out_clk`` line
above means nothing. Behind a trial clock tree, which is not kept, the window
misses on both sides.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ns)
     - Hold (ns)
   * - slow
     - -0.670
     - +2.274
   * - fast
     - +3.192
     - -0.210

A delay stage adds about 0.6 ns at the slow corner and 0.24 ns at the fast
one. One stage fewer would leave setup near -0.1 ns and hold near -0.45 ns, so
the stage count alone cannot open the window. The real tree, which hangs the
18 DDR muxes on one leaf, will move these figures, and they should be judged
again behind it.

The third group is hold into the SRAMs, which ask 0.33 to 0.41 ns on their
data and address pins. The registers in front of them do not give that with
ideal clocks, and hold repair after the clock tree takes these.

Unchecked
---------

Global routing ends with no overflow. Detailed routing, and so the DRC count,
is not part of this stage. The scan chains are stitched and their ends
checked, but no shift was simulated.

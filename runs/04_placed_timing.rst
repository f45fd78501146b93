Placed timing
=============

This record gives the state of the placed chip at a window depth of 5, with
the read capture and unit regions of the earlier records. The die is 2,640 um
square and the core 1,905.6 x 1,897.6 um. Cells and SRAMs fill 42.5% of the
core, and the placed netlist has 31,358 instances.

.. list-table:: Stage times, four threads
   :header-rows: 1

   * - Stage
     - Wall time
   * - Synthesis
     - 5 s
   * - Floorplan, pads, SRAMs, scan swap, power grid
     - 1 s
   * - Global placement and scan stitching
     - 3 s
   * - Repair, detailed placement, reports, trial route and tree
     - 19 s

Committed constraints
---------------------

With the committed constraints the flow stops at the floorplan, as it must on
an unconstrained end:

::

  Warning: There are 4 unconstrained endpoints.
    out_clk
    u_core_reset.u_other_sync.stage[0]$_DFF_PN0_/D
    u_link_reset.u_other_sync.stage[0]$_DFF_PP0_/D
    u_mbist.u_request_sync.stage[0]$_DFF_PP0_/D

The three flops take ``rst_link_n``, ``rst_core_n`` and ``bist_en``. Their
``set_max_delay`` bounds a path from a port that has no input delay, and
OpenSTA starts no path there. ``out_clk`` carries the forwarded clock and has
no check at all. The runs below add an input delay of 0 on ``clk_core`` to
the three inputs and an output delay on ``clk_link`` to ``out_clk``, which
clears all four. Both belong in the constraints.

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
     - +0.126, read capture of queue 2
     - -0.208, FIFO bank A_ADDR
   * - asynchronous (recovery)
     - +0.775
     - +0.257
   * - ``clk_link``
     - -5.476, scan input of a DDR register
     - -0.250, queue A_DIN
   * - crossings (``set_max_delay``)
     - -6.711, scan input of a read capture flop
     - none
   * - ``spi_sclk``
     - -7.093, scan input of the MISO register
     - +0.182
   * - ``out_clk``, ideal clocks
     - -14.575
     - +2.035

The core clock meets the placed target of -0.37 ns. The other misses fall in
three groups.

The first group are scan shift paths, timed in the functional mode. The scan
flops' SCD setup and hold checks carry no condition in the library, so holding
``scan_en`` at 0 does not remove them. Each chain's first flop is timed from its ``portN_data[0]`` pad
with the port's 12 ns input delay, and chain neighbours in other clock
domains are timed as crossings. These paths exist only in shift. The flow
reads ``constraints/scan_paths.sdc`` after stitching, when that file exists,
so that the functional and BIST modes can cut the paths into SCD there.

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
     - -0.723
     - +2.173
   * - fast
     - +3.153
     - -0.242

A delay stage adds about 0.6 ns at the slow corner and 0.24 ns at the fast
one. One stage fewer would leave setup at about -0.1 ns and hold at about
-0.5 ns, so the stage count alone cannot open the window. The real tree,
which hangs the 18 DDR muxes on one leaf, will move these figures; they
should be judged again after it.

The third group is hold into the SRAMs, which ask 0.33 to 0.39 ns on their
data and address pins. The registers in front of them do not give that with
ideal clocks, and hold repair after the clock tree takes these.

Unchecked
---------

Global routing ends with no overflow. Detailed routing, and so the DRC count,
is not part of this stage. The scan chains are stitched and checked for
their ends, but no shift was simulated.

Power-virus IR ECO
==================

The power virus drops the core supplies most in a dome over the middle of
the core, where the sorting tree, the window slices and the clock trunk's
taps and delay lines stand. The drop is far inside its limit (1.6% at the
virus power, that is 2% at 1.25 times it), but the hot spots were to be
cleared as an ECO on the frozen routed layout, with supply metal and spread
clock buffers, and with every timing target kept. This run tried the ECO
stage (``make eco``) on the release layout of commit d5ee902, which a whole
sign-off had judged (run 13). The stage itself was run at commit ce51dcf.

The stage
---------

``eco/ir_eco.tcl`` reads the routed DEF and the IR map of a whole sign-off
run on it (the ``ir`` check's ``VDD.voltage.csv`` and ``VSS.voltage.csv``,
by default ``build/signoff/cagayan/ir``). OpenROAD's own analysis was not
used. Everything after that is found by query, so the stage can run again
on a later layout:

- Hot spots are the worst pins of each net, at least 250 um apart and
  within 75% of the net's worst drop, four at most per net. Fill, decap,
  antenna diode and tap cells never name a spot. A VDD and a VSS spot less
  than 100 um apart share a patch, which reaches one strap pitch (75.6 um)
  beyond its spots and stays inside the core ring.
- In each patch a new strap, 6 um wide like the grid's own, goes halfway
  between each pair of neighbouring straps on TopMetal1 (upright) and on
  TopMetal2 (flat), and takes the net of its left or lower neighbour, so the
  nets keep alternating. The new positions are snapped to 10 nm.
- Each new TopMetal1 strap reaches every Metal1 rail of its net that it
  crosses through a via stack built from the grid's own via definitions
  (``via1_2`` to ``via5_6`` for a 6 um by 0.44 um crossing). Over an SRAM
  it stops on the SRAM's Metal5 straps of its net (``via5_6`` for 6 um by
  2 um). A TopVia2 array (``via6_7`` for 6 um by 6 um) joins each crossing
  of two straps of one net where one of them is new. Nothing is placed
  within 1 um of the other net's supply metal.
- Clock buffers, clock gates and inverters on clock nets within 40 um of a
  spot that stand within 8 um of one already kept are pushed four rows away
  from the spot, then legalized with every other cell locked. Fillers are
  removed first and put back at the end.
- Every signal net with a wire or via on a layer where the new metal lies
  (0.25 um around it), and every net of a moved cell, loses its wires. The
  router then runs its incremental global route and the detailed route,
  antennas are checked, and the layout is written with its netlist and
  database.

``make eco`` then streams and fills the ECO layout with the existing GDS rule
(``GDS_LAYOUT=build/eco/cagayan``) and measures the clock with
``make clock-report CLOCK_LAYOUT=build/eco/cagayan.def``.
``make eco-signoff`` runs the layout checks of ``signoff/cagayan_eco.toml``,
and ``make eco-ir-picture`` draws the maps before and after on one colour
scale and fails unless the drop on each net in each patch fell.

Hot spots
---------

Six patches came out. Drops are at the virus power, typical corner, 1.2 V.

.. list-table:: Hot spots of the release layout (``build/eco/hot_spots.rpt``)
   :header-rows: 1

   * - Patch
     - Box (um)
     - Worst VDD pin
     - Worst VSS pin
     - Logic under it
   * - hot1, centre
     - 1225 to 1392, 1232 to 1388
     - 2.073 mV at _23182_
     - 2.135 mV at clock_delay_clock_gates_1_43
     - sorting tree, the clock trunk's taps and delay lines (87 clock cells)
   * - hot2
     - 1191 to 1342, 911 to 1062
     - 1.685 mV at _41904_
     - 1.970 mV at _24829_
     - window slices
   * - hot3, FIFO tap
     - 1491 to 1658, 1248 to 1403
     - 1.650 mV at clkbuf_leaf_7_clock_tap_fifo_1_out
     - 1.886 mV at clkbuf_leaf_4_clock_tap_fifo_1_out
     - output FIFO banks and their clock leaves, over an SRAM's edge
   * - hot4, west centre tap
     - 925 to 1076, 919 to 1070
     - 1.643 mV at clkbuf_3_5_0_clock_tap_centre_1_out
     - 1.839 mV at the same buffer
     - window slices, centre tap's tree
   * - hot5
     - 1322 to 1473, 878 to 1029
     - 1.634 mV at _28560_
     - 2.017 mV at _26775_
     - window slices
   * - hot6
     - 1095 to 1246, 1020 to 1172
     - 1.673 mV at a sorting tree flop
     - 1.886 mV at _23157_
     - sorting tree, reference tracker

What was added
--------------

.. list-table:: Additions by patch (``build/eco/track_cost.rpt``)
   :header-rows: 1

   * - Patch
     - TopMetal1 straps
     - TopMetal2 straps
     - Stacks to Metal1
     - Stacks to Metal5
     - TopVia2 joints
   * - hot1
     - 5
     - 3
     - 105
     - 0
     - 23
   * - hot2
     - 3
     - 4
     - 60
     - 0
     - 18
   * - hot3
     - 5
     - 4
     - 53
     - 35
     - 28
   * - hot4
     - 4
     - 4
     - 80
     - 0
     - 24
   * - hot5
     - 4
     - 4
     - 80
     - 0
     - 21
   * - hot6
     - 4
     - 4
     - 74
     - 0
     - 24

That is 48 straps of 6 um, each as long as its patch (151 to 167 um), 487
via stacks and 138 joints. The straps share positions where patches overlap
(the TopMetal1 strap at x = 1231.3 um serves hot1, hot2 and hot6), and a via
that one patch has placed is not placed again. The report lists each strap's
box and each via's centre.

The top metals carry no signal, so the straps cost no track. Each stack
takes 13 tracks of Metal2 and of Metal4 over 0.7 um, one track of Metal3 and
three of Metal5 over 6 um. By patch, the stacks take this share of the track
length inside the patch:

.. list-table:: Track cost of the stacks (% of the patch's track length)
   :header-rows: 1

   * - Patch
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - hot1
     - 1.77
     - 1.03
     - 1.77
     - 3.08
   * - hot2
     - 1.16
     - 0.67
     - 1.16
     - 2.00
   * - hot3
     - 0.88
     - 0.52
     - 0.88
     - 3.39
   * - hot4
     - 1.52
     - 0.89
     - 1.52
     - 2.66
   * - hot5
     - 1.52
     - 0.89
     - 1.52
     - 2.66
   * - hot6
     - 1.40
     - 0.82
     - 1.40
     - 2.46

Forty-six clock cells moved (``build/eco/clock_moves.rpt``), 45 of them in
hot1: seven tap and gate buffers of the trunk (sg13g2_buf_16), 35 cells of
the delay lines behind them (sg13g2_buf_4) and three inverters of the
centre tap's tree. The last is an inverter in hot5. Legalizing in the packed
centre took many of them further than four rows (15.1 um): the median move
was 18 um and the largest 40 um (clock_tap_west_upper_0).

The router took the wires off 1322 nets (1266 cut by new metal, 56 of moved
cells); sign-off's frozen check counts 1499 nets whose wiring changed, since
the router also touched neighbours. The stage took 19 s and left no router
marker and no antenna fault::

    patches 6
    additions 673
    clock_cells_moved 46
    nets_rerouted 1322
    route_drc 0
    antenna_violations 0

Results
-------

.. figure:: 17_ir_before.png

   Static drop before the ECO, on the fixed scale of 0 to 2.4 mV, with the
   patches drawn (``make eco-ir-picture``).

.. figure:: 17_ir_after.png

   The same after the ECO.

.. list-table:: Worst drop in each patch, from sign-off's ``ir`` check before (run 13) and after
   :header-rows: 1

   * - Patch
     - VDD before (mV)
     - VDD after (mV)
     - VSS before (mV)
     - VSS after (mV)
   * - hot1
     - 2.073
     - 1.808
     - 2.135
     - 2.021
   * - hot2
     - 1.685
     - 1.617
     - 1.970
     - 1.864
   * - hot3
     - 1.650
     - 1.483
     - 1.886
     - 1.771
   * - hot4
     - 1.643
     - 1.568
     - 1.839
     - 1.744
   * - hot5
     - 1.634
     - 1.560
     - 2.017
     - 1.812
   * - hot6
     - 1.673
     - 1.599
     - 1.886
     - 1.786

Every patch fell on both nets, by 4% to 13%. The chip's worst drop went from
0.173% to 0.151% on VDD and from 0.178% to 0.168% on VSS, against 1.6%. The
gain is small because most of the drop is the mesh's own, from the pads on
the ring to the middle of the core; the patches only shorten the last part,
rail and via stack.

.. list-table:: Timing and clock, before (run 13) and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Sign-off setup, func slow (ns)
     - -0.314 (DDR output, pending)
     - -0.314 (0.5 ps worse)
   * - Sign-off hold, func fast (ns)
     - -0.071 (DDR output, pending)
     - -0.071 (0.2 ps worse)
   * - Sign-off core setup, func slow (ns)
     - 0.193
     - 0.193
   * - Sign-off setup, bist slow (ns)
     - -0.231 (pending)
     - -0.227
   * - Sign-off setup, scan slow (ns)
     - 0.677
     - 0.692
   * - Sign-off hold, scan fast (ns)
     - 0.115
     - 0.097
   * - Sign-off hold, func slow / typical / fast, core (ns)
     - 0.394 / 0.222 / 0.128
     - 0.398 / 0.223 / 0.128
   * - Flow's routed timing, slow setup / fast hold (ns)
     - 0.060 / -0.026
     - 0.060 / -0.026
   * - clk_core insertion, slow / typical / fast (ns)
     - 2.471 / 1.647 / 1.174
     - 2.537 / 1.670 / 1.194
   * - clk_core skew, slow / typical / fast (ns)
     - 0.178 / 0.137 / 0.101
     - 0.230 / 0.151 / 0.114
   * - Sign-off clock_skew_ns / clock_latency_ns
     - 0.440 / 3.288
     - 0.447 / 3.316
   * - Power at the virus (mW)
     - 62.434
     - 62.461
   * - Signal wire length (um) / vias
     - 2,571,505 / 286,471
     - 2,574,076 / 287,951

The clock paid most: the moved trunk cells made the FIFO branch later, so
the latest clk_core sink at the slow corner is now the FIFO SRAM's A_CLK at
2.537 ns, and the skew grew by 52 ps (limits 3.5 ns and 0.6 ns). Every
timing target that the release layout met is still met. The three misses
already pending moved by less than a picosecond on the DDR outputs and
gained 4 ps on the BIST read path.

Sign-off
--------

The ECO layout was judged with ``signoff/cagayan_eco.toml``, which repeats
the main configuration with the layout from ``build/eco`` and freezes ports,
netlist, logic, placement, clock tree, pins and outline against the release
layout, with the 46 moved cells listed as exceptions::

    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         11 of 11 items passed
    PASS  macros       7 of 7 items passed
    PASS  frozen       9 of 9 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
        drop/VDD 0.15067 % (at most 1.6), 1.81 mV at _23498_ (1234.19, 1266.63)
        drop/VSS 0.16842 % (at most 1.6), 2.02 mV at _00864__tree_1_3_0_1 (1263.72, 1367.98)
    PASS  parasitics   3 of 3 items passed
    PASS  corners      15 of 15 items passed
    PASS  clocks       27 of 27 items passed
    OPEN  slack        58 of 63 items passed    (the start layout's pending misses)
    OPEN  electrical   19 of 28 items passed    (the start layout's pending pad slew)

Once the ECO configuration had its own pending rows (the start layout's
misses, carried over), ``make eco-signoff`` ended::

    OPEN  routing      5 of 6 items passed
        fail top_layer: 72 nets above Metal5: bist_done on TopMetal2 ... [open: tool: the 72 signal ports are the bond pads ...]
    SIGNOFF PARTIAL cagayan_eco (not signed off): 7 passed; open: routing

Its routing items found 0 rule violations, 0 of 38109 signal nets open and
no short. The filled GDS passed the kit's density deck with no marker, and
sign-off's drc check on it passed::

    PASS  drc          3 of 3 items passed, 1869 s
        note: not counted: 1030 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  lvs          23 of 23 items passed, 1139 s The goal ``ir_drop_mv`` at most 2.13 passed (2.021),
but the goals check as a whole needs the bench's figures for the locked
goals, so it belongs to a whole run.

Not run
-------

- The logic and function groups (bench, gatesim, equiv, rtl, structure,
  crossings), sdc, constrained and exceptions, and a whole run of the ECO
  configuration with ``--record``.
- The start layout was the release layout of run 13, since the sign-off IR
  map belongs to it. A later layout needs its own whole sign-off first, and
  its run of the stage will move other cells: the ``[frozen]`` exceptions
  must then be replaced with ``build/eco/frozen_except.toml``.

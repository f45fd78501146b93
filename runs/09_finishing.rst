Stream-out and fill
===================

We streamed three layouts to GDS with the seal ring and fill, ran the kit's
density deck and its main DRC deck on them, ran sign-off's decks on the routed
ones, and shifted and reset the routed netlist in four states. The first was
the placed chip with filler cells added in a scratch session, since no routed
chip existed yet. The other two were routed chips, each taken as a snapshot of
``build/final`` so that the GDS and the netlist stay the DEF's while routing
goes on.

Fill shapes merged
------------------

On the placed trial the kit's DRC found the fill itself at fault. The later
passes of the metal fill took what the first pass had left, right up to the
edge of its squares, so small bars touched large squares and merged into
shapes wider than 5 um::

     14422 M2Fil.a2
      2878 M1Fil.a2
      1146 M5Fil.a2
       828 M4Fil.a2
       812 M3Fil.a2

Each pass now leaves its own spacing around what it has placed before the
next pass starts.

Routing took the room
---------------------

On the routed chip the same fill missed Metal2, whose short vertical wires
for pin access leave only narrow gaps. The fill kept 1.0 um from drawn metal
and sized its squares for a global 46%, which also left the 800 um windows in
the middle of the core thin on Metal3 and Metal4::

    Metal2   34.24  35 to 60   window 23.35  FAIL
    Metal3   44.61  35 to 60   window 24.47  FAIL
    Metal4   43.96  35 to 60   window 23.74  FAIL

The fill now keeps 0.6 um from drawn metal and 0.5 um on Metal1 and Metal2.
Its first pass is dense enough (45% of the free area at least) to lift the
windows where routing leaves little room, unless the layer would then pass
56% globally, and the later passes add bars of both directions and 1 um
squares.

Results
-------

.. list-table:: Global density (%), and the emptiest 800 um window
   :header-rows: 1

   * - Layer
     - Limits
     - Placed trial, first fill
     - Routed, 1.0 um clearance
     - First routed snapshot
   * - Activ
     - 35 to 55
     - 38.04
     - 38.17
     - 38.15 (32.34)
   * - GatPoly
     - 15 or more
     - 16.84
     - 16.70
     - 16.70
   * - Metal1
     - 35 to 60
     - 38.24
     - 38.63
     - 38.44 (31.24)
   * - Metal2
     - 35 to 60
     - 41.96
     - 34.24
     - 38.25 (28.98)
   * - Metal3
     - 35 to 60
     - 46.39
     - 44.61
     - 47.61 (27.05)
   * - Metal4
     - 35 to 60
     - 46.50
     - 43.96
     - 47.63 (28.77)
   * - Metal5
     - 35 to 60
     - 46.45
     - 44.90
     - 47.78 (33.65)
   * - TopMetal1
     - 25 to 70
     - 34.89
     - 34.89
     - 34.89
   * - TopMetal2
     - 25 to 70
     - 29.87
     - 29.87
     - 29.87

The kit's density deck agreed with the fill's own figures to the second
decimal and found no marker on the placed trial or either routed snapshot. The
second snapshot's figures are within 0.1 of the first's.

.. list-table:: Kit DRC, main deck without the extra rules, four parts
   :header-rows: 1

   * - Rule
     - Placed trial, first fill
     - First routed snapshot
   * - MnFil.a2, Metal1 to Metal5
     - 20,086
     - 0
   * - Pad.fR, Metal2 to TopMetal2
     - 1,030
     - 1,030
   * - metal1_pin_Offgrid
     - 252
     - 252
   * - Time
     - 18 min
     - 22 min

The Pad.fR markers are the kit's bond pad on the kit's own I/O cells, which
sign-off notes and does not count, and the off-grid Metal1 pins are inside two
of the pads' ESD clamp cells (``sg13g2_Clamp_P15N15D`` and
``sg13g2_Clamp_N15N15D``), so the fill, the seal ring and the routed chip
added no marker of their own. The stream takes 6 s, the seal ring and fill
3.5 min and the density deck 3 min.

The scan shift passed on all eight chains of both routed snapshots, 659 or 660
flops each (5,276 in all). The chains that start on the falling-edge flops of
the SPI and DDR outputs came out one cycle sooner than their flop count, as
the trace of their clocks expected. After 15 link cycles of reset every one of
``out_valid``, ``out_clk``, ``spi_miso``, ``bist_done``, ``bist_fail`` and
``out_data[15:0]`` stayed known to the end of the run. Each simulation took
under 5 s.

Sign-off's decks
----------------

We then ran sign-off's own ``drc`` and ``lvs`` checks, with the kit's extra
rules, on the first routed snapshot (``-D layout=`` the snapshot). LVS passed
at once: every pin and port of the 159,710 instances is on its database net, with
the SRAMs, pads, corners and I/O fillers as the kit's black boxes. The extra
rules found what the main deck does not read, fill shapes closer together
than 0.42 um::

    fail rule/M2Fil.b: 44 of 'Min. Metal2:filler space = 0.42' at (1136.58, 819.48) ...
    fail rule/M3Fil.b: 4 of 'Min. Metal3:filler space = 0.42' ...
    fail rule/M4Fil.b: 1 of 'Min. Metal4:filler space = 0.42' ...
    fail rule/M5Fil.b: 1 of 'Min. Metal5:filler space = 0.42' ...

The later fill passes place their shapes on the local shape of what is left,
not on one grid, and two such pieces met across a narrow gap. The fill now
deletes the smaller shape of each pair closer than 0.42 um, exactly the 50
that sign-off had marked, and fails if any pair is left. On a second routed
snapshot, streamed with that fill, both checks passed their rules; each
failed only on its pending row, which no longer has anything to cover.

.. list-table:: Sign-off's decks on the routed snapshots
   :header-rows: 1

   * - Check
     - First snapshot
     - Second snapshot, final fill
   * - drc, main and extra rules
     - 50 MnFil.b
     - clean, 1,030 Pad.fR noted and not counted
   * - lvs
     - clean
     - clean
   * - Time, drc and lvs together
     - 32 min
     - 35 min

IR map
------

Sign-off's power check could not read the final netlist of either snapshot.
Yosys stopped at the first buffer of the wide-net trees, whose instance had
the same name as the net it drives::

    ERROR: Failed to detect width for identifier \u_mbist.element_0__tree_5_4!

A renamed copy of the second snapshot gave a drop of 0.16% on VDD and 0.22% on
VSS. The tree names have since been given their own nets, so the map below
comes from the whole sign-off run that follows.

Whole sign-off from a clean checkout
------------------------------------

``make signoff`` ran in a clean export of commit 802ae9c with an empty build
folder, and took 49 min: synthesis to the final DEF in 7 min, the GDS in
6 min, sign-off in 35 min and the three own checks in seconds. The target
failed, as it should while sign-off fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc
     - 863 rules with density, no marker; 1,030 Pad.fR noted and not counted
   * - lvs
     - 160,445 instances, 38,113 nets and 76 ports, no open, short or port fault
   * - ir
     - 2.07 mV (0.17%) on VDD at ``_23182_``, 2.14 mV (0.18%) on VSS, at
       62.4 mW
   * - scan shift
     - 8 chains of 663 or 664 flops, all pass
   * - X after reset
     - 21 outputs known
   * - IR picture
     - drawn

Sign-off itself ended in FAIL. Every failed check failed only on a pending
row that no longer covers a failure. The checks still open are slack (the DDR
outputs by 0.31 ns setup and 0.07 ns hold in the functional and BIST modes,
and 77 BIST read ends), electrical (pad pin slews), routing (the pad pins on
TopMetal2 read as nets above Metal5) and record, which waits for the first
kept run.

.. image:: 09_ir_map.png

Not run or not checked
----------------------

- Our own runs of the kit's deck left out the extra rules, which only
  sign-off's runs covered.
- The whole run used a clean export in a scratch folder, not the shared
  build folder, and was not kept with ``--record``.
- Our own DRC counts are from the first routed snapshot. Every new route
  needs the GDS streamed again, which ``make gds`` does when the DEF is newer.
- The fill's figures and the density deck judge the global and 800 um window
  densities only, and no timing was run with the fill in place.

Release 1.6.1: core ring loops 5 um apart, own wide-line deck, tree_floor
=========================================================================

Release 1.6's layout broke the kit's recommended rule TM2.bR (5 um beside a
TopMetal2 line wider than 5 um over a run of more than 50 um) at two places,
and a one-line fault of the span floor passed every test in CI. Release
1.6.1 keeps release 1.6's RTL and base layers.

The ring
--------

The core ring's two loops, each 10 um wide, lay 4 um apart. On the south
and north edges both loops are TopMetal2 and run side by side for about
1,940 um: the two pairs, at (1320.00, 352.44) and (1320.00, 2286.00), are the
midpoints of those runs. The east and west sides are TopMetal1, which has no
such rule.

Neither the kit's deck nor sign-off's ``drc`` reported them. The kit's
topmetal2 table executes TM2.bR on release 1.6's ECO GDS and reports no
marker (its own run here, 47 s). Its rule measures TopMetal2 against its own
parts wider than 5 um with a shielded separation: the outer loop is in both
inputs, and its own edge hides the inner loop from it. The kit's M1.e, M1.f,
Mn.e and Mn.f are written the same way. On a drawn case, two 10 um TopMetal2
lines 4 um apart over 100 um and two 0.5 um Metal2 lines 0.22 um apart over
5 um, the kit's topmetal2 and metaln tables execute TM2.bR and M2.e and
report nothing.

Fix (fbec302): the ring spacing is 5 um and the clearance from the outer loop
to the pads' inner edge 16 um (was 17), so the margin round the core is
unchanged. The outer loop is VDD; it moves 1 um outward, and the six VDD
feed points of the power analysis move to its new centre lines.

Own deck (766cafb): ``signoff/decks/wide_space.drc`` measures the same five
rule families transparently, with the values from the kit's rule file, and
reports each pair once. ``signoff/chip.toml`` lists it under ``[decks] own``,
so every level's ``drc`` runs it.

- On the drawn case it gives one TM2.bR and one M2.e pair and none at the
  rules' own spacing (``make wide-space-fault``, in CI).
- On release 1.6's ECO layout (development build of b857653, whose ECO
  layout's components are those of the release run), sign-off's ``drc``
  alone (``signoff run signoff/cagayan_eco.toml --only drc``, 2,099 s):

  ::

    FAIL  drc          4 of 5 items passed, 2099 s
            fail own/wide_space/TM2.bR: 2 of 'TM2.bR: 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um, two wide lines included' at (1320.00, 2286.00) in cagayan, (1320.00, 352.44) in cagayan

- On the new ECO layout (development build) it reports nothing, in 93 s.

What else moved
---------------

On the development build of fbec302, whose ECO DEF and filled GDS are
byte-identical to the whole run's (below):

- The placed layout's components equal release 1.6's; the routed layout's
  equal release 1.6's ECO layout's but for the ECO's two clock moves and the
  fill cells beside them, and the new ECO layout's equal release 1.6's ECO
  layout's: the ECO makes the same two moves.
- Against release 1.6's ECO GDS (a layer-by-layer XOR of the two filled
  GDS files), only Metal1 to Metal5, Via1 to Via4, TopVia1, TopMetal1,
  TopVia2, TopMetal2, their pin shapes and the metal fill differ; every
  front-end layer, its fill included, and the seal ring are the same.
- Routed figures: 76.526 / 79.087 mW, worst drop 2.359 / 2.542 mV (as in
  release 1.6), setup +0.11155 ns (DDR lanes, release 1.6 +0.11216 ns),
  hold +0.04908 ns. The ECO's timing goals follow the routed chip: setup at
  least 0.1096 ns, hold at least 0.0471 ns.

tree_floor
----------

The mutant of ``rtl/span_floor.sv`` that leaves ``held[8+entry]`` unset drops
the merge tree's buffer entries from the floor's candidates. The floor's own
search assertion reads the same candidates, so it cannot see it, and no bench
run held a hit in the tree that was older than B, every window head and
R - 2^14 at once: in a stream in time order B is older than every tree entry.

``tree_floor`` (82873d5): ``LATENESS`` 0, group 1 sends 560 hits with
``out_ready`` low, filling the FIFO and the buffers above it; X, sent on
group 2 14,000 ticks behind R, passes its R test at once and waits in the
tree; 16 hits on groups 4 to 7 move R to 19,384 ticks ahead of X; after 300
link cycles, so that X's queue has been idle for several rounds, a hit
33,768 ticks ahead of X is sent on group 5.

.. list-table::
   :header-rows: 1

   * - Build
     - 7.299 ns
     - 6.667 ns
   * - RTL, window depth 5
     - pass: the hit is dropped (``DROPS[5]`` 1), X leaves as a late escape
     - pass
   * - RTL, window depth 12
     - pass
     - pass
   * - mutant (``make mutant-tree``)
     - fail: the model's "never accepted", "was accepted", ``DROPS[5]`` reads
       0, ``HITS[5]`` reads 5
     - fail, the same four lines

All 29 bench runs pass at both grades, and the five depth-12 runs at both.

Whole run
---------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 29d65e3 from
an empty build folder, started at 20:18. The steps::

    PASS cagayan_150_routed, 673 s
    PASS cagayan_routed, 683 s
    PASS eco, 704 s
    PASS clock-report, 32 s
    PASS x-sim, 2 s
    PASS scan-sim-timing-fault, 37 s
    PASS rehearsal, 93 s
    PASS scan-sim, 66 s
    PASS bist-sim-fault, 1 s
    PASS bist-sim-timing-fault, 13 s
    PASS bist-sim, 112 s
    PASS bist-switch-sweep, 1298 s
    PASS views, 7 s
    PASS cagayan_150, 5338 s
    PASS cagayan, 5630 s
    PASS cagayan_eco, 6469 s
    PASS ir-picture, 4 s
    PASS eco-ir-picture, 6 s
    PASS margins-levels, 11 s

``make signoff`` ended with exit 0 after 8,720 s. Verdicts::

    SIGNOFF OPEN cagayan (not signed off): 28 passed; open: routing;
      not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN cagayan_eco (not signed off): 29 passed; open: routing;
      not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN cagayan_150 (not signed off): 29 passed; open: routing;
      not applicable: rebuilt, levels, faults, record

``drc`` passed at every level, its own deck included (``own0.lyrdb`` with no
item at each level). ``goals`` passed 9 of 9 at both ECO levels (2.348 mV,
at most 2.358; 2.531 mV, at most 2.541; no cell added, removed or resized;
setup and hold +0.11155 / +0.049077 ns, at least 0.1096 / 0.0471).
``routing`` is open on the 'tool:' row alone (``top_layer``). The ECO made
the same two clock moves as in release 1.6. Its patches in sign-off's
maps::

    PATCH hot1 VDD 2.157 mV (0.1797%) at (1330.6, 1312.2) _38600_, 2.167 mV before
    PATCH hot1 VSS 2.348 mV (0.1957%) at (1326.4, 1315.1) _38601_, 2.359 mV before
    PATCH hot2 VDD 1.931 mV (0.1609%) at (1162.7, 1561.5) _30457_, 1.956 mV before
    PATCH hot2 VSS 1.835 mV (0.1529%) at (1230.7, 1565.2) _33222_, not patched
    PATCH hot3 VDD 1.809 mV (0.1507%) at (1145.2, 1130.5) _31472_, 1.818 mV before
    PATCH hot3 VSS 2.005 mV (0.1671%) at (1147.7, 1126.8) clkbuf_6_12__f_clock_tap_centre_1_out, 2.012 mV before
    PATCH hot4 VDD 1.810 mV (0.1508%) at (1601.8, 1311.8) _03256__tree_1_3, 1.813 mV before
    PATCH hot4 VSS 2.028 mV (0.1690%) at (1550.0, 1323.2) _26120_, 2.037 mV before
    PATCH hot5 VDD 1.835 mV (0.1529%) at (1383.4, 1077.7) clkbuf_2_2_0_clock_tap_centre_1_out, not patched
    PATCH hot5 VSS 2.103 mV (0.1752%) at (1385.4, 1081.3) _25794_, 2.123 mV before
    PASS ir_picture: build/eco/ir_after.png

Other figures: power 76.53 / 79.09 mW; DDR lanes +0.112 / +0.049 ns;
``clk_core`` insertion 2.729 / 1.812 / 1.292 ns and skew 0.471 / 0.335 /
0.249 ns at slow / typical / fast (BIST mode 0.471 / 0.335 / 0.264 ns);
every class as in release 1.6 to 1 ps, over +0.067 ns at 150 MHz, the worst
core class the SRAM reads at +0.247 ns; BIST with layout delays 2,583 to
2,587 core cycles, its planted fault caught at three corners and both
grades; scan shift with no violation of 113,616 to 113,622 timing checks a
corner; the switch sweep passed 2,500 runs. ``mutants`` passed at every
level, 26 of 30 caught in the draw over all logic and 16 (17 at 150 MHz) of
20 in the control draw. The survivors are release 1.6's: 1, 5, 19, 26, 94,
97, 100 and 103 (103 caught at 150 MHz), each with the test or reason of
runs/36. Sign-off's bench does not run ``tree_floor``; the draw held no
mutant of the floor's tree entries.

After the run
-------------

``make wide-space-fault`` failed in ``make ci`` on a clean clone of 29d65e3:
KLayout takes a relative report path from the layout's folder, so the deck
wrote no report and the judge stopped on the missing file. f56a4df passes
absolute paths; ``make ci`` then passed on a clean clone of f56a4df in
1,788 s (``.ci/run``, eight jobs). The change touches no step of ``make
signoff``.

Open
----

- ``routing:top_layer`` at all three levels, the 'tool:' row; no level is
  signed off.
- ``--release`` was not run.
- The own deck covers M1.e, M1.f, Mn.e, Mn.f and TM2.bR. The kit's 45-degree
  rules M1.i and Mn.i also measure a layer against a part of itself and are
  not in it (no drawn case was tried on them), and the kit's other two-layer
  checks were not surveyed.
- Survivors 5 and 103 still have no test that catches them.

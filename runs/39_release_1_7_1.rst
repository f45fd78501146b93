Release 1.7.1: the IR ECO's stacks reach the hot rails
========================================================

Release 1.7's IR ECO lowered the worst drop but missed its own per-patch
checks: in its estimate hot3's and hot4's VDD drops fell by 2 and 0 uV
against a margin of 2 uV, and in sign-off's map after the ECO hot4's VDD
drop rose by 2 uV. Release 1.7.1 keeps release 1.7's RTL, synthesis and
routed layout and builds the ECO again. ``REVISION`` still reads 0x1700
(interface, "Registers").

Cause
-----

The drop at each hot spot peaks along the one or two Metal1 rails that feed
the hot cells, halfway between the old straps' stacks. hot4's VDD rail at
y = 1568.70 um reads 1.796 mV under ``clkbuf_4_7_0_clock_tap_centre_1_out``
and about 1.54 mV on the rails beside it. A new strap lowers that peak only
through a stack on those rails, and the ECO placed none there. It tried
only the grid's own 6 um stack, centred on a strap at the midpoint between
two old straps, and left it out wherever it came within 1 um of a protected
wire. The hot rails lie in the densest logic, where a vertical Metal2 wire
of a protected net crossed almost every such place. The ECO log now names
the wire, for example::

    eco: hot4 VDD: no stack at (1420.30, 1568.70), 17.6 um from the spot; the full stack cuts Metal2 net3957
    eco: hot1 VDD: no stack at (1269.10, 1319.22), 49.4 um from the spot; the full stack cuts Metal2 _20678_

In release 1.7's ECO neither hot1's nor hot4's VDD straps had a rail stack.

Change (6e8fd2d)
----------------

- Where the grid's stack would cut a protected wire, a narrow stack is
  tried: six Via1 to Via4 cuts a level with three TopVia1 cuts, or three
  with one, with the grid stack's cut size, spacing and enclosures. Three
  cuts is the fewest whose Metal3 bar (1.11 by 0.20 um) meets the layer's
  minimum area. The stack slides across the strap's width in steps of
  0.24 um, nearest the centre first.
- A new TopMetal1 strap of a net with a hot spot in the patch may move up
  to 12 um off its midpoint, 2 um from every other TopMetal1 shape (the
  kit's spacing is 1.64 um). It goes where the most of the net's rails
  within 10 um of its spots take a stack, and ties go to the midpoint.
  Overlapping patches share one strap.
- New metal keeps 0.3 um from a protected wire (was 1 um), above the
  0.21 um spacing of Metal2 to Metal5.

The protected nets, the clock move and the patches themselves are as in
release 1.7.

Development build
-----------------

The ECO on release 1.7's routed layout in the development build (the
whole run's routed DEF and GDS are byte-identical to it), with the changes
one at a time:

.. list-table::
   :header-rows: 1

   * - ECO
     - Stacks narrowed
     - Stacks left out at protected wires
     - Nets routed again
     - Estimate
   * - release 1.7
     - 0
     - 367
     - 9
     - fails at hot3 and hot4 VDD (falls of 2 and 0 uV), worst 2.291 -> 2.285 mV
   * - narrow stacks
     - 64
     - 303
     - 44
     - fails at hot3 and hot4 VDD (2 and 0 uV), worst 2.291 -> 2.285 mV
   * - and strap moves
     - 75
     - 292
     - not recorded
     - not run
   * - and a 0.3 um halo (kept)
     - 159
     - 195
     - 161
     - passes, every patched net 6 to 149 uV lower, worst 2.291 -> 2.258 mV

With narrow stacks and strap moves but the 1 um halo, the hot rails still
took a stack at only hot1's and hot2's VDD (one of three rails each) and
hot4's VDD (one of six). The flow's own timing of the ECO layout is the
same as release 1.7's: setup +0.074 ns at slow, hold +0.045 ns at fast.
The route has no violation and no antenna violation.

Whole run
---------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of a04f15e from
an empty build folder, started at 05:31. Its synthesis netlist, routed DEF
and GDS are byte-identical to release 1.7's development build, and its ECO
DEF to this release's. The steps::

    PASS cagayan_150_routed, 754 s
    PASS cagayan_routed, 759 s
    PASS eco, 965 s
    PASS eco-estimate, 133 s
    PASS clock-report, 48 s
    PASS x-sim, 3 s
    PASS scan-sim-timing-fault, 54 s
    PASS rehearsal, 141 s
    PASS scan-sim, 96 s
    PASS bist-sim-fault, 4 s
    PASS bist-sim-timing-fault, 72 s
    PASS bist-sim, 360 s
    PASS bist-switch-sweep, 1544 s
    PASS views, 7 s
    PASS cagayan, 6428 s
    PASS cagayan_150, 6617 s
    PASS cagayan_eco, 6857 s
    PASS ir-picture, 2 s
    PASS eco-ir-picture, 7 s
    FAIL margins-levels, 9 s

``make signoff`` ended with exit 2 after 9,595 s. Verdicts::

    SIGNOFF OPEN cagayan (not signed off): 28 passed; open: routing;
      not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN cagayan_eco (not signed off): 29 passed; open: routing;
      not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN cagayan_150 (not signed off): 29 passed; open: routing;
      not applicable: rebuilt, levels, faults, record

``routing`` is open on the 'tool:' row alone (``top_layer``), as in every
release since 1.0; tried again alone on release 1.7's routed layout before
this run, it is unchanged. ``goals`` passed 9 of 9 at both ECO levels:
worst drop 2.260 mV (at most 2.290) and 2.433 mV (at most 2.466), no cell
added, removed or resized, setup and hold +0.11571 / +0.049601 ns (at least
0.1138 / 0.0477). ``frozen`` passed with the one clock move.

The IR ECO's own checks pass. ``eco-estimate`` finds every patched net 6 to
149 uV lower. ``eco-ir-picture``, sign-off's maps before and after::

    PATCH hot1 VDD 2.069 mV (0.1724%) at (1307.4, 1319.5) _39142_, 2.101 mV before
    PATCH hot1 VSS 2.260 mV (0.1883%) at (1323.9, 1323.3) _39123_, 2.291 mV before
    PATCH hot2 VDD 1.927 mV (0.1606%) at (1243.9, 1054.1) clkbuf_4_4_0_clock_tap_centre_1_out, 1.942 mV before
    PATCH hot2 VSS 2.256 mV (0.1880%) at (1240.6, 1050.6) _30807_, 2.260 mV before
    PATCH hot3 VDD 1.860 mV (0.1550%) at (1547.5, 1318.7) hold6549, 1.870 mV before
    PATCH hot3 VSS 2.056 mV (0.1713%) at (1547.9, 1315.2) _43123_, 2.066 mV before
    PATCH hot4 VDD 1.790 mV (0.1492%) at (1435.9, 1576.8) clkbuf_4_7_0_clock_tap_centre_1_out, 1.796 mV before
    PATCH hot4 VSS 1.869 mV (0.1558%) at (1444.3, 1579.7) clkbuf_6_36__f_clock_tap_centre_1_out, not patched
    PATCH hot5 VDD 1.535 mV (0.1279%) at (1634.4, 1009.7) clkbuf_leaf_249_clock_tap_centre_1_out, not patched
    PATCH hot5 VSS 1.886 mV (0.1572%) at (1625.2, 1013.3) _00915__tree_1_1_6_5, 2.034 mV before
    PASS ir_picture: build/eco/ir_after.png

The failed step is ``margins-levels``. The ECO layout loses 19.5 ps in one
class against the routed layout at both grades, where the budget is 10 ps::

    COMPARE Merge tree, windows and coder: setup +0.8598 -> +0.8403 ns (-0.0195)
    FAIL margins: Merge tree, windows and coder: setup lost 0.0195 ns against build/signoff/cagayan
    COMPARE Merge tree, windows and coder: setup +0.2468 -> +0.2273 ns (-0.0195)
    FAIL margins: Merge tree, windows and coder: setup lost 0.0195 ns against build/signoff/cagayan_150_routed

The class's worst end is the same before and after, from
``u_sort_core.u_tree.u_root.first_item[19]`` to
``u_sort_core.u_coder.rec1[19]``, which runs through hot1. Its nets are
protected, so none was cut or routed again, but the loss is spread along
the path: the load of ``_43080_`` grew by 2.3 fF (5 ps with the slew it
gives ``fanout5697``), most other stages by 0.1 to 0.5 ps, and the launch
clock by 3 ps. It is coupling to the nets routed again (161, where release
1.7 routed 9): after the run, a look at the ECO layout found, for each of
the three stages that lost most (the nets driven by ``_43080_``,
``_43020_`` and ``_43072_``), a net routed again within 0.6 um on one
layer (``net6826`` on Metal5, ``_16174_`` on Metal3, and the clock net
``clknet_leaf_158_clock_tap_centre_1_out`` on Metal3), and no narrow stack
within 2 um. The other stages were not traced. The
class keeps +0.840 ns at 137 MHz and +0.227 ns at 150 MHz, above the
+0.067 ns asked of every class there; the worst core class at 150 MHz is
now this one. Every other class moved by less than 5 ps or gained.

A change that keeps 1 um from the wires of paths near their class's worst
and 0.3 um only from nets protected for their reach alone was tried on the
development build after the run, and left out. Its estimate passed (worst
drop 2.291 -> 2.285 mV, 125 stacks narrowed, 129 nets routed again), but
sign-off's slack on it, judged against this run's routed levels, still
failed the budget in the same class (16.3 ps) and in the output FIFO,
packer and link side class (22.3 ps) at both grades. So the halo alone is
not the cause. A second trial gave the 161 nets routed again twice the
layers' spacing (a non-default rule on each that had none), with the
release's halo. Its estimate matched this release's (worst 2.291 -> 2.258
mV) and it routed without violation, but it still failed the budget, in the
merge tree class (14.9 ps) and the SRAM inputs class (18.3 ps), at both
grades. It was left out too. A next ECO must cut fewer nets near the
critical classes' paths, for example by treating the nets beside a
protected wire as protected as well.

Other figures: power 77.36 / 79.95 mW (ECO layout, 137 / 150 MHz); DDR
lanes +0.116 / +0.050 ns; ``clk_core`` insertion 2.661 / 1.764 / 1.252 ns
and skew 0.498 / 0.352 / 0.259 ns at slow / typical / fast (BIST mode
2.663 / 1.764 / 1.252 and 0.500 / 0.352 / 0.259 ns); BIST with layout
delays passes at three corners and both grades, its planted fault caught;
scan shift and the four-state run pass; the switch sweep passed 2,361
runs; the rehearsal's ``frozen`` and ``equiv`` passed.

``mutants`` passed at every level: 26 of 30 in the draw over all logic, 15
of 20 in the control draw (16 at 150 MHz). Survivors 1, 6, 19, 26, 96, 97,
98, 101 and 104 (not 104 at 150 MHz), the same as in release 1.7.

Bench
-----

Sign-off's bench takes twelve runs at most, and ``tree_floor`` was not among
them. The review run now ends with it as case (n), after enabling every
group again, since case (m) leaves two groups disabled. The review run
passes at both grades (4.4 s). ``make mutant-tree`` (in CI) now also needs
the review run to fail on the floor without the merge tree's entries, and it
does, in case (n). ``deep_backlog`` (37 s alone) does not fit in sign-off's
40 s for all runs together.

Survivor 6 of sign-off's draw sets every queue block valid during a flush.
We tried a stream restarted 21,000 ticks after an idle flush, one hit a
link cycle at 10 ticks a cycle and ``LATENESS`` 16,383, on a copy of the RTL
with that mutant, outside the project: it lost no hit, as on the RTL. By
reasoning, the stale blocks last only to the first answer after the flush.
Every queue is empty then, since the windows take a new hit at once, so
every queue counts as idle since the round before, and each live block is
reseeded from the hits of the last two rounds or cleared. F is then held low
for about one round, which only keeps more. The test was not kept.

CI
--

``.ci/run`` on a clean clone of 1da6a48 (the tree of the run with the
stronger ``make mutant-tree``), ``CI_JOBS=4`` and an empty HOME, beside the
whole run: ``make ci`` passed in 4,324 s, ``make check-docs`` and ``make
mutant-tree`` among its targets.

Open
----

- ``margins-levels`` fails: the ECO takes 19.5 ps from the merge tree,
  windows and coder class at both grades, against a budget of 10 ps.
- ``routing:top_layer`` at all three levels, the 'tool:' row; no level is
  signed off. ``--release`` was not run.
- Survivor 6 and the inverted step test (104 at 137 MHz) have no catching
  test. ``deep_backlog`` is not in sign-off's bench.

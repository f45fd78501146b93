Release 1.7: span guard queue blocks over two laps, deep_backlog
=================================================================

Release 1.6.1 dropped hits sent in time order while a deep backlog drained,
within the interface's backlog bound and with room in their queues (design
review P14). Release 1.7 mends the span guard in the RTL and is laid out
again in the base layers; ``REVISION`` reads 0x1700.

The fault
---------

The link side kept the smallest step written into each of a queue's four
64-entry blocks. On an answer a block stayed live while it lay in the span
from the core's taken block to the block being written, and a write into a
live block kept the old minimum unless the new step was lower. With about
190 entries or more queued, the write pointer had entered a block again, a
lap later, before the answer showed the block's old entries taken. The block
then never left the span and kept the minimum of entries that had left 256
entries (about 3,170 link cycles) earlier, so F trailed the oldest hit held
by up to a lap of the queue and hits in time order were rejected as 2^15 or
more ahead of it.

The mend (d796bb5)
------------------

The queues already send their write and taken blocks with the pointers'
wrap bit. ``rtl/reference_tracker.sv`` now keeps a minimum for each of the
eight blocks that those three bits name, four blocks over two laps, so a
block that the write pointer enters again a lap later is another register
and starts a minimum of its own while the lap before may still be queued.
Liveness on an answer is the same span test on three bits. A queue holds at
most 256 entries and takes a few more writes during a round, so the live
blocks are at most six of the eight, each of one lap. No other unit changed;
``REVISION`` moves to 0x1700 (f0b9ea9).

Synthesis: 33,597 cells and 6,098 registers (release 1.6.1: 30,911 and
5,874); the 224 new flip-flops and the wider compare trees are the change.

deep_backlog
------------

The ``backlog_drain`` stream (``LATENESS`` 0, ``IDLE_TIMEOUT`` 0,
``GROUP_ENABLE`` 0x00FF, eight ports at full rate one link cycle apart, a hit
strobed in link cycle t carrying X + v t): ``out_ready`` high for 400 link
cycles, low for the stall, then high for 8,300 while the ports go on. Every
hit must leave, in the order sent and without a late escape, with ``DROPS``
0 and ``HITS`` as sent. Trials: a stall of 2,560 link cycles at v = 7 to 11,
and 2,371 (v = 10), 2,292 (9), 2,200 (10) and 2,208 (11), at which release
1.6.1 lost its first hits.

2,560 is 20 link cycles short of the first stall at which a queue showed
full at window depth 5. A probe of the queues' full flags outside the bench
(a scratch copy of the bench that reads ``dut.queue_full``, 10 ticks a
cycle, this RTL): 2,550 and 2,570 none full; 2,580 six queues full for 1 to
12 link cycles and no hit lost; 2,590 12 hits lost; 2,600 20 lost.

Hits lost in the nine trials (in the order above):

.. list-table::
   :header-rows: 1

   * - Build
     - 7.299 ns
     - 6.667 ns
   * - release 1.6.1 (98e84f2 RTL), window depth 5
     - 0 0 539 1214 1281 895 24 4 304: fails
     - 0 0 550 1217 1311 888 19 9 399: fails
   * - release 1.6.1, window depth 12
     - 0 0 537 1176 1246 516 0 0 265: fails
     - 0 0 520 1164 1242 521 0 0 262: fails
   * - release 1.7, window depth 5
     - none: passes (51 s)
     - none: passes
   * - release 1.7, window depth 12
     - none: passes
     - none: passes
   * - ``make mutant-lap`` (blocks numbered without the wrap bit)
     - 0 0 539 1214 1281 895 24 4 304: fails, as release 1.6.1
     - not run

All 30 bench runs pass at both grades on release 1.7's RTL, and the six
depth-12 runs (``deep_backlog`` added) at both grades. ``span_overload``
passed 200 seeds (1 to 200) at 7.299 ns and window depth 5, and 200 at
6.667 ns and depth 12 (outside CI). ``make revision-fault`` fails on "base
field 18, expected 17" as it should.

Release 1.6.1 loses fewer hits here than in the fault's first report (950
at 2,371 link cycles and 10 ticks a cycle, 895 here): the bench's stream
starts from its own X and port phases. The first hit lost was strobed 1,428
link cycles after ``out_ready`` rose in that trial (1,424 in the report),
and 950 to 1,973 link cycles after it over the seven failing trials.

Specification and interface (2bf7893)
-------------------------------------

Specification, "Span guard": the blocks are numbered with the wrap bit, and
a kept minimum stands only for entries of its own lap, however full the
queue; the backlog bullet counts the 63 entries of the same block of the
same lap and asks for room in the hit's queue. Interface, "Hits": the same
for the 64-entry block, and the backlog promise holds while the group's
queue is not full. Interface, "Registers": 0x1700.

The routing 'tool:' row
-----------------------

Tried again on the routed layout of the development build
(``signoff run signoff/cagayan.toml --only routing``, 475 s): OPEN, 5 of 6
items passed; ``top_layer`` counts the 72 signal ports on TopMetal2, the
kit's bond pads, as before. The pending rows stay.

Development build
-----------------

The flow from synthesis to the filled GDS on the tree of f0b9ea9 (the RTL,
bench and flow of db97222), in the development build; its synthesis
netlist, routed DEF and filled GDS are byte-identical to the whole run's.

- Placed: 40,703 design instances (release 1.6.1: 37,724), cell area
  741,678 um2, 47.1% of the core; routed: 46,524 design instances (43,039),
  807,359 um2, 48.9%. 114 spare clusters (101), every logic cell within
  139.2 um of one.
- Sign-off's slack, power and IR on the routed layout: setup +0.11571 ns
  and hold +0.049607 ns at both grades (release 1.6.1: +0.11155 /
  +0.049077), power 77.356 / 79.938 mW (76.526 / 79.087), worst drop 2.291
  / 2.467 mV (2.359 / 2.542) at 137 / 150 MHz.
- The routing check alone, on the routed layout: OPEN on ``top_layer``
  (above).

The IR ECO on it, as release 1.6.1's (``eco/ir_eco.tcl`` unchanged), made
five patches and moved one clock buffer, ``clkbuf_4_11__f_clock_tap_fifo_1_out``
at hot3, by 16.3 um. Its estimate against sign-off's routed map (the
estimate on the routed layout gives sign-off's map to 1 uV at every pin):

.. list-table::
   :header-rows: 1

   * - Patch
     - VDD (mV)
     - VSS (mV)
   * - hot1
     - 2.101 -> 2.096
     - 2.291 -> 2.285
   * - hot2
     - 1.942 -> 1.935
     - 2.260 -> 2.253
   * - hot3
     - 1.870 -> 1.868 (worst pin ``hold6549`` at the patch's west edge)
     - 2.066 -> 2.061
   * - hot4
     - 1.796 -> 1.796
     - 1.894 -> 1.894 (not patched)
   * - hot5
     - 1.574 -> 1.564 (not patched)
     - 2.034 -> 1.885

``make eco-estimate`` fails: "the drop did not fall 2 uV or more at hot3
VDD, hot4 VDD". The ECO's new TopMetal1 straps of VDD in hot3 and hot4 got
no via stack down to a Metal1 rail: at hot4 every rail crossing of both new
VDD columns would cut a protected wire (367 stacks left out over the five
patches), and at hot3 the VDD straps reach only the Metal5 straps over the
output FIFO's SRAM. hot4's worst VDD pin is the clock buffer
``clkbuf_4_7_0_clock_tap_centre_1_out``, 35 um from the nearest old VDD
strap, and the ECO keeps it in place since a sink below it lies
within 50 ps of its class's worst.

Two changes were tried on this layout and left out:

- New TopMetal1 columns set off their midpoint by up to 8.64 um where more
  of their stacks then miss the protected wires: 40 more stacks over the
  patches and 39 nets routed again in place of 9, but hot3 and hot4 VDD as
  before (at hot4 no VDD stack reached a rail at any offset).
- Judging a patched net only where the patch reaches one of its rails: hot1
  and hot2 reach none either, yet fall by 5 to 7 uV through the new
  TopMetal straps, so the rule's premise was wrong.

Instead ``make eco`` no longer stops on the estimate (0db7547): it builds
the ECO layout, its GDS and clock report, and ``make signoff`` runs ``make
eco-estimate`` as a step of its own, so the miss is reported while both ECO
levels still run. The ECO's goals were then set from this build's routed
figures (db97222): worst drop at most 2.290 / 2.466 mV, setup at least
0.1138 ns, hold at least 0.0477 ns. Sign-off's slack, power and IR on the
ECO layout: 2.286 / 2.461 mV, setup and hold as routed, power 77.361 /
79.943 mW.

Clock report of the ECO layout (``make eco``): ``clk_core`` insertion 2.653
/ 1.757 / 1.247 ns and skew 0.490 / 0.345 / 0.254 ns at slow / typical /
fast in functional mode, 2.663 / 1.757 / 1.247 and 0.500 / 0.345 / 0.254 ns
in BIST mode (release 1.6.1: 2.729 / 1.812 / 1.292, skew 0.471 / 0.335 /
0.249, BIST 0.471 / 0.335 / 0.264).

Whole run
---------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of db97222 from
an empty build folder, started at 01:55. Its synthesis netlist, routed DEF
and GDS, and ECO DEF are byte-identical to the development build's. The
steps::

    PASS cagayan_150_routed, 720 s
    PASS cagayan_routed, 730 s
    PASS eco, 623 s
    FAIL eco-estimate, 96 s
    PASS clock-report, 44 s
    PASS x-sim, 2 s
    PASS scan-sim-timing-fault, 32 s
    PASS rehearsal, 104 s
    PASS scan-sim, 48 s
    PASS bist-sim-fault, 1 s
    PASS bist-sim-timing-fault, 26 s
    PASS bist-sim, 164 s
    PASS bist-switch-sweep, 871 s
    PASS views, 7 s
    PASS cagayan, 5093 s
    PASS cagayan_150, 5399 s
    PASS cagayan_eco, 5480 s
    PASS ir-picture, 2 s
    FAIL eco-ir-picture, 6 s
    PASS margins-levels, 9 s

``make signoff`` ended with exit 2 after 7,897 s. Verdicts::

    SIGNOFF OPEN cagayan (not signed off): 28 passed; open: routing;
      not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN cagayan_eco (not signed off): 29 passed; open: routing;
      not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN cagayan_150 (not signed off): 29 passed; open: routing;
      not applicable: rebuilt, levels, faults, record

``routing`` is open on the 'tool:' row alone (``top_layer``). ``drc``, its
own deck included, passed at every level. ``goals`` passed 9 of 9 at both
ECO levels: 2.286 mV (at most 2.290) and 2.461 mV (at most 2.466), no cell
added, removed or resized, setup and hold +0.115708 / +0.049607 ns (at
least 0.1138 / 0.0477). ``frozen`` passed with the one clock move.

The two failed steps are the IR ECO's own checks. ``eco-estimate``: "the
drop did not fall 2 uV or more at hot3 VDD, hot4 VDD", as on the
development build. ``eco-ir-picture``, sign-off's maps before and after::

    PATCH hot1 VDD 2.097 mV (0.1748%) at (1318.5, 1318.7) clock_delay_clock_tap_centre_26, 2.101 mV before
    PATCH hot1 VSS 2.286 mV (0.1905%) at (1323.9, 1323.3) _39123_, 2.291 mV before
    PATCH hot2 VDD 1.937 mV (0.1614%) at (1235.5, 1054.1) clkbuf_6_22__f_clock_tap_centre_1_out, 1.942 mV before
    PATCH hot2 VSS 2.255 mV (0.1879%) at (1240.6, 1050.6) _30807_, 2.260 mV before
    PATCH hot3 VDD 1.869 mV (0.1557%) at (1547.5, 1318.7) hold6549, 1.870 mV before
    PATCH hot3 VSS 2.062 mV (0.1718%) at (1547.9, 1315.2) _43123_, 2.066 mV before
    PATCH hot4 VDD 1.798 mV (0.1498%) at (1435.9, 1576.8) clkbuf_4_7_0_clock_tap_centre_1_out, 1.796 mV before
    PATCH hot4 VSS 1.895 mV (0.1579%) at (1435.9, 1579.7) clkbuf_4_7_0_clock_tap_centre_1_out, not patched
    PATCH hot5 VDD 1.566 mV (0.1305%) at (1634.4, 1009.7) clkbuf_leaf_249_clock_tap_centre_1_out, not patched
    PATCH hot5 VSS 1.885 mV (0.1571%) at (1625.2, 1013.3) _00915__tree_1_1_6_5, 2.034 mV before
    FAIL ir_picture: the drop did not fall at hot4 VDD

Sign-off's map after the ECO reads 0 to 2 uV above the estimate at each
patch, as the plan says of the new metal's coupling, so hot4's VDD, 0 uV
lower in the estimate, is 2 uV higher there.

Other figures: power 77.36 / 79.94 mW (routed and ECO layout); DDR lanes
+0.116 / +0.050 ns; ``clk_core`` insertion 2.653 / 1.757 / 1.247 ns and
skew 0.490 / 0.345 / 0.254 ns at slow / typical / fast (BIST mode 2.663 /
1.757 / 1.247 and 0.500 / 0.345 / 0.254 ns); every class over +0.067 ns at
150 MHz, the worst core class the merge tree, windows and coder at +0.240
ns (release 1.6.1: +0.391), the span guard's class +0.547 ns (+1.362); the
ECO's largest loss in a class 8.7 ps (output FIFO, packer and link side),
within the 10 ps budget; BIST with layout delays 2,586 to 2,587 core
cycles, its planted fault caught at three corners and both grades; scan
shift with no violation of 117,660 to 117,664 timing checks a corner; the
switch sweep passed 2,451 runs; the rehearsal's ``frozen`` and ``equiv``
passed.

``mutants`` passed at every level: 26 of 30 caught in the draw over all
logic, 15 of 20 in the control draw (16 at 150 MHz, where ``latency``
catches the inverted step test). Survivors: 1 (span floor compare bit 2,
``make mutant-floor``), 6 (queue blocks set valid during a flush, not
caught), 19 (event bridge history, ``make mutant-proofs``), 26 (queue 5's
switch, ``make mutant-switch``), 96 and 98 (reseed stuck at 1, ``make
mutant-reseed``), 97 (step test left out, ``make mutant-ahead``), 101
(round every cycle, ``make mutant-round``) and 104 (step test inverted).
They are the kinds of release 1.6.1's survivors; the draw held no mutant of
the blocks' lap numbering. Sign-off's bench runs neither ``deep_backlog``
nor ``tree_floor``.

CI
--

``.ci/run`` on a clean clone of db97222, ``CI_JOBS=4`` and an empty HOME,
beside the whole run: ``make ci`` passed in 2,786 s, ``make mutant-lap``
and ``make revision-fault`` among its targets.

Open
----

- ``routing:top_layer`` at all three levels, the 'tool:' row; no level is
  signed off. ``--release`` was not run.
- The IR ECO's own checks fail on this layout (``eco-estimate`` at hot3 and
  hot4 VDD, ``eco-ir-picture`` at hot4 VDD); the worst drop still falls and
  the goals pass.
- ``deep_backlog`` stops at 2,560 link cycles; the stalls up to the last
  that leaves room (2,570 at depth 5, 2,630 at depth 12) were run with the
  probe only (below).
- Survivor 6 and the inverted step test (104 at 137 MHz) have no catching
  test.

After the run
-------------

The queue-full probe (a scratch copy of the bench reading
``dut.queue_full``, outside the project) on release 1.7's RTL, one trial
each at 7.299 ns:

- window depth 5, a stall of 2,570 link cycles at 7, 8, 9, 10 and 11 ticks
  a link cycle: no queue full, no hit lost;
- window depth 12, 10 ticks a link cycle: 2,560 to 2,630 no queue full and
  no hit lost; 2,640 every queue full and 4 hits lost (``DROPS`` 0 0 1 1 0
  0 1 1), 2,680 44 lost, and 40 more for each further 40 link cycles up to
  3,000; a stall of 2,630 at 7 to 11 ticks a link cycle and of 2,600 at 7
  and 11: no queue full, no hit lost.

Every loss seen with the probe came with a full queue.

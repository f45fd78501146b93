Release 1.6: span guard after a flush and under a backlog
==========================================================

Release 1.5 dropped hits that the interface accepts in two cases. Both came
from the link side's span guard, and both are mended in the RTL of
release 1.6 (base layers 0x16).

Causes
------

- A late hit at the start of a stream. Until the core's first answer after a
  reset, BIST or idle flush, F stood in 2^13 below the lowest writable
  group's hit, rounded down to a step, with a span of 2^14. A hit more than
  about 2^13 behind the first one was rejected although it lay within
  ``LATENESS`` of R, and so was the newest hit of a cycle whose lowest group
  sent a late one.
- Hits in time order while a backlog drained. The link side kept the
  smallest timestamp of every earlier round whose hits might still be
  queued, and cleared it only on an answer whose flag said that every queue
  had been idle since the round before. During a drain no queue is idle, so
  F stayed below the first hits of the backlog until the chip had emptied,
  and new hits were judged against a floor that trailed the stream by the
  stall and the whole drain.

Fix
---

- The newest writable hit of the cycle sets F 2^14 below its own step, with
  the full 2^15 span, and every hit of that cycle is judged against it
  (df8ed7d). F is then at least 2^14 behind R before the first answer too.
  R in the core can be a late hit read before that answer, so a window's R
  test now also holds back a hit whose top six bits lie 1 to 31 steps ahead
  of R's, which keeps the test right for any held hit between F and
  F + 2^15.
- The answer carries, per queue, whether it has been idle since the round
  before and the block of its oldest entry not yet in its window. Each
  queue's 256 entries form four blocks of 64, and the link side keeps the
  smallest step written into each. A queue that has been idle adds nothing
  beyond the hits of the last two rounds, and its blocks take their
  minimum. Another queue adds the blocks from that entry to the one being
  written (acabb84). The minimum of every earlier round is gone.
- The first form, eight blocks of 32, took synthesis from 27,941 to 35,771
  cells. Four blocks of 64 with the idle queues' blocks refreshed give
  30,911 cells (5,874 registers).

Tests
-----

Two bench runs, in ``make bench``, ``make bench-speed-grade`` and ``make
bench-depth12``:

- ``late_start``: after an idle flush, at ``LATENESS`` 16,383, a hit X and a
  hit d ticks behind it k link cycles later, for five X, d from 9,300 to
  16,383, k from 0 to 40 and both group orders (2,870 trials in one reset).
- ``backlog_drain``: every port at full rate, one hit completing each link
  cycle in time order at 7 to 11 ticks a cycle, ``out_ready`` high for 400
  link cycles, low for 1,800 and high for 6,600.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.5, 7.299 ns
     - Release 1.5, 6.667 ns
     - Release 1.5, depth 12, 7.299 / 6.667 ns
     - Release 1.6, both grades, depths 5 and 12
   * - ``late_start``
     - 974 of 2,870 trials lose a hit
     - 942
     - 974 / 942
     - none
   * - ``backlog_drain``, hits lost at 7, 8, 9, 10, 11 ticks
     - 110, 253, 367, 448, 524
     - 113, 256, 372, 453, 547
     - 68 to 486 / 77 to 478
     - none of 8,800 at each speed

On release 1.5 every lost hit was counted in ``DROPS``, the late hit of
``late_start`` up to 19 link cycles after the first one.

The bench model loads F from the newest hit of the loading edge with the
same pairwise tree, and ``guard_stall`` now expects the two hits more than
2^14 behind the newest of its edge to be dropped and the two newer ones
kept, with two more hits just inside and just outside the new edge. The
model still bounds F under a backlog by the smallest hit since it began,
which is low but safe (57 of the 160 hits of each depth-5
``inorder_lateness`` run stay unsure, whose own checks stay strict).
``late_start`` runs with the model's guard checks (5,740 hits judged sure).

Layout
------

The whole run of acabb84 stopped at the fill, before sign-off. The 800 um
window at (800, 800) um, the middle of the core, reached 24.83% of Metal3
against the kit's 25%::

    Metal3  47.59  35 to 60  24.83  54.03  25 to 75  FAIL  at 800, 800 um

Placement densities of 0.55 and 0.50 left it at 24.57% and 24.83%, since the
routes, not the cells, crowd that window, so the density stays at 0.60. The
fill now keeps 0.5 um from drawn Metal3, as it did for Metal1 and Metal2
(bb00851), and the same merged layout filled that window to 26.30%. On the
ECO layout the straps and via stacks then took Metal2 to 24.80%, and Metal2
keeps 0.45 um (76a06db), which gives 25.48%. The kit's rule is 0.42 um, and
the density deck and ``drc`` pass.

On the first development build the clock report failed on the ECO layout in
BIST mode at the slow corner: the FIFO banks' B port clock came 0.858 ns
ahead of the latest ``clk_core`` sink, against 0.6 ns. Their core gates
climbed four steps after the taps were balanced, past the tap's own levels
on this placement. The same build gave these skews with fewer steps:

.. list-table::
   :header-rows: 1

   * - Steps
     - BIST-mode skew, slow (ns)
   * - 4
     - 0.858
   * - 3
     - 0.729
   * - 2
     - 0.597
   * - 1
     - 0.471
   * - 0
     - 0.462

One step is kept (180c283), which makes BIST mode equal to functional mode.

Development build
-----------------

The development build of 76a06db gave the layout whose figures set the ECO
goals and the frozen list (9fb4eac). Sign-off's ``slack``, ``power`` and
``ir``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup / hold (ns)
     - Power (mW)
     - Worst drop (mV)
   * - routed, 137 MHz
     - +0.1122 / +0.0491
     - 76.53
     - 2.359
   * - ECO, 137 MHz
     - +0.1122 / +0.0491
     - 76.53
     - 2.348
   * - routed, 150 MHz
     - +0.1122 / +0.0491
     - 79.09
     - 2.542
   * - ECO, 150 MHz
     - +0.1122 / +0.0491
     - 79.09
     - 2.531

The ECO patched five hot spots and moved two clock inverters at hot1, by
18.6 and 25.7 um. Worst setup and hold are the DDR lanes' at both grades.

Whole run
---------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 9fb4eac from
an empty build folder, started at 08:30. At 08:57, before the sign-off
levels read the bench, the checkout moved to 45fd795, whose change is the
bench model and ``guard_stall``'s expectations alone. Its routed chip and
ECO layout are byte-identical to the development build's. The steps::

    PASS cagayan_routed, 826 s
    PASS cagayan_150_routed, 850 s
    PASS eco, 723 s
    PASS clock-report, 28 s
    PASS x-sim, 1 s
    PASS scan-sim-timing-fault, 32 s
    PASS rehearsal, 83 s
    PASS scan-sim, 61 s
    PASS bist-sim-fault, 2 s
    PASS bist-sim-timing-fault, 10 s
    PASS bist-sim, 107 s
    PASS bist-switch-sweep, 940 s
    PASS views, 6 s
    PASS cagayan_150, 4286 s
    PASS cagayan, 4366 s
    PASS cagayan_eco, 5090 s
    PASS ir-picture, 3 s
    PASS eco-ir-picture, 6 s
    PASS margins-levels, 9 s

``make signoff`` ended with exit 0 after 7,519 s. Verdicts::

    SIGNOFF OPEN cagayan (not signed off): 28 passed; open: routing;
      not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN cagayan_eco (not signed off): 29 passed; open: routing;
      not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN cagayan_150 (not signed off): 29 passed; open: routing;
      not applicable: rebuilt, levels, faults, record

``goals`` passed 9 of 9 at both ECO levels (2.348 mV, at most 2.358; 2.531
mV, at most 2.541; no cell added, removed or resized; setup and hold
+0.1122 / +0.0491 ns). ``routing`` is open on the 'tool:' row alone
(``top_layer``). The ECO's patches in sign-off's maps::

    PATCH hot1 VDD 2.155 mV (0.1796%) at (1330.6, 1312.2) _38600_, 2.165 mV before
    PATCH hot1 VSS 2.348 mV (0.1957%) at (1326.4, 1315.1) _38601_, 2.359 mV before
    PATCH hot2 VDD 1.929 mV (0.1607%) at (1162.7, 1561.5) _30457_, 1.954 mV before
    PATCH hot3 VDD 1.807 mV (0.1506%) at (1142.2, 1129.9) _31336_, 1.816 mV before
    PATCH hot3 VSS 2.004 mV (0.1670%) at (1147.7, 1126.8) clkbuf_6_12__f_clock_tap_centre_1_out, 2.011 mV before
    PATCH hot4 VDD 1.808 mV (0.1507%) at (1601.8, 1311.8) _03256__tree_1_3, 1.811 mV before
    PATCH hot4 VSS 2.027 mV (0.1689%) at (1550.0, 1323.2) _26120_, 2.037 mV before
    PATCH hot5 VSS 2.103 mV (0.1752%) at (1385.4, 1081.3) _25794_, 2.122 mV before
    PASS ir_picture: build/eco/ir_after.png

Other figures: DDR lanes +0.112 / +0.049 ns; ``clk_core`` insertion 2.729 /
1.812 / 1.292 ns and skew 0.471 / 0.335 / 0.249 ns at slow / typical /
fast (BIST mode 0.471 / 0.335 / 0.264 ns); every class over +0.067 ns at
150 MHz, the worst core class the SRAM reads at +0.247 ns; BIST with layout
delays 2,583 to 2,586 core cycles, its planted fault caught at three
corners and both grades; scan shift with no violation of about 113,600
timing checks a corner; the switch sweep passed 2,554 runs. ``mutants``
passed at every level, 26 of 31 caught in the draw over all logic and 16
(17 at 150 MHz) of 22 in the control draw. Survivors and what catches them
now:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Caught by
   * - 1
     - span floor compare, bit 2 inverted
     - the floor's search assertion (``make mutant-floor``)
   * - 5
     - queue blocks set valid during a flush
     - nothing: stale blocks only hold F lower until answers clear them
   * - 19
     - event bridge history never reset
     - proved equivalent (``make mutant-proofs``)
   * - 26
     - queue 5's switch without its core side
     - the SRAM wrapper's assertion (``make mutant-switch``)
   * - 94
     - queue blocks always take the last two rounds' minimum
     - ``span_overload``, 40 hits held for good (``make mutant-reseed``)
   * - 97
     - incoming hit's step test left out
     - ``late_start``'s trials with a hit ahead, all 60 out of order (``make
       mutant-ahead``, e1e6831, after the run)
   * - 100
     - a guard round started every cycle
     - the one-round assertion (``make mutant-round``)
   * - 103
     - incoming hit's step test inverted
     - nothing: it only delays a release by one cycle

Open
----

- ``routing:top_layer`` at all three levels, the 'tool:' row; no level is
  signed off.
- ``--release`` was not run for release 1.6.
- Survivors 5 and 103 have no test that catches them, and sign-off's draw
  will list 1, 94, 97 and 100 again, since its bench runs neither the
  overload nor the late-start run and its netlists have no RTL assertions.
- hot4's VDD falls by 3 uV only, and the ECO layout's Metal2 window is
  0.48% above the kit's limit.
- The bench model's backlog bound is loose (57 of 160 hits unsure in each
  depth-5 ``inorder_lateness`` run).

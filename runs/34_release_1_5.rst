Release 1.5: span guard floor
=============================

Release 1.4 dropped hits sent in time order once ``LATENESS`` passed about
2^13. Its guard accepted a hit only less than 2^13 ahead of G, the newest
coded timestamp, and a window holds its head until R has moved ``LATENESS``
past it, so G trails the newest hit by ``LATENESS`` plus the step between
hits. With 160 hits in time order, one every 250 link cycles and 250 ticks
over the eight groups, release 1.4 lost 16 of them at ``LATENESS`` 9,774 and
at 16,383, at both window depths and both grades, and kept all at 7,000.

Release 1.5 replaces G by a floor F that nothing held in the chip is older
than, and accepts a hit less than 2^15 ahead of F (specification, "Span
guard"). F rises in rounds: the link side asks the core for the smallest of
R - 2^14, B, each window's head and each merge-tree item, adds the smallest
hits it accepted that may still be queued and the R on its way, and takes
the result. The bound then follows from flip-flop counts alone, for any
input, and a stream in time order keeps every hit at any ``LATENESS`` that
the register takes. ``REVISION`` reads 0x1500.

Bench
-----

The new bench run ``inorder_lateness`` sends the stream above and fails
unless all 160 hits come out in time order with ``DROPS`` at 0. On release
1.4 (de113dc RTL), at both values, both grades and window depths 5 and 12
(``make bench-depth12``)::

    FIGURE inorder_kept 144
    BENCH FAIL: LATENESS 9774: 16 of 160 hits in time order lost, the first hit 303a
      on group 1, k = 33 34 35 36 70 71 72 73 107 108 109 110 144 145 146 147

G stays at the first hit, so hits from X + 8,250 are dropped; the silence
that follows ends in an idle flush, and the cycle repeats every 37 hits. On
release 1.5 both runs pass at both grades and both depths, and so do the
other 24 bench runs.

The bench model now bounds F from both sides. A hit inside the guard at
both bounds must come out, one outside both must be dropped, and one in
between may do either. Three runs' expectations moved with the rule:
``span_late`` case 1 keeps A (10,000 ahead of X) and drops C, since F stands
2^14 below X; ``registers`` places its guard edges around the 1,024-tick
step that holds R; ``review`` (a) keeps 236 hits of group 1 in its long
stall and drops 28. ``span_late``'s check that no hit is escaped as late
against one 2^15 or more away is unchanged. While any group holds more
than ``WINDOW_DEPTH`` hits the model cannot tell a backlog from none, and
leaves hits unsure (57 of the 160 in each depth-5 ``inorder_lateness``
run, whose own checks stay strict).

First layout
------------

The floor's first RTL (026cb13) measured each distance in full 16 bits and
kept F and the round minimums in full. Synthesis gave 34,385 cells against
release 1.4's 26,214, most of the growth in the core's middle, and the fill
reached only 23.41% of Metal2 in the 800 um window at (800, 800) um, against
the kit's 25%::

    Metal2  36.54  35 to 60  23.41  45.09  25 to 75  FAIL  at 800, 800 um
    Metal3  47.39  35 to 60  24.29  53.98  25 to 75  FAIL  at 800, 800 um

In that window the layout held 23,253 logic cells against 16,322 in release
1.4, and the free area where a fill square fits fell from 40.1% to 31.0%.
Thin bars and a smaller spacing to drawn metal in the fill added under 1%
and were not kept. The floor now counts in steps of 1,024 ticks, rounded
towards the safe side, and the queue flag is one flip-flop a group (8389cec):
27,941 cells, and the window at 26.44% (Metal2) and 25.63% (Metal3).

Clock tree
----------

On that layout the FIFO banks' BIST read capture came last of every
``clk_core`` sink again, 0.694 ns behind the earliest in BIST mode at the
slow corner. The banks' core gates had not climbed at all after the taps
were balanced: the tap's tree now has two inverter levels, and the net above
them carries eight loads, so two steps could not pass it. The climb now
takes up to four steps (``clock(memory_gate_relift)``).

Development build
-----------------

The development build of 9b81e51, with the ECO goals set from it
(84deac8), gave the layout below; the whole run's final and ECO DEFs are
byte-identical to it. Sign-off's ``slack``, ``power`` and ``ir``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup / hold (ns)
     - Power (mW)
     - Worst drop (mV)
   * - routed, 137 MHz
     - +0.0991 / +0.0449
     - 74.76
     - 2.266
   * - ECO, 137 MHz
     - +0.0991 / +0.0449
     - 74.76
     - 2.253
   * - routed, 150 MHz
     - +0.0991 / +0.0449
     - 77.22
     - 2.442
   * - ECO, 150 MHz
     - +0.0991 / +0.0449
     - 77.23
     - 2.428

Worst setup and hold are the DDR lanes' at both grades. The ECO: six
patches, 221 straps, stacks and joints, 476 stacks left out where they
would cut a protected wire, one clock inverter moved by 4 um at the first
patch, two nets routed again, no router marker or antenna.

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.4
     - Release 1.5
   * - Cells at synthesis
     - 26,214
     - 27,941
   * - Design instances, placed / routed
     - 32,531 / 37,781
     - 34,458 / 40,618
   * - Routed cell area
     - 683,457 um2
     - 720,311 um2
   * - Spare clusters, farthest logic cell
     - 101, 140.6 um
     - 113, 137.0 um
   * - Power at the virus, 137 / 150 MHz (routed)
     - 74.39 / 76.84 mW
     - 74.76 / 77.22 mW
   * - Routed worst drop, 137 / 150 MHz
     - 2.195 / 2.366 mV
     - 2.266 / 2.442 mV
   * - Worst setup / hold, DDR lanes
     - +0.118 / +0.051 ns
     - +0.099 / +0.045 ns
   * - ``clk_core`` skew at slow, functional / BIST mode
     - 0.522 / 0.522 ns
     - 0.471 / 0.471 ns

Whole run
---------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 718acae from
an empty build folder, started at 11:17. While the flow ran, before the
levels started, the checkout was moved to a530d42, whose only change is the
bench (its chip instance no longer overrides ``WINDOW_DEPTH``, which
sign-off's design check fails; CI's ``check-quick`` on 718acae had found
it). Its final and ECO DEFs are byte-identical to the development build's.
The steps, with the levels side by side for the first time::

    PASS cagayan_routed, 583 s
    PASS cagayan_150_routed, 585 s
    PASS eco, 675 s
    PASS clock-report, 28 s
    PASS x-sim, 2 s
    PASS scan-sim-timing-fault, 37 s
    PASS rehearsal, 100 s
    PASS scan-sim, 73 s
    PASS bist-sim-fault, 3 s
    PASS bist-sim-timing-fault, 18 s
    PASS bist-sim, 181 s
    PASS bist-switch-sweep, 1091 s
    PASS views, 8 s
    FAIL cagayan_150, 5373 s
    FAIL cagayan, 5388 s
    FAIL cagayan_eco, 5530 s
    PASS ir-picture, 2 s
    FAIL eco-ir-picture, 7 s
    PASS margins-levels, 8 s

``make signoff`` ended with exit 2 after 7,657 s (release 1.4's run: 13,832
s). Verdicts::

    SIGNOFF FAIL cagayan (not signed off): 27 passed; failed: gatesim;
      open: routing; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL cagayan_eco (not signed off): 28 passed; failed: gatesim;
      open: routing; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL cagayan_150 (not signed off): 28 passed; failed: gatesim;
      open: routing; not applicable: rebuilt, levels, faults, record

``goals`` passed 9 of 9 at both ECO levels (2.253 mV, at most 2.265; 2.428
mV, at most 2.441; no cell added, removed or resized; slack unchanged),
``lock`` passed at every level, and ``routing`` is open on the 'tool:' row
alone (``top_layer``).

Gate-level bench
~~~~~~~~~~~~~~~~

At every level ``gatesim`` failed one item, the ``review`` run on the final
netlist at every seed::

    fail final/test=review: fails from seed1, seed2, seed3, ones:
      BENCH FAIL: out_data 0000 0020 while out_valid is low

The failure lies in case (m), the scan-test exit added to the ``review`` run
after release 1.4's run (be21d50). With ``test_mode`` high, ``out_data``
carries the scan chains' outputs, and only the final netlist has chains, so
the bench's word monitor, which wants ``out_data`` at zero between words,
saw a chain's end. The synthesized netlist and the RTL pass. The monitor
now takes no word while ``test_mode`` is high (d5a78b5). After the run,
sign-off's ``gatesim`` alone on the same build passed at every level: 26 of
26 from a checkout of d5a78b5, whose bench then took the in-order run as a
13th (undone in 632c2d8, since the design check allows twelve), and 24 of 24
from a checkout of 632c2d8. The levels were not run whole again.

IR ECO
~~~~~~

The ECO lowered the worst drop (2.266 to 2.253 mV at 137 MHz, 2.442 to 2.428
mV at 150 MHz), but the patch-by-patch comparison failed on two VDD points::

    PATCH hot1 VDD 1.993 mV (0.1661%) at (1331.0, 1334.8) clock_delay_clock_tap_fifo_21, 1.981 mV before
    PATCH hot5 VDD 1.651 mV (0.1376%) at (1409.8, 919.0) clkbuf_3_0_0_clock_tap_centre_1_out, 1.650 mV before
    FAIL ir_picture: the drop did not fall at hot1 VDD, hot5 VDD

This was not seen on the development build, where ``make eco-ir-picture``
was not run before the whole run. Built again without the clock move on
the development build (``ECO_CLOCK_WINDOW=10``, sign-off's ``ir`` alone)::

    PATCH hot1 VDD 1.974 mV (0.1645%) at (1344.0, 1319.7) clock_delay_clock_gates_1_43, 1.981 mV before
    PATCH hot1 VSS 2.262 mV (0.1885%) at (1318.3, 1330.3) _24960_, 2.266 mV before
    PATCH hot5 VDD 1.651 mV (0.1376%) at (1409.8, 919.0) clkbuf_3_0_0_clock_tap_centre_1_out, 1.650 mV before
    FAIL ir_picture: the drop did not fall at hot5 VDD

The inverter that the ECO moves at hot1 lowers the patch's VSS drop by
9 uV and raises its VDD drop by 19 uV, and hot5's VDD drop rises by 1 uV
with the ECO's metal alone. The ECO must weigh a move's effect on both
supplies before it makes it, and leave out metal that gains nothing at a
patch. Neither is done.

Mutation draw
~~~~~~~~~~~~~

``mutants`` passed at every level (26 of 30, control 19 of 20). Besides the
known survivors (the event bridge's history, proved equivalent by ``make
mutant-proofs``; queue 5's switch without its core side, ``make
mutant-switch``), the draw kept three in the span floor:

- survivor 1: the floor's compare of two distances with bit 2 of one
  inverted;
- survivor 31: bit 5 of one distance inverted where the compare takes it,
  which puts that candidate 2^15 behind R, so F does not rise for that
  round;
- survivor 97 (control): ``!round_open`` stuck at 1, a round started every
  cycle.

No bench run showed them at the pins. Since the run (6d19e3c) the floor
searches its oldest distance again plainly and asserts that the tree agrees,
and the link side asserts one round at a time; both checks feed no logic,
and synthesis gives a netlist byte-identical to the run's. ``make
mutant-floor`` and ``make mutant-round`` (in CI) fail as they should; an RTL
copy with survivor 31 fails the floor's check in the ``lateness``,
``registers`` and ``review`` runs, which sign-off's bench takes, and in
``span_overload`` (run by hand, not in CI). Sign-off mutates the netlist, which has no RTL
assertion, so its draw still lists the three.

Other steps
~~~~~~~~~~~

``make clock-report`` on the ECO layout: ``clk_core`` insertion 2.753 /
1.829 / 1.303 ns and skew 0.471 / 0.333 / 0.250 ns at slow / typical /
fast, the same in functional and BIST mode. ``make margins-levels``: every
class over +0.067 ns at 150 MHz (worst core class the BIST controller,
+0.222 ns), the ECO's largest loss 3.7 ps (output FIFO class). The BIST run
with layout delays took 2,586 to 2,587 core cycles, and its planted fault
set ``bist_fail`` at three corners and both grades. The scan-shift runs (8
chains, no violation of about 108,000 timing checks at each corner) and the
four-state run passed. The switch sweep passed 2,482 runs over three
corners and both grades, every timing check holding. The rehearsal's
``frozen`` and ``equiv`` passed. ``--release`` was not run.

Open
----

- ``gatesim`` at every level: the bench fix is not judged by a whole run.
- ``eco-ir-picture``: the ECO raises the VDD drop at hot1 and hot5.
- ``routing:top_layer`` at all three levels, the 'tool:' row.
- The three floor survivors are caught only by RTL assertions.

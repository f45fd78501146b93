Release 1.3: the SRAM test clock switch in the base layers
==========================================================

Release 1.2 ended ``make signoff`` on the BIST run with layout delays: the
plain mux on each SRAM's link-side clock pin passed the remainder of a
``clk_core`` pulse at 150 MHz (design review P4). A metal-only switch built
from the 1.2 spares missed the clock budget (runs/30), so release 1.3 puts
the switch in the base layers (doc/plan.rst, "SRAM test clock switch") and
reads ``REVISION`` 0x1300.

RTL and bench
-------------

Each memory has two integrated clock gates (``sg13g2_slgcp_1``) and an OR;
the ten share a control of four registers and two two-flop synchronizers.
The BIST controller starts only once the core side runs and keeps its
select until it has lowered ``BIST_EN``; the memories' hold and the hit
path's hold cover the switch's moves.

A first version with the hit path held as in 1.2 lost hits sent just after
BIST (bench ``bist`` at 137 MHz: "hit ... was never accepted"), since the
link side left reset while the memories were still stopped. Holding only
the link side longer then counted a late hit at 150 MHz (seeds 3 and 7 of 8:
"LATE reads 0001, expected 0000"), the two sides leaving reset out of their
usual order. Holding both sides on the same register (``hit_path_hold``)
passed every seed. All 17 bench runs pass at both grades; BIST takes 2,581
to 2,583 core cycles in them, and the bench allows 2,580 to 2,587.

Layout
------

Three changes to the flow, each judged at the route stage of a development
build:

- The switch's gates are plain sinks of their trees, not clock gates with
  taps of their own.
- BIST-mode ``clk_core`` skew was 0.695 ns at the slow corner: the FIFO
  banks' read capture, behind the core gate, the OR and a tree, came at
  2.947 ns. The core gate's clock only climbed through buffers, and an
  inverter pair stood above it; climbing through the pair took the capture
  to 2.766 ns and the skew to 0.512 ns.
- The first final layout broke the cells' slew limit at 9 pins (worst
  2.791 ns against 2.507 ns at the slow corner), on short nets that the new
  placement stretched; repair of the design rules at global route and on
  the extracted wires cleared them, at the cost of about 1,500 buffers.

Development build, sign-off's ``slack``, ``power``, ``ir``, ``clocks`` and
``electrical`` on the routed chip and the ECO layout at both grades, and
``structure``, ``equiv``, ``crossings``, ``sdc``, ``constrained`` and
``exceptions`` at 137 MHz: every item passed. The whole run's layout is
byte-identical to it (route and final DEF).

BIST switch sweep
-----------------

``make bist-switch-sweep`` on the delivered layout of the development build
(byte-identical to the whole run's), with the sweep of 71af4fb:

::

    slow 7.299 ns: 378 runs (96 phases without reset), 0 timing check violations
    slow 6.667 ns: 379 runs (95 phases without reset), 0 timing check violations
    typical 7.299 ns: 449 runs, typical 6.667 ns: 439 runs, 0 violations each
    fast 7.299 ns: 493 runs, fast 6.667 ns: 568 runs, 0 violations each
    PASS bist_switch_sweep: 2706 runs over 3 corners and 2 core periods,
    every timing check holds

The narrowest high pulse on any SRAM clock pin was 4.24 ns (fast, 150 MHz)
and the narrowest low 2.07 ns, against 0.19 ns on release 1.2. 356 checks
were set aside and listed (``set_aside.txt``): 166 of other cells while a
reset was low, 110 of the memories' data and enable pins within two core
cycles of a reset's assertion, and 80 recovery checks at a raw reset's
release, all on ``u_core_reset.path_flop`` and reset synchronizers. The
run took 1,017 s with four jobs.

The same sweep on the release 1.2 netlist (``make
bist-switch-sweep-fault``, slow corner) fails 435 of 933 runs, on both
pulses::

    violation: slow 6.667 ns, cycle, phase 0.00 ns: g_queue[4].u_queue.u_sram.u_memory
      pin A_CLK $width at 541.72 ns, limit 0.40 ns, short by 0.06 ns, pulse 0.34 ns,
      cut clk_core pulse
    violation: slow 7.299 ns, reset_core_march, phase 19.10 ns: g_queue[0].u_queue.u_sram.u_memory
      pin A_CLK $width at 1300.20 ns, limit 0.40 ns, short by 0.21 ns, pulse 0.19 ns,
      cut clk_link pulse

On release 1.2 every select change lands inside a ``clk_core`` high phase,
so in plain entry and exit the mux cuts only ``clk_link``'s low phase; at
137 MHz that shows as a 0.21 ns low pulse on a FIFO bank's ``B_CLK``, which
breaks the read-capture flops' low-width rule, and a core reset in the
march cuts ``clk_link`` high pulses on the SRAM pins themselves.

The sweep committed for the run (309ebf7) started the clocks only after
the first reset. On release 1.3 that left every switched SRAM clock pin
unknown through the reset, since the switch settles only with its clocks
running, and the step failed in 25 s; the interface asks for both clocks
through a reset, and 71af4fb runs them so.

Mutants
-------

Sign-off's draw on the whole run's routed level: 28 of 30 caught, one
proved equivalent, one set aside; control 20 of 20. Two survived: 16, which
``make mutant-proofs`` proves equivalent as before, and 24, which holds queue 5's
core gate closed: in RTL the memory takes its BIST clock pin in the march,
so no run saw the link-side pin stand still. The BIST runs now count every
SRAM's link-side clock edges through the march and after BIST, which fails
the mutant (``make mutant-switch``, in CI, 92299e4); the draw of the whole
run predates that check.

Whole run
---------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 309ebf7 from
an empty build folder:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Goals
   * - ``cagayan`` (routed, 137 MHz)
     - SIGNOFF OPEN, 28 passed, open: routing (top layer, 'tool:')
     - 3 of 3
   * - ``cagayan_eco`` (ECO layout, 137 MHz)
     - SIGNOFF OPEN, 29 passed, open: routing
     - 9 of 9: 2.445 mV, 0 / 0 / 0 cells, +0.057133 / +0.059591 ns
   * - ``cagayan_150`` (ECO layout, 150 MHz)
     - SIGNOFF OPEN, 29 passed, open: routing
     - 9 of 9: 2.640 mV, 0 / 0 / 0 cells, +0.057133 / +0.059591 ns

Steps (``build/signoff_steps.rpt``): ``cagayan_150_routed`` 454 s,
``cagayan`` 3,923 s, ``eco`` 612 s, ``rehearsal`` 68 s, ``cagayan_150``
3,483 s and ``cagayan_eco`` 3,753 s passed, as did both IR maps, the clock
report (BIST mode 2.759 ns insertion and 0.510 ns skew at slow), the
four-state run and the scan shift. ``margins-levels`` failed::

    FAIL margins: DDR lanes (out_data, out_valid): setup +0.0571 ns is below +0.0670 ns
    FAIL margins: Output FIFO, packer and link side: setup lost 0.0107 ns against build/signoff/cagayan

``bist-sim``, its hidden-fault case and ``bist-switch-sweep`` failed on the
mistakes of their scripts described above; the fixed scripts pass on the
development build, whose layout is the run's. The hand-off views passed.
The run took 9,424 s and ended with exit 2. ``--release`` was not run.

Clock of the ECO layout, ``make clock-report``: functional mode insertion
2.720 / 1.800 / 1.276 ns and skew 0.471 / 0.331 / 0.245 ns at slow, typical
and fast; BIST mode 2.759 / 1.800 / 1.276 ns and 0.510 / 0.331 / 0.245 ns.
Power 74.42 / 76.88 mW at the 137 / 150 MHz virus. The IR ECO moved no
cell and lowered the worst drop from 2.457 to 2.445 mV (137 MHz) and from
2.653 to 2.640 mV (150 MHz).

The layout picture and the IR maps in doc/ were drawn from the
development build's ECO layout, which is byte-identical to the run's.

Open
----

- DDR lanes at +0.057 ns setup at 150 MHz, under the +0.067 ns class
  margin: lane 1's launch stands on another DDR clock leaf than
  ``out_clk``'s select, 50 ps later. Fixing it means balancing the DDR
  leaves in the flow and a new base-layer run.
- The ECO's 10.7 ps loss in the output FIFO class, over the 10 ps budget.
- ``make signoff`` of one commit ending 0: not reached in this release.



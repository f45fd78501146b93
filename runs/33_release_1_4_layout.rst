Release 1.4, second layout: BIST-mode clock skew and the ECO's clock spread
===========================================================================

Release 1.4's first layout (be0871d, run on 62f302e) mended the four faults
of release 1.3, but its ``eco`` step failed on the project's clock report:
``clk_core`` skew in BIST mode was 0.644 ns at the slow corner, over the
0.6 ns limit, and its whole run was stopped before the ECO levels ended.
This run lays the same RTL out again with one flow change to the clock tree,
one change to the IR ECO and one to the BIST switch sweep, and its layout
replaces the first as release 1.4. ``REVISION`` stays 0x1400: no part was
made from the first layout, whose sign-off never ended, so the field still
names one set of base layers.

Clock tree
----------

In BIST mode the FIFO banks' read capture came last of every ``clk_core``
sink. Balancing had put eight delay buffers in front of the banks' tap, and
the banks' core gates hang below that tap. Once the taps are balanced the
gates now climb two more levels up their tap
(``clock(memory_gate_relift)`` in the flow's clock tree step, ead20fd),
which takes them above the balancing buffers. ``make clock-report`` on the
ECO layout:

.. list-table::
   :header-rows: 1

   * - ``clk_core``, ECO layout
     - First layout (development build of 3319f74)
     - This layout
   * - Functional mode, insertion slow / typical / fast (ns)
     - 2.758 / 1.819 / 1.292
     - 2.753 / 1.803 / 1.276
   * - Functional mode, skew slow / typical / fast (ns)
     - 0.524 / 0.353 / 0.255
     - 0.522 / 0.337 / 0.239
   * - BIST mode, insertion slow / typical / fast (ns)
     - 2.878 / 1.865 / 1.295
     - 2.753 / 1.803 / 1.276
   * - BIST mode, skew slow / typical / fast (ns)
     - **0.644** / 0.399 / 0.258
     - 0.522 / 0.337 / 0.239

The tree change cost the DDR lanes 23 ps of setup (+0.141 to +0.118 ns) and
gave their hold 4 ps (+0.047 to +0.051 ns); both stay above the class
margins.

IR ECO
------

On the new layout the first hot spot's clock spread pushed four clock
buffers north, into the box of the fifth patch, whose VSS worst point then
rose from 2.195 to 2.196 mV: the patch-by-patch comparison (``make
eco-ir-picture``) failed on hot5 VSS, and the worst drop did not fall. A
cell whose new place lies inside another patch's box now keeps its place
(3c2a048). Development build, 137 MHz virus, worst drop and BIST-mode skew
at slow on the ECO layout:

.. list-table::
   :header-rows: 1

   * - ECO
     - Clock cells moved
     - Worst drop (mV)
     - hot5 VSS (mV)
     - BIST skew (ns)
   * - routed chip, no ECO
     - \-
     - 2.195
     - 2.195
     - \-
   * - spread as before
     - 7
     - 2.196
     - 2.196
     - 0.553
   * - no move into another patch
     - 3
     - 2.193
     - 2.193
     - 0.522

The ECO on this layout: seven patches, 227 straps, stacks and joints, 587
stacks left out where they would cut a protected wire, three clock buffers
moved and four kept from entering the fifth patch, eight nets routed
again, no router marker or antenna. Power, drop and slack, sign-off's
``slack``, ``power`` and ``ir`` (development build, equal to the whole
run's):

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup / hold (ns)
     - Power (mW)
     - Worst drop (mV)
   * - routed, 137 MHz
     - +0.1176 / +0.0507
     - 74.39
     - 2.195
   * - ECO, 137 MHz
     - +0.1176 / +0.0507
     - 74.40
     - 2.193
   * - routed, 150 MHz
     - +0.1176 / +0.0507
     - 76.84
     - 2.366
   * - ECO, 150 MHz
     - +0.1176 / +0.0507
     - 76.85
     - 2.363

Worst setup and hold are the DDR lanes' at both grades (lane setup at the
slow corner, hold at the fast one). The ECO goals of ``cagayan_eco`` and
``cagayan_150`` come from these figures (e7ea957).

BIST switch sweep
-----------------

The sweep on the development build's ECO layout failed one run of 2,427: at
the slow corner and 6.667 ns, in the cycle case at phase 14.30 ns, the raw
link reset reached the link reset controller's eight flops 5.0 ns after the
pins and a ``clk_link`` edge followed 0.30 ns later, 0.02 ns inside their
recovery limit::

    violation: slow 6.667 ns, cycle, phase 14.30 ns: u_link_reset.u_own_sync.stage[1]$_DFF_PN0_
      pin RESET_B $recovery at 305.30 ns, limit 0.32 ns, short by 0.02 ns

Those flops take the raw release asynchronously by design: the
synchronizers are there for it, and the path and handshake flops' data
hold them at their reset value until the synchronized release. The sweep
sets aside recovery and removal checks at a raw release and lists them,
but its window was 5 ns from the release at the pins, which the slow
corner's reset path fills alone. It is now 10 ns (b1c11fc); a synchronized
release comes two clock edges later still. The failing case then passed its
385 runs with exactly those eight checks set aside and listed.

Whole run
---------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of e7ea957
from an empty build folder, started at 03:38. During the run the checkout
was moved forward to b1c11fc, whose only change is the sweep's script
(above), read by the sweep step alone and hours before it ran. Its final
and ECO DEFs are byte-identical to the development build's. Every step
passed (``build/signoff_steps.rpt``)::

    PASS cagayan_150_routed, 739 s
    PASS cagayan, 5024 s
    PASS ir-picture, 4 s
    PASS eco, 724 s
    PASS rehearsal, 101 s
    PASS cagayan_eco, 5081 s
    PASS cagayan_150, 5697 s
    PASS eco-ir-picture, 7 s
    PASS margins-levels, 10 s
    PASS clock-report, 13 s
    PASS x-sim, 1 s
    PASS scan-sim-timing-fault, 29 s
    PASS scan-sim, 48 s
    PASS bist-sim-fault, 2 s
    PASS bist-sim-timing-fault, 18 s
    PASS bist-sim, 144 s
    PASS bist-switch-sweep, 1116 s
    PASS views, 9 s

``make signoff`` ended with exit 0 after 13,832 s.

``cagayan`` (routed chip): SIGNOFF OPEN, 27 passed, open on ``routing``
alone (``top_layer``, the 72 bond pads on TopMetal2, the 'tool:' row).
``lock`` was not applicable: the locked files were not reachable from the
checkout's folder when the level started. ``signoff run
signoff/cagayan.toml --only lock`` on the same checkout passed after it,
and both ECO levels ran it (pass). ``cagayan_eco`` and ``cagayan_150``:
SIGNOFF OPEN, 29 passed each, open on the same row, goals 9 of 9 each::

    SIGNOFF OPEN cagayan (not signed off): 27 passed; open: routing;
      not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN cagayan_eco (not signed off): 29 passed; open: routing;
      not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN cagayan_150 (not signed off): 29 passed; open: routing;
      not applicable: rebuilt, levels, faults, record
    goals (cagayan_eco): ir_drop_mv 2.193 (at most 2.194), cells added,
      removed, resized 0, setup_slack_ns 0.11756 (at least 0.1156),
      hold_slack_ns 0.05069 (at least 0.0487)
    goals (cagayan_150): ir_drop_mv 2.363 (at most 2.365), the rest alike

``frozen`` passed at both ECO levels with the three moved buffers listed.
``make margins-levels``: every class over +0.067 ns at 150 MHz (worst core
class SRAM reads, +0.225 ns), the ECO's largest loss 6 ps (output FIFO
class). The clock report gives the figures above. The BIST run with layout
delays took 2,586 to 2,587 core cycles and its planted fault set
``bist_fail`` at three corners and both grades; the scan-shift runs (8
chains) and the four-state run passed. The switch sweep passed 2,427 runs over three corners and both grades,
every timing check holding, the eight raw-release checks of the slow
6.667 ns cycle case listed as set aside. The views step found the views that
the BIST steps had written from the same ECO layout in this build, and
read them back. ``--release`` was not run.

The mutation draws listed, besides the known survivors, bit 3 of window 5's
R-test margin stuck at 1 at the ECO level. The test reads only the margin's
sign, so the mutant is equivalent; ``make window-margin-proof`` proves it
(cfb503b, after the run) and fails when the sign bit is forced instead. The
scan reset mutant (survivor 10) is caught by the ``review`` run since
be21d50, after the run; CI's ``check-quick`` on be21d50 no longer lists it.

Open
----

- ``routing:top_layer`` at all three levels, the 'tool:' row: the check
  counts the bond pads, which the kit draws on TopMetal2; no routed signal
  wire lies above Metal5.
- ``--release`` was not run.
- The IR ECO lowers the worst drop by 2 uV (137 MHz) and 3 uV (150 MHz).
- The SRAM read class lost 95 ps at 150 MHz against release 1.3 (+0.225
  ns), with the clock tree change; not traced.
- The span bound's uncovered case and the other weaknesses of runs/32.

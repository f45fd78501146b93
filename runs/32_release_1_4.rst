Release 1.4: four faults of release 1.3 mended in the base layers
=================================================================

Release 1.3 (59d8f8c) broke four rules of its own documents under inputs
that the documents allow, each found at the pins in RTL at both grades
(design review P6 to P9). All four are mended in the RTL, which changes the
base layers, so release 1.4 is a new base-layer layout and reads
``REVISION`` 0x1400. The same layout takes two flow changes to the DDR
output stage and the ECO goals of the new layout.

RTL and bench
-------------

Each fault has a bench run that fails on the 1.3 RTL for the fault's own
reason and passes on 1.4, at both grades:

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Bench run, on the 1.3 RTL
   * - A ``bist_en`` pulse shorter than the switch's entry sent delivered
       hits again (P6)
     - A four-phase hold handshake between the two reset controllers: the
       core asks, the link side answers once its path is in reset and its
       pointers are cleared, and neither side leaves reset before both have
       cleared their crossing registers; the R and B bridges take the
       pointer resets on both sides
     - ``bist_pulse``: "hit 00f8 ce09 on group 2 left again, first in link
       cycle 415"
   * - The span rule: a newest hit escaped as late, windows held for good
       under overload, a disabled group's hits kept through a flush (P7)
     - The guard accepts from 2^14 behind G to 2^13 ahead (was 2^14 either
       way); ``GROUP_ENABLE`` stops only the port, and the core reads,
       releases and drains every group alike; the flush waits for all eight
       queues
     - ``span_late``: "escaped as late, but it is 40000 ticks newer than
       the hit before it"; ``span_overload,seed=18``: "1605 hits accepted
       but 1565 delivered, 40 held for good"; ``disable_held``: "escaped as
       late, but it is 32935 ticks newer than the hit before it"
   * - A hit accepted in the last four link cycles before the idle timeout
       did not stop the flush (P8)
     - The idle count restarts on the accept itself, and no flush starts in
       a cycle with an accept
     - ``idle_edge``: "IDLE_TIMEOUT 42: c dropped 6 edges after b, which was
       accepted at n + 43"
   * - With ``clk_link`` stopped high after the switch's request reached the
       link gates, BIST ran with the SRAMs' link-side pins standing at 1
       (P9)
     - The answer to the core comes from a link register one edge after the
       request synchronizer (``u_clock_switch.link_gate_closed``), once the
       gates' latches have taken the stop
     - ``bist_clock_stop``: the wrapper's assertion "SRAM link-side clock
       stands still in BIST", and "BIST took 2512 core cycles besides the
       stop"

``span_overload`` hung on 32 of 200 seeds on the 1.3 RTL and passes all
200 at both grades on 1.4; the bench keeps seed 18, which hangs at both
grades on 1.3. The ``review`` run also carries the four cases, since
sign-off's bench takes its twelve runs. All 23 bench runs pass at 137 and
150 MHz (``make bench``, ``make bench-speed-grade`` on 271d6ac, and in ``make ci`` on a clean clone of 3319f74);
``make mutant-102``, ``mutant-104``, ``mutant-switch`` and ``mutants-speed-grade``
fail their mutants; ``make mutant-proofs`` proves the event bridge's two
survivors and fails both broken cases.

Measured at the pins in the bench, at both grades:

- After a whole test the ports accept hits from the 11th or 12th
  ``clk_link`` edge after the fall of ``bist_en`` (48 phases a grade), and
  after a short pulse from the 12th to the 15th (398 pulses of 2 to 150 ns
  a grade). The interface states the 13th and the 16th edge, one beyond the
  worst seen; they were not checked with layout delays.
- The idle flush: a hit that completes at edge ``IDLE_TIMEOUT`` after the
  last accepted one is accepted and holds the flush off, one at
  ``IDLE_TIMEOUT`` + 1 is dropped; after a lone first hit the first
  dropped edge is the later of ``IDLE_TIMEOUT`` + 1 and 6 (``IDLE_TIMEOUT``
  1, 2, 3, 4 and 42 measured).
- BIST takes 2,583 to 2,586 core cycles from the rise of ``bist_en``
  (2,580 to 2,583 in 1.3): the switch's entry takes one link cycle more.

Weaknesses found and not mended:

- The span bound's argument needs the earliest held hit's group not to be
  clear. When that hit waits in its window for R with its queue empty, a
  forced head of another group can pass it, and the bound then rests on the
  latencies of the R and B crossings, which no rule or bench run holds
  (specification, "Span guard"). No failing case was built; it would need
  ``LATENESS`` near 2^14 and forced releases far ahead of R within a few
  cycles. Letting G follow the older of B and the core reference would
  close it and was not tried.
- With ``IDLE_TIMEOUT`` 0 a silence of 2^13 ticks (was 2^14) leaves G
  behind, and later hits are dropped until the time stamps come round.
- After a short ``bist_en`` pulse the ports stay blind until the 16th
  ``clk_link`` edge; if ``rst_link_n`` is still low when a BIST hold ends,
  both sides leave reset 6 to 7 link cycles after its release, not within
  4.

DDR output stage
----------------

Release 1.3's worst DDR lane (lane 1, +0.057 ns setup at the slow corner,
under the +0.067 ns that ``make margins-levels`` holds every class to at
150 MHz) was not on another clock leaf, as runs/31 supposed: its clock
arrived with its neighbours'. Its select chain of one-fold NAND and NOR
gates had been split across the lane's width at a row break, and each of
its nets carried about 1 fF more wire than lane 0's, 65 ps in all at the
slow corner. Three flow changes, each judged at the trim stage of a
development build:

- Lanes fill their rows in turn westward and eastward, so that the cells on
  either side of a row break stand a row or two apart. On the 1.3 RTL:
  worst setup +0.068 ns after the trim (was +0.057).
- The trim has a second step, a short delay cell turned into a buffer of
  its footprint (``sg13g2_buf_4``), whose slow-to-fast ratio differs from
  the long step's, so that a pair moves setup by about 20 ps and hold by
  2 ps.
- The trim counts setup beyond the 0.067 ns class margin and hold beyond
  zero. With the plain smaller-of-two rule the 1.4 RTL's trim aimed its
  lanes at +0.073 ns and a 9 ps miss of its estimate left lane 3 at
  +0.064 ns. Now most lanes keep their untrimmed delay: worst setup
  +0.141 ns (lane 3), worst hold +0.047 ns (lane 2).

Development build
-----------------

The development build of 3319f74 (its final DEF byte-identical to the whole run's of 62f302e),
sign-off's ``slack``, ``power`` and ``ir`` at both grades:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup / hold (ns)
     - Power (mW)
     - Worst drop (mV)
   * - routed, 137 MHz
     - +0.1410 / +0.0467
     - 74.38
     - 2.205
   * - ECO, 137 MHz
     - +0.1410 / +0.0467
     - 74.39
     - 2.203
   * - routed, 150 MHz
     - +0.1410 / +0.0467
     - 76.83
     - 2.377
   * - ECO, 150 MHz
     - +0.1410 / +0.0467
     - 76.84
     - 2.375

The ECO added straps and via stacks at four hot spots (161 additions),
moved no clock cell and routed 10 nets again; every patch's drop fell
(``make eco-ir-picture``), and ``make margins-levels`` passed. The ECO
goals of ``cagayan_eco`` and ``cagayan_150`` come from these figures.
Sign-off's ``crossings`` on the placed chip first failed on the handshake
registers, which its reset check took for a reset synchronizer's first
stage; they are listed with the path reset registers now (24 of 24 pass).

Whole run
---------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 62f302e, from
an empty build folder, started at 22:40 and was stopped at 01:17 the next
day, before it ended, so that the release could land in time. Its route and
final DEF and its ECO DEF are byte-identical to the development build's.
Steps that had ended (``build/signoff_steps.rpt``)::

    PASS cagayan_150_routed, 522 s
    PASS cagayan, 4561 s
    PASS ir-picture, 3 s
    FAIL eco, 591 s
    PASS rehearsal, 83 s

``cagayan``: SIGNOFF OPEN, 28 passed, open on ``routing`` alone::

    OPEN  routing      5 of 6 items passed
            fail top_layer: 72 nets above Metal5: bist_done on TopMetal2 ...
    SIGNOFF OPEN cagayan (not signed off): 28 passed; open: routing;
      not applicable: frozen, rebuilt, levels, faults, record
    figures: power_mw=74.380 setup_slack_ns=0.141023 hold_slack_ns=0.04665,
      ir_drop_mv=2.205

``cagayan_150_routed`` (timing, power and IR): 3 passed, power 76.831 mW,
worst drop 2.377 mV. The ``eco`` step built the ECO layout and its GDS
(4 patches, 161 additions, no clock cell moved, 10 nets routed again, 0
router markers and antennas) and failed on its clock report only::

    FAIL clock bist_slow: skew 0.644 ns over 0.6 ns

The rehearsal's ``frozen`` (5 of 5) and ``equiv`` passed. When the run was
stopped, ``cagayan_150`` on the ECO layout had passed 24 checks (lock,
design, size, structure, equiv, placement, antenna, frozen, crossings,
coverage, power, bench, rtl, grid, parasitics, electrical, slack, corners,
macros, constrained, clocks, sdc, exceptions, ir) and ``cagayan_eco`` 14
(lock, design, size, structure, equiv, crossings, LVS, frozen, antenna,
power, macros, placement, grid, ir), with ``routing`` open on the same row;
no check had failed. Not run in this build: the ECO levels' DRC, gate-level
bench, mutants and goals, ``eco-ir-picture``, ``margins-levels``, the clock
report of the ECO layout, the four-state and scan-shift runs, the BIST run,
the switch sweep and the views.

On the ECO layout of the development build (byte-identical): sign-off's
``slack``, ``power`` and ``ir`` at both grades (above), ``make
margins-levels`` (every class over +0.067 ns at 150 MHz, the ECO's largest
loss 6 ps), ``make eco-ir-picture`` (every patch's drop fell), ``make
bist-sim`` (2,586 to 2,587 core cycles, good and planted fault at three
corners and both grades) and ``make bist-switch-sweep`` (2,449 runs, every
timing check holds) passed.

Clock
-----

``make clock-report`` on the ECO layout (development build): functional
mode insertion 2.758 / 1.819 / 1.292 ns and skew 0.524 / 0.353 / 0.255 ns
at slow, typical and fast; BIST mode 2.878 / 1.865 / 1.295 ns and
0.644 / 0.399 / 0.258 ns. In BIST mode the FIFO banks' read capture comes
last: balancing put eight delay buffers in front of the banks' tap, and the
banks' core gates hang below that tap. Letting the gates climb two more
levels once the taps are balanced gave 0.520 ns at slow in both modes, DDR
setup +0.118 ns and hold +0.051 ns at the final timing report, in a
development build of that flow change; it is committed after the release
and needs a new base-layer run.

Open
----

- ``clk_core`` skew in BIST mode, 0.644 ns at the slow corner (above).
- The whole run's remaining steps and ``--release`` (above).
- The span bound's uncovered case, and the weaknesses listed above.


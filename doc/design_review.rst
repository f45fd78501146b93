Cagayan design review
=====================

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix now in the
plan and the specification, and the test or run that covers it. Rows R1 to R10
come from the first review; rows S1 to S4 come from a second review of the plan.
Rows M1 to M3 come from the ordering models, after the RTL freeze. Rows P1 to
P3 come from the findings on release 1.1, P4 from the release 1.2 run, P5
from the release 1.3 bench, P6 to P9 from probing release 1.3 at its
pins, P10 from probing release 1.4 at its pins, P11 and P12 from
probing release 1.5 at its pins, P13 from a check of release 1.6's
layout against the kit's rules, and P14 from probing release 1.6.1 at its
pins.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lateness judged per group: a group sending one hit per idle timeout keeps
       its window unreleasable, the root fires once per timeout and the other
       queues overflow in 41 us.
     - serious
     - Lateness is judged against the chip-wide reference R, crossed so that
       the hits it covers are visible first; a clear group never blocks.
     - ordering models; bench run ``sparse``
   * - R2
     - Padding a partial word whenever the tree idles sends one word per record
       at 50 Mhit/s, the link's whole capacity; any escape leaves a backlog.
     - serious
     - Packing moves to the link side and fills only after the FIFO has been
       empty for 16 link cycles.
     - bench run ``fullrate`` (no drop, bounded ``FIFO_PEAK``)
   * - R3
     - A core-side packer made escaped hits take 10 cycles against the limit
       of 9.
     - serious
     - One record a FIFO word in two banks; an escape and its delta-0 record
       are written together; 7 cycles planned.
     - bench run ``latency``
   * - R4
     - The DDR eye failed setup at the slow corner by about 0.5 ns once
       uncertainty, pad rise/fall difference, clock duty-cycle distortion and
       derate were counted.
     - serious
     - Delay line set from placed timing at both corners; DDR muxes on one
       leaf; contiguous pads; sharp ``clk_link`` transition.
     - output setup and hold at both corners from the first placement;
       sign-off slack on ``out_*``
   * - R5
     - A link reset alone left the packer and coder running, so the board read
       every later record 16 bits off.
     - serious
     - Either reset empties the whole hit path on both sides; the first hit
       afterwards is escaped and starts a word.
     - bench run ``resets``
   * - R6
     - BIST_EN switched between asynchronous clocks, and BIST reads of the
       link-side ports were untimed.
     - serious
     - Test clock mux to ``clk_core`` in BIST; ``bist_en`` synchronized;
       enables low around every BIST_EN change; hit path in reset during BIST.
     - bench run ``bist`` on RTL and final netlist; ``bist``-mode timing
   * - R7
     - After more than 2^15 ticks of silence a returning hit compared as older
       than the stale reference.
     - serious
     - Idle flush: R and the coder's reference reload from the next hit, which
       is escaped.
     - bench run ``silence``
   * - R8
     - VDD absent from the south edge.
     - minor
     - VDD and VSS on every edge.
     - floorplan check in CI; IR map
   * - R9
     - 10 pF board load above the output pads' Liberty capacitance limit.
     - minor
     - Outside pad pins listed as macro pins, held to the tables' range.
     - sign-off electrical check
   * - R10
     - A virus whose timestamps toggle most bits escapes every hit and
       understates power.
     - minor
     - Escape share bound in the specification; virus steps within 30.
     - bench run ``virus`` (prints escape share)
   * - S1
     - Under a long stall a held hit fell more than 2^15 ticks behind R, so it
       compared as newer and was withheld; an idle reload could do the same.
     - serious
     - Span guard: a hit 2^14 ticks or more from the last coded timestamp is
       dropped and counted, and ``LATENESS`` is below 2^14, so held hits stay
       within 2^15.
     - bench run ``review`` (a); message model
   * - S2
     - A head could leave while an older hit of its own group was still in
       the queue, depending on the phase of the two clocks.
     - serious
     - A head is releasable by the R test only when its queue is empty and no
       read is in flight, or when the window is full.
     - bench run ``review`` (b), swept over clock phases; message model
   * - S3
     - All 17 data outputs switching 10 pF on one edge returned their current
       through I/O ground pads on the north edge only, a bounce of about 0.5 V
       against an eye of 0.1 to 0.2 ns.
     - serious
     - Both ``IOVSS`` and both ``IOVDD`` pads moved to the east edge among the
       outputs; the ring grows to 25 pads a side.
     - output noise estimate in CI
   * - S4
     - An asynchronous ``rst_link_n`` could clear the core-side hit path inside
       a counter's setup window and leave a torn count.
     - serious
     - The link reset reaches the core through a synchronizer and clears the
       core side on a clock edge; counters keep their own reset.
     - bench run ``review`` (c) and ``resets``; crossing check
   * - M1
     - After an idle flush that met a stalled output, B was invalid and the
       guard accepted every hit, so hits taken while the output stood could
       span 2^15 ticks and compare the wrong way round; the same after reset.
     - serious
     - The guard keeps its own reference G, which never moves back and is
       loaded by the first hit while invalid. The core acknowledges a flush
       only after draining, hits are dropped and counted until then, and G is
       cleared at the acknowledgement.
     - bench runs ``guard_stall`` and ``review`` (d); model runs
       ``ordering-written``, ``ordering-stall``, ``ordering-open``
   * - M2
     - A full window whose queue held an older hit released its head once R
       had moved far enough, and the late hit was not counted in ``FORCED``.
     - minor
     - Every release from a full window with a queued hit counts as forced.
     - bench runs ``forced_count`` and ``review`` (e); model run
       ``ordering-narrow``
   * - M3
     - A forced release made hits of other groups late, directly or from a
       node buffer, which the interface did not allow for.
     - minor
     - The interface lists the case as a third exception; such hits are
       escaped and counted in ``LATE``.
     - bench runs ``forced_other``, ``forced_node`` and ``review`` (f, g);
       model runs ``ordering-interface``, ``merge-tree-forced``
   * - P1
     - The BIST run with layout delays failed at 137 MHz on a setup check of
       ``u_mbist.check``, whose scan input comes from the SPI domain along
       its chain and toggles while the core clock captures. The kit's model
       checks the scan input whatever the scan enable is.
     - minor
     - The BIST runs set the scan-input checks aside by pin and count them;
       the scan-shift runs judge them with layout delays at three corners.
       Every other check of the BIST runs still fails them.
     - ``make bist-sim``, ``make scan-sim``; fault cases
       ``bist-sim-timing-fault`` and ``scan-sim-timing-fault``
   * - P2
     - A fix after tape-out needed new base layers: the chip had no spare
       cells and no register that a metal-only change could count up.
     - moderate
     - Spare clusters on a 200 um grid, locked before the clock tree; a
       ``REVISION`` register with a 4-bit metal field from tie pairs.
     - ``make rehearsal`` (sign-off's ``frozen`` with the base layers kept
       and ``equiv``); bench run ``registers``; ``revision-fault``
   * - P3
     - The IR ECO moved no clock cell, and its cut nets, routed again from
       end to end, moved wires far from the hot spots and changed the
       timing of paths that it never touched.
     - minor
     - Clock cells move only where every sink of theirs and of their driver
       lies 50 ps or more above its class's worst end at both grades; only
       nets local to a patch are cut.
     - ``make margins-levels`` (10 ps a class at each grade); ECO goals
   * - P4
     - At entry to BIST, the write-port clock mux of each queue SRAM switches
       from ``clk_link`` to ``clk_core`` on ``bist_en`` while both clocks
       run. At 150 MHz and the slow corner the bench's phase gives a 0.34 ns
       pulse on ``A_CLK`` of queues 4 to 7, under the memory model's 0.40 ns
       width check. The memories are disabled then (``A_MEN`` and
       ``A_BIST_MEN`` low), but the width rule is the memory's.
     - moderate
     - Release 1.3: a glitch-free switch on the link-side clock pin of all
       ten SRAMs (two integrated clock gates and an OR for each, a shared
       control with a two-flop synchronizer each way), which the BIST
       controller waits for. A metal-only version on the 1.2 layout missed
       the clock budget (runs/30).
     - ``make bist-switch-sweep`` (BIST entry, exit and resets swept over the
       phase of ``clk_link`` at three corners and both grades);
       ``make bist-sim``
   * - P5
     - The first version of the switch lost hits sent just after BIST (the
       bench's ``bist`` run at 137 MHz): the hit path left reset with
       ``bist_active`` while the memories were still stopped or held by the
       switch. Holding only the link side longer then counted a late hit at
       150 MHz, since the two sides left reset out of their usual order.
     - moderate
     - The hit path stays in reset on both sides until the switch has put
       the memories back on ``clk_link`` (``hit_path_hold``); from release
       1.4 it reaches the link side through the hold handshake (P6).
     - bench run ``bist`` at both grades (``LATE`` and every hit checked)
   * - P6
     - A ``bist_en`` pulse shorter than the switch's entry held the hit path
       for the switch's ``busy`` alone. The core left reset with its copy of
       the queue write pointer cleared before the link side had cleared its
       own, and sent every hit written since the last clear again (226 hits
       with no input).
     - serious
     - Release 1.4: a four-phase hold handshake between the reset
       controllers. The core asks, the link side answers once its path is in
       reset and its pointers are cleared, and neither side releases before
       both have cleared their crossing registers; the R and B bridges take
       the pointer resets on both sides.
     - bench run ``bist_pulse`` at both grades (pulses of 2 to 150 ns at
       many phases, and one amid traffic; every hit once)
   * - P7
     - The span guard accepted hits 2^14 behind G, and G could move on by
       up to 2^14 while such a hit was held, so held hits spanned up to
       3 x 2^14: a newest hit escaped as late, and under overload a stale
       read froze the core reference and every window was held for good. A
       group disabled while holding hits kept them through a flush.
     - serious
     - Release 1.4: a tighter bound on G (replaced in release 1.5, row
       P10); a disabled group's window reads, releases and drains as an
       enabled one, and the flush waits for every queue.
     - bench runs ``span_late``, ``span_overload``, ``disable_held`` at both
       grades
   * - P8
     - A hit accepted in the four link cycles before the idle timeout did not
       stop the flush, which then dropped later hits.
     - serious
     - Release 1.4: the idle count restarts on the accept itself and no
       flush starts in a cycle with an accept.
     - bench run ``idle_edge`` at both grades (both sides of the drop edge)
   * - P9
     - With ``clk_link`` stopped high just after the switch's request
       reached the link gates' enable, the core side started and BIST ran
       while every SRAM's link-side pin stood at 1: the answer came from the
       synchronizer's output, half a link cycle before the gate's latch took
       the stop.
     - moderate
     - Release 1.4: the answer comes from a link register one edge later
       (``link_gate_closed``), after the gates' latches have taken the stop.
     - bench run ``bist_clock_stop`` at both grades (the wrapper's assertion
       and the BIST length)
   * - P10
     - With ``LATENESS`` above about 2^13, hits sent in time order were
       dropped: G, the newest coded timestamp, trails the newest hit by
       ``LATENESS`` plus the step between hits, and release 1.4 accepted hits
       only less than 2^13 ahead of G.
     - serious
     - Release 1.5: the guard keeps a floor F that nothing held is older
       than, from the core's answers in rounds and the hits still queued,
       and accepts a hit less than 2^15 ahead of it (specification, "Span
       guard").
     - bench run ``inorder_lateness`` at ``LATENESS`` 9,774 and 16,383, at
       both grades and at window depths 5 and 12
   * - P11
     - A late hit at the start of a stream was dropped. Until the core's first
       answer after a reset, BIST or idle flush, the stand-in F lay 2^13
       below the lowest writable group's hit with a span of 2^14, so a hit
       more than about 2^13 behind the first one, or the newest of one cycle
       on a higher group, was rejected although it lay within ``LATENESS``
       of R.
     - serious
     - Release 1.6: the newest hit of the cycle sets F 2^14 below it with the
       full 2^15 span, and the window's R test holds back a hit whose top six
       bits lie ahead of R's, which keeps that test right while R in the core
       is a late hit read first.
     - bench run ``late_start`` at both grades and at window depths 5 and 12
   * - P12
     - Hits sent in time order were dropped while a backlog drained. The link
       side kept the smallest timestamp of every round whose hits might still
       be queued until every queue had been idle since the round before,
       which never happens during a drain, so F stayed below the first hit of
       the backlog until the chip had emptied.
     - serious
     - Release 1.6: the core's answer gives, per queue, whether it has been
       idle and the block of its oldest entry not yet in its window. The link
       side keeps the smallest step written into each 64-entry block of each
       queue and counts only the blocks that a backlogged queue may still
       hold (specification, "Span guard").
     - bench run ``backlog_drain`` at 7 to 11 ticks a link cycle, at both
       grades and at window depths 5 and 12
   * - P13
     - The two loops of the core ring, each 10 um wide, lay 4 um apart along
       the south and north edges, where the kit asks for 5 um beside a
       TopMetal2 line wider than 5 um over a run of more than 50 um (TM2.bR).
       The kit's deck, and so sign-off's ``drc``, did not report it: its
       shielded separation hides a wide line beside another.
     - moderate
     - Release 1.6.1: the loops lie 5 um apart and the outer loop 16 um from
       the pads, so the core and every cell keep their places; sign-off's
       ``drc`` also runs the project's deck ``signoff/decks/wide_space.drc``,
       which measures the kit's wide-line rules transparently.
     - sign-off's ``drc`` at every level (items ``own/wide_space/RULE``);
       ``make wide-space-fault``
   * - P14
     - Hits sent in time order were dropped while a deep backlog drained,
       within the interface's backlog bound and with room in their queues.
       Each queue's four 64-entry blocks kept one minimum across laps of the
       write pointer: with about 190 entries or more queued, the write
       pointer entered a block again before the answer showed it taken, so
       the block kept the minimum of entries that had left a lap earlier and
       F trailed the oldest held hit by up to a lap of the queue.
     - serious
     - Release 1.7: the blocks are numbered with the pointers' wrap bit,
       eight a queue over two laps, so a block's kept minimum stands only for
       entries of its own lap (specification, "Span guard").
     - bench run ``deep_backlog`` (stalls up to the deepest that leaves room
       in the queues, 7 to 11 ticks a link cycle) at both grades and at
       window depths 5 and 12

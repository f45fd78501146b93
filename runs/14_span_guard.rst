Span guard after a stalled flush
================================

The ordering model's ``ordering-stall`` run found that the span guard of the
frozen RTL (d5ee902) is open whenever B is invalid. After an idle flush that
meets a stalled output, the coder drops B once the path has drained, and every
hit that arrives while ``out_ready`` stays low is accepted. Those hits can
span 2^15 ticks, and the windows and the merge then compare them the wrong way
round. The same holds for the first hits after a reset.

We replayed it as the bench run ``guard_stall``. 600 hits on group 0 fill the
output FIFO behind a low ``out_ready``, the idle flush (``IDLE_TIMEOUT`` 16)
drains the rest one word at a time, and once B is invalid four hits T,
T + 12,000, T + 24,000 and T + 36,000 arrive on groups 1 to 4 in one link
cycle. R moves to T + 36,000 while the core reference still reads T, so
T + 36,000 passes the R test as if it lay 29,536 ticks behind R and leaves ahead of
the three hits sent before it. On the frozen RTL the run fails:

.. code-block:: text

   out 504: group 4 t aca0 (base plus -29536) escape 1 subtype 0
   out 505: group 1 t 2000 (base plus 0) escape 1 subtype 2
   BENCH FAIL: hit aca0 left ahead of a hit sent before it (147920000 ps, link cycle 7396)
   BENCH FAIL: hit 24000 ahead of G: DROPS[3] reads 0000, expected 0001 (151170000 ps, link cycle 7558)
   BENCH FAIL: 10 errors in run guard_stall

Fix
---

The link side now keeps its own guard reference G. A valid B that is newer
replaces it, so a late hit coded last never moves it back, and while G is
invalid the first hit that can be written loads it and the other hits of the
same link cycle are judged against that hit. An idle flush toggles a request
that crosses with R. The core answers with a toggle that changes on the same
edge as the coder drops B and crosses in B's bundle, so the link side never
sees the answer ahead of the invalid B. Until the answer is back the link side
drops every completed hit (counted in ``DROPS``) and keeps R invalid, and at
the answer it clears G. Outside a flush an invalid R releases no head.

In ``guard_stall`` T loads G, T + 12,000 is kept, and the two hits 2^14 or more
ahead of T are dropped and counted. The new logic sits on the link side (a
priority pick of the first hit, one subtract and the G register) or in flops.
The core's flush flag is the exclusive or of two flops, where it was the and
of two, so the windows' release test and the merge tree keep their depth.

We also settled the count of forced releases. ``FORCED[N]`` now counts every
release from a full window whose queue holds a hit, whether or not the head
passes the R test, which the run ``forced_count`` needs (the frozen RTL reads
``FORCED[0]`` 0000, expected 0001). Under a backlog the count now includes
most releases of the group, and the reference model allows for that. The
interface's "Order" section gains the third exception, hits of other groups
made late by a forced release (runs ``forced_other`` and ``forced_node``).

Sign-off takes twelve bench runs at most, so the ``review`` run ends with the
five ordering cases as (d) to (h), and ``make bench`` also runs each on its
own (17 runs). On the frozen RTL ``review`` fails at case (d) with the same
lines as ``guard_stall``.

A side effect shows in the ``resets`` run. After a reset the first hit loads
G, so group 7's hits, which the run sends on a time base about 19,000 ticks
behind the other groups, are dropped from the start. The frozen RTL accepted
them until the first record had been coded. The reference model predicts the
drops and the run passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen RTL (d5ee902)
     - This change
   * - bench ``guard_stall``, Verilator
     - FAIL, 10 errors (above)
     - PASS
   * - bench ``forced_count``, Verilator
     - FAIL, ``FORCED[0]`` reads 0000, expected 0001
     - PASS
   * - bench ``forced_other``, ``forced_node``, ``merge_clear``
     - PASS
     - PASS
   * - bench ``review`` (now with the ordering cases), Verilator
     - FAIL at case (d)
     - PASS
   * - bench, the 11 other earlier runs, Verilator
     - PASS with the frozen reference model; ``registers`` and ``resets``
       fail with the new one, which expects the new guard
     - PASS
   * - bench, 17 runs, the simulator
     - not run
     - PASS
   * - ``make model``
     - 11 of 12 (``ordering-written`` broke the span)
     - 12 of 12
   * - synthesis, cells
     - 27,026
     - 26,218
   * - synthesis, registers
     - 5,310
     - 5,332
   * - synthesis, area with pads and SRAMs (um2)
     - 2,818,350
     - 2,813,780
   * - synthesis estimate, core register to register (ideal clocks)
     - +0.041 ns
     - +0.015 ns
   * - equivalence, synthesized netlist against the RTL
     - not run
     - EQUIVALENT
   * - sign-off ``design``, ``bench``, ``coverage``, ``mutants``
     - pass in the release run
     - pass: 14 of 14, 17 of 17 items, lines 100% and branches 98.96%,
       mutants 27 of 30 and 17 of 20

The cell count fell by 808 although 22 flops were added. Synthesis maps the
windows and the merge tree differently from run to run, and the count of
sign-off's placed netlist will differ again. The synthesis estimate of the
core path is taken before repair with ideal clocks, and its worst path
(group 6's head through the merge to group 7's window) contains none of the
new logic.

Not checked here: placement, routing and the timing of a layout, so the
core's placed slack of +0.06 ns is not known for this RTL. The equivalence
check ran on the synthesized netlist with three threads, since ``make
check-equiv`` takes the placed netlist by default and no layout was built.
Sign-off's gate-level runs (``gatesim``) were not run. The frozen RTL's sign-off
figures in the table are those of the release run, not a new run.

The sign-off mutants left six survivors, none in the new logic:
``link_older_than_read`` and ``~|fifo_wr_valid`` in the sort core, and four in
the SPI port, an event bridge, a scan port and the BIST controller.

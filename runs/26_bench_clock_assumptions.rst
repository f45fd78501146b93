Bench checks tied to the clock periods and the pipeline depth
=============================================================

The bench drives ``clk_link`` at 20 ns and ``clk_core`` at ``+period_ns``
(7.299 ns specified). At 6.667 ns three core periods make one link period to
1 ps, so each link edge keeps its place among the core edges and drifts by
1 ps a link cycle, one full core period in 6,667 link cycles. We went through
``tb/cagayan_tb.sv``, ``tb/cagayan_model.sv``, ``tb/activity_monitor.sv`` and
``tb/bench.mk`` for every check that assumes the specified periods, their
ratio, or a fixed number of cycles between two points of the chip, and ran
each one at 6.667 ns and on a scratch copy of the RTL with one more register
between the queue read and the reorder window (``hit_queue.sv`` and
``reorder_window.sv`` changed, kept in build/explore/rtl_reg and not
committed).

The placement and phase-bin changes are in d8d53d6. Commit 64fc6c8 on top
of it only rewords the line a sweep prints for phase bins that no link edge
reaches: since 7215291 ``make bench`` fails a
run that prints ``NOT RUN``, and at 8.0 ns six of the eight bins hold no link
edge, so the latency and review runs printed it and would fail there.

Runs
----

Every run below was made from a clone of the repository with the bench of
d8d53d6 and 64fc6c8, and from the bench of 7215291 for "before" (the
latency run of 7215291 is the one of c084865). Binaries were built with the
bench's own Verilator command and run four at a time::

    make -f tb/bench.mk bench-build BENCH_DIR=build/new2_rtl
    make -f tb/bench.mk bench-build BENCH_DIR=build/new2_reg \
      BENCH_RTL="$(ls build/explore/rtl_reg/*.sv | sort | tr '\n' ' ')"
    build/new2_rtl/obj/Vcagayan_tb +test=latency +period_ns=6.667

A run passes by the rule of ``make bench``: last line ``BENCH PASS``, no
``BENCH FAIL`` and no line starting with ``NOT RUN``. The make targets were
also run as they stand::

    make -f tb/bench.mk bench BENCH_DIR=build/new2_rtl
    make -f tb/bench.mk bench-speed-grade BENCH_DIR=build/new2_rtl
    make -f tb/bench.mk bench BENCH_DIR=build/new2_reg BENCH_RTL="..." BENCH_PERIOD_NS=6.667
    make -f tb/bench.mk mutant-104 BENCH_PERIOD_NS=P      (P = 7.299, 6.667, 5.5, 8.0)
    make -f tb/bench.mk mutant-102 BENCH_PERIOD_NS=7.299
    make -f tb/bench.mk mutants-speed-grade

Assumptions found
-----------------

"rtl" is ``rtl/``, "reg" the scratch copy. "Before" is the bench of 7215291.

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 20 20

   * - Check
     - Assumption
     - Before, 6.667 ns and reg
     - After
     - Change
   * - cagayan_tb.sv, ``latency_at_last_write`` (READ ON THE LAST WRITE)
     - Read distances measured in eight phase bins, each found within 64
       link cycles, pin down a crossing offset of any value, and a placement
       is searched within 64 link cycles.
     - rtl 6.667 and reg 6.667 fail: only bin 6 is reached, the fitting
       offsets span a whole period (0.165 to 1.164) and no placement is
       found. reg 7.299 never gets there (the run stops at four errors in
       ``latency_behind_write``).
     - Pass on rtl at 5.5, 6.667, 7.299, 8.0 and on reg at 6.667 and
       7.299. Mutant 104 is caught at all four periods.
     - Lags are whole link half-cycles (0 to 15.5 link cycles), each kept if
       it gives every measured distance, and a placement must give one
       distance for all kept lags. Bins wait for the drift. Search 256 link
       cycles.
   * - cagayan_tb.sv, ``latency_behind_write``
     - Two late hits two link cycles apart leave the first one unheld, so
       LATENCY stays within 7 to 9. This holds only for the RTL's own read
       depth. Bins found within 40 link cycles, else lead 0 without a word.
     - reg 7.299 fails in bins 0, 1, 2, 6 (14 cycles). rtl 6.667 passes,
       but the bin a repeat names is not the one its edge falls in (lead 0
       whenever the search fails). reg 6.667 passes (8 cycles).
     - Pass everywhere. Figure 7 on rtl, 8 on reg, equal in every bin.
     - Four late hits in one link cycle, their own figure measured first
       and checked against 7 to 9. Held hit spacing from that figure, so it
       is read from the root stage to the last write. LATENCY must equal the
       figure. Bins wait for the drift.
   * - cagayan_tb.sv, ``review_own_queue``
     - Phase bin ``rep mod 8`` found within 40 link cycles, else lead 0
       without a word.
     - Passes at 6.667 on both copies, but most repeats run with lead 0 at
       whatever phase the drift has reached, not in the bin they name.
     - Passes. The twelve repeats cover all eight bins at 6.667 ns. At
       8.0 ns the run says that bins 1, 2, 3, 5, 6, 7 hold no link edge.
     - Waits for the next needed bin before the hit that is held, so the
       lead stays under 40 and IDLE_TIMEOUT 150 cannot flush it.
   * - cagayan_tb.sv, ``read_latency`` and the newest-hit loop
     - LATENCY 7 to 9 (LATENCY_PLAN, LATENCY_LIMIT).
     - Pass. reg reads 9 for the first hit after reset and for the newest
       hit on each group, at the limit.
     - Unchanged.
     - None. 9 is the specification's bound for a hit that passes straight
       through, so it stays. A second register in the read path would fail
       it, rightly.
   * - cagayan_tb.sv, ``test_latency`` idle flush
     - LATENCY between (40 x 20 - 100) / T and (40 x 20 + 300) / T.
     - Pass (scaled with T, one more cycle on reg fits).
     - Unchanged.
     - None.
   * - cagayan_tb.sv, ``check_fill_gap``, ``take_word``
     - Fill word FILL_IDLE (16) +- 2 link cycles after the last word.
     - Pass, 17 link cycles on both copies at both periods.
     - Unchanged.
     - None, link domain only.
   * - cagayan_tb.sv, ``test_throughput``
     - 1,800 link cycles fill the FIFO, 50 Mhit/s over 1,000 link cycles,
       FIFO_PEAK 508 to 512.
     - Pass, 66.60 Mhit/s on both copies at both periods.
     - Unchanged.
     - None. A faster core only helps.
   * - cagayan_tb.sv, ``test_fullrate``, ``test_sparse``; cagayan_model.sv ``check_hit``
     - Pin latency at most 120 link cycles.
     - Pass, largest 109 and 108 on both copies at both periods.
     - Unchanged.
     - None.
   * - cagayan_tb.sv, ``test_virus``
     - Fewer than 20,000 core cycles for the run, a count of core cycles on a
       run timed in link cycles. 49 Mhit/s over 2,000 link cycles.
     - Pass. 13,186 core cycles at 7.299 ns, 14,433 at 6.667 ns.
     - Unchanged.
     - None. The count grows as 1/T and would pass 20,000 below about 4.8 ns.
   * - activity_monitor.sv, ``report``
     - Bounds on the stream order in a window of link cycles.
     - Pass, same figures at both periods.
     - Unchanged.
     - None.
   * - cagayan_tb.sv, ``test_silence``
     - IDLE_TIMEOUT hold in link cycles, differences within +-4.
     - Pass (950 and 947 link cycles for 933 at 7.299 and 6.667 ns).
     - Unchanged.
     - None. The core's share is a constant that the differences cancel.
   * - cagayan_tb.sv, ``test_backpressure``
     - No gap in words while 300 or more hits wait. Window of 5, queue of 256.
     - Pass.
     - Unchanged.
     - None.
   * - cagayan_tb.sv, ``test_registers``
     - FRAMING under a stream within bits 24 and 16 less 9 and plus 5
       link cycles, cleared count within -4 and +12.
     - Pass.
     - Unchanged.
     - None. The core part shrinks at 6.667 ns.
   * - cagayan_tb.sv, ``run_bist``, ``bist_core_reset``, BIST status hold
     - 2,575 +- 3 core cycles, 2,574 to 2,578 after a core reset, status
       held two core cycles, low eight core cycles after ``bist_en`` falls.
     - Pass, 2,574 and 2,576 at both periods.
     - Unchanged.
     - None, core cycles only.
   * - cagayan_tb.sv, ``check_scan_ends``
     - SCAN_FLUSH of 800 core cycles.
     - Pass.
     - Unchanged.
     - None.
   * - cagayan_tb.sv, ``pulse_reset``, ``core_release``, ``test_resets``
     - Core counted out of reset two link cycles after the release, reset
       grace 6 and 4 link cycles, assertion swept at 1 + 4.7 k ns.
     - Pass. At 3:1 the four assertion times still fall in four places
       among the core edges.
     - Unchanged.
     - None.
   * - cagayan_model.sv, ``write``
     - GROUP_ENABLE reaches the ports within 10 link cycles of the frame.
     - Pass.
     - Unchanged.
     - None. The core crossing shrinks at 6.667 ns.
   * - cagayan_model.sv, ``idle_check``, ``accept``
     - Flush after IDLE_TIMEOUT - 2 link cycles, acknowledged 40 link
       cycles after the last hit, a fresh path 64 link cycles after a flush.
     - Pass.
     - Unchanged.
     - None.
   * - cagayan_tb.sv, ``test_merge_clear`` and the other ordering replays
     - Fixed leads in link cycles.
     - Pass. At 3:1 the phase of each repeat is left to the drift.
     - Unchanged.
     - Not swept by phase before or after.
   * - cagayan_tb.sv, ``reference_at_read`` and the tasks it calls
     - Rewritten in 482c2aa to place itself at any clock pattern.
     - Pass at both periods on both copies.
     - Unchanged, not touched.
     - None here.
   * - tb/bench.mk
     - Default period 7.299 ns, mutant targets match the failure text,
       300 s a run.
     - Unchanged.
     - Unchanged.
     - None.

The latency run
---------------

At 6.667 ns every link edge sits about the same distance behind a core edge
for thousands of cycles. The old read-distance sweep found only the bin it
was in, so the crossing offset stayed unknown over a whole core period, and
every placement had a possible step inside it::

    latency with a held hit and a late one 6 link cycles later (phase bin 6): 25 core cycles
    crossing offsets that fit the read distances: 0.165 to 1.164 core periods
    BENCH FAIL: no placement found for a held hit read on the last write (751491000 ps, link cycle 37575)

Measuring more bins cannot cure this at 3:1, since the distance only changes
in the few link cycles where a link edge passes a core edge. We therefore use
what a zero-delay simulation guarantees: the read follows the first core edge
after a link edge (or half-edge) some whole number of link half-cycles after
the last nibble. The bench keeps each such lag from 0 to 15.5 link cycles that
gives every measured distance and places a read only where all of them agree,
which at 3:1 is everywhere except near the passing points. The sweeps also
wait for the edges to drift into the bins they still need, about one drift
(133 us) a sweep at 6.667 ns::

    rtl 7.299  crossing lags that fit the read distances, in link cycles: 2.0 6.0 10.0 15.5
    rtl 6.667  crossing lags that fit the read distances, in link cycles: 0.0 0.5 1.0 ... 15.5
    rtl 5.5    crossing lags that fit the read distances, in link cycles: 2.0 7.5 13.0
    rtl 6.667  latency with a held hit read on the write of the last of 3 late hits: 7 core cycles
    rtl 6.667  latency with a held hit read one edge after the write of the last of 2 late hits: 255 core cycles
    reg 7.299  latency with a held hit read on the write of the last of 4 late hits: 8 core cycles

On the scratch copy the held hit behind two late ones read 14 in four bins at
7.299 ns::

    BENCH FAIL: LATENCY with a held hit read behind two late ones (phase bin 0) is 14, expected 7 to 9

The first late hit waits at a merge node while the second one's read, one
register longer, keeps group 3 from being clear. The specification's limit of
9 covers a hit that no node holds and counts such a wait in LATENCY, so 14 is
not a violation, and the check had only assumed the RTL's read depth. The case
now sends four late hits in one link cycle, which are read on one edge, and
measures their figure first. The held hit strobes the fewest link cycles
later that read it no earlier than one edge before the first write (after the
root, two edges before the write) and no later than the last of the four
writes::

    rtl 7.299  latency of four late hits in one link cycle: 7 core cycles
    reg 7.299  latency with a held hit 3 link cycles behind four late ones (phase bin 7): 8 core cycles

Results
-------

.. list-table:: The 17 runs of BENCH_RUNS
   :header-rows: 1

   * - Bench
     - rtl 7.299
     - rtl 6.667
     - rtl 5.5
     - rtl 8.0
     - reg 7.299
     - reg 6.667
   * - 7215291
     - 17 pass
     - 16 pass, latency fails
     - not run
     - not run
     - 16 pass, latency fails
     - 16 pass, latency fails
   * - 64fc6c8
     - 17 pass
     - 17 pass
     - 17 pass
     - 17 pass
     - 17 pass
     - 17 pass

At 8.0 ns the latency and review runs print, as information::

    read distances: no link edge falls in phase bins 1 2 3 5 6 7 at 8.000 ns

With d8d53d6 alone these lines start with ``NOT RUN`` (seen in our runs of
the same code), so ``make bench`` at 8.0 ns would fail both runs.

.. list-table:: Mutant 104 and 102 targets, 64fc6c8
   :header-rows: 1

   * - Target
     - Period
     - Result
   * - mutant-104
     - 7.299, 6.667, 5.5, 8.0 ns
     - ``mutant 104: latency run failed as expected`` at each
   * - mutant-104 on reg (by hand, ``build/reg104``)
     - 7.299, 6.667 ns
     - both trials on the write read 255, expected 8
   * - mutant-102
     - 7.299 ns and mutants-speed-grade (6.667 ns)
     - ``mutant 102: lateness run failed as expected``

At 6.667 ns the mutant fails with::

    BENCH FAIL: LATENCY with a held hit read on the write of the last of 3 late hits is 255, expected 7

Run time
--------

Sign-off runs one after another at 7.299 ns on rtl, in seconds. Other jobs
shared the machine (load average near 5), so the totals vary by about 3 s from
one pass to the next.

.. list-table::
   :header-rows: 1

   * - Run
     - 7215291
     - 64fc6c8
   * - throughput
     - 1.51
     - 1.36
   * - fullrate
     - 0.42
     - 0.36
   * - latency
     - 0.99
     - 0.87
   * - virus
     - 0.15
     - 0.10
   * - sparse
     - 0.33
     - 0.22
   * - silence
     - 0.49
     - 0.32
   * - backpressure
     - 2.36
     - 1.88
   * - lateness
     - 8.42
     - 8.12
   * - registers
     - 3.95
     - 3.06
   * - bist
     - 0.71
     - 0.77
   * - resets seed=1
     - 0.75
     - 0.48
   * - review
     - 2.19
     - 2.49
   * - total
     - 22.27
     - 20.04

A second pass gave 25.03 and 26.25 s. On c084865, before the lateness run was
rewritten and with the machine quiet, the same runs took 11.75 s with the old
bench and 12.12 s with the new latency and review code. The latency run
at 6.667 ns takes 1.2 to 1.5 s, since its sweeps wait about one drift each.

Not run, not fixed, weaknesses
------------------------------

- The scratch copy was run at 7.299 and 6.667 ns only, not at 5.5 or 8.0 ns.
- The reference probe, ``make ci`` and any netlist run were not made.
- The lag model holds for zero-delay simulations. With real delays on the
  crossing a lag would not be a whole number of half-cycles, and the
  placement could be one edge off. That shows as a failing trial on a good
  design, not as a pass.
- Neither the old nor the new held-hit case catches a latency monitor whose
  ``path_empty`` leaves out the tree (``build/teeth``, both benches pass the
  latency run at 7.299 and 6.667 ns), since the FIFO writes of the late hits
  keep such a path from looking empty whenever the held hit is read.
- ``test_merge_clear`` and the other ordering replays use fixed leads, so at
  3:1 the phase each repeat meets is left to the drift. They pass but do not
  sweep the phase.
- The virus run's limit of 20,000 core cycles scales with the core period and
  would fail below about 4.8 ns although nothing is wrong.

Release 1.0.2: the bench ready for a faster core clock
=======================================================

Release 1.0.2 changes the testbench only: no RTL, constraint or layout input
moved, so the layout and its sign-off figures are those of release 1.0.1
(runs/24). The bench is to be held as it stands and run at a 150 MHz grade
(6.667 ns) as well as at the specified 137 MHz (7.299 ns).

Read on the edge of a new R (mutant 102)
----------------------------------------

The lateness run's case for mutant 102 was tied to link cycle 1524 of the
7,299-cycle pattern of clock edges and printed NOT RUN at any other period.
At 6.667 ns three core periods make one link period to 1 ps, so every link
edge keeps its place among the core edges for thousands of cycles. We
measured, with a probe in a scratch copy of the bench, the distance between
H's read and the arrival of N's R as the out_ready lead moved: at 6.667 ns it
stepped by three core cycles and never took the value 0 on the RTL (-4, -1,
2, 5 ...), since the drain and the R crossing both start on link edges. The
number of records ahead of H in the drain does move it by parts of a link
cycle, because the output link does not take a whole number of records per
link cycle: with group 3 sending 134 to 140 fill hits, the RTL met the new R
at three of the seven fills.

The case (commit 482c2aa, ``reference_at_read`` in the bench) now places
itself from what it sees at the pins. Every trial starts on one link cycle of
the edge pattern and fills on a fixed cycle after its reset. It finds the Z
delay at which group 5's forced head falls just behind X (with H', which no
reference takes), then for each fill the shortest out_ready lead at which H*
is read early enough to pass X itself, and runs H at the two leads below it.
Groups 4 and 5 must come out as in the H' run. Two faults found on the way
were fixed before the commit: the SPI writes of the setup end on their own
50 ns grid, and a trial could start mid-cycle, both of which moved trials by
one link cycle and made the RTL differ from itself at 8.0 ns.

.. list-table:: Lateness run, commit 64fc6c8 (scratch: one more register between the queue read and the window, not committed)
   :header-rows: 1

   * - clk_core
     - RTL
     - mutant 102
     - scratch
     - scratch with mutant 102
   * - 7.299 ns
     - pass, 51 trials
     - fails, 4 placements
     - pass, 58 trials
     - fails, 3 placements
   * - 6.667 ns
     - pass, 50 trials
     - fails, 4 placements
     - pass, 51 trials
     - fails, 2 placements
   * - 5.5 ns
     - pass
     - not caught
     - pass
     - not caught
   * - 8.0 ns
     - pass
     - not caught
     - pass
     - not caught

The 5.5 and 8.0 ns rows come from the lateness case of 482c2aa, unchanged since.
At those periods H's read does meet the new R (the probe shows a distance of
0 at 5.5 ns), but Z's forced head lands three core cycles after R and not two,
since Z too arrives on a link edge, so the one-cycle lag of the mutant does
not change the order. The case catches 102 at the two periods of the job and
not at every period; we list that as a weakness.

By hand, ``make mutant-102`` prints "mutant 102: lateness run failed as
expected" at 7.299 ns and, through ``make mutants-speed-grade``, at 6.667 ns.
Sign-off's draw on 7215291 (``signoff run signoff/cagayan.toml --only
mutants``, own ``--out``)::

    all: 29 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 19 of 20 caught (2 others proved equivalent)
    102,control,caught,test=lateness,rtl/sort_core.sv:59: u_sort_core.link_older_than_read stuck at 1
    note: survivor 16 (all): rtl/event_bridge.sv:38: u_event_bridge.history is never reset
    note: survivor 105 (control): rtl/record_packer.sv:80: u_packer.idle_count[0] stuck at 1

The lateness run now takes about 8 s in Verilator (51 trials of one pattern
each, 146 us at 7.299 ns); the twelve sign-off runs together take 20 to 26 s,
under the 40 s that sign-off allows.

Other clock and pipeline assumptions
------------------------------------

runs/26_bench_clock_assumptions.rst lists every check of the bench that
assumes the periods, their ratio or a pipeline length, with its behaviour at
6.667 ns and on the scratch copy. The latency run failed at 6.667 ns (its
placement for the read on the last FIFO write needed link edges in several
phase bins) and on the scratch copy; d8d53d6 and 64fc6c8 fix it, and ``make
mutant-104`` fails the mutant at 7.299 and 6.667 ns. The specification's
9-cycle latency bound stays a bound.

CI
--

``make ci`` adds ``bench`` (all 17 runs at 7.299 ns), ``bench-speed-grade``
(the same at 6.667 ns) and ``mutants-speed-grade`` (``mutant-102`` and
``mutant-104`` at 6.667 ns). ``make bench`` now fails a run that prints a
line starting with NOT RUN; no run prints one at either period.

Function checks on the routed chip
----------------------------------

``signoff run signoff/cagayan.toml -j 8 --only bench,mutants,coverage,gatesim,record
--out build/signoff-function`` ran on a clone of d8d53d6 (the bench of this
release less the reworded line of 64fc6c8) with a copy of the release 1.0.1
build, so gatesim read its final netlist::

    PASS  bench        17 of 17 items passed, 354 s
    PASS  coverage     3 of 3 items passed, 361 s
    PASS  gatesim      24 of 24 items passed, 636 s
    PASS  mutants      2 of 2 items passed, 659 s
        all: 29 of 30 caught (1 others proved equivalent, 1 set aside)
        control: 19 of 20 caught (2 others proved equivalent)
        survivors 16 and 105
    PASS  record       14 of 14 items passed, 0 s

The bench figures did not move (66.6 Mhit/s, latency 8 cycles, the virus
shares), so runs/signoff.csv was not recorded again. The ECO level and whole
runs were not made for this release; its layout is release 1.0.1's.

CI (``.ci/run``) passed on a clean clone of d8d53d6 with an empty HOME:
``make ci`` 1,415 s, including the bench at both periods and both mutants
by hand at both periods. The later commits reword one bench line (64fc6c8)
and add these records.

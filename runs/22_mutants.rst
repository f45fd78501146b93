Mutants left after the release
==============================

Sign-off's mutants check (``signoff run signoff/cagayan.toml -j 3 --only
design,bench,mutants --out build/so_mutants``) on commit 77c32e9 passed both bars and left the same
four survivors as the draw in 19_mutants.rst::

    PASS  mutants      2 of 2 items passed, 410 s
            note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 16 (all): rtl/event_bridge.sv:38: u_event_bridge.history is never reset
            note: survivor 102 (control): rtl/sort_core.sv:59: u_sort_core.link_older_than_read stuck at 1
            note: survivor 104 (control): rtl/sort_core.sv:162: '~|fifo_wr_valid' stuck at 0 in '~|fifo_wr_valid', in the logic of u_sort_core.u_latency.path_empty
            note: survivor 105 (control): rtl/record_packer.sv:80: u_packer.idle_count[0] stuck at 1 in 'idle_count <= idle_count + 5'd1;', in the logic of u_packer.idle_count (Yosys's $mux, pin A, bit 0 of 5)

We looked at 105 and 102. No bench can catch 105, since it changes no output
of the packer, which a proof now shows. 102 needs a queue read and a new R on
the same core edge. Our first sweep never produced one, but a read held back
by a full window behind a stalled output does, and the lateness run now
catches 102 (section "Core reference behind a new R (102)").
No RTL was changed and the draw was not reseeded.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Check
     - By hand
   * - 105
     - ``record_packer.sv:80``, bit 0 of the held idle count stuck at 1
     - none possible, equivalent (proof below); the latency run's fill
       check now also fails when no fill word comes
     - not caught, the fill word still comes 17 link cycles after the
       previous word
   * - 102
     - ``sort_core.sv:59``, ``link_older_than_read`` stuck at 1
     - lateness run: a held hit that the new R passes on the edge of a read
       must leave ahead of a newer forced head (below)
     - caught: the held hit leaves after the forced head, escaped as late
   * - 104
     - ``sort_core.sv:162``, ``~|fifo_wr_valid`` stuck at 0
     - latency run: a held hit read on the FIFO write of the last of a
       group of late hits is not measured, and one read an edge later is
       (below)
     - caught: LATENCY 255 instead of the late hits' 7 in both trials on
       the write, at 5.5 to 8.0 ns
   * - 16
     - ``event_bridge.sv:38``, ``history`` never reset
     - none possible, equivalent under the core reset controller (proof
       below)
     - not run

Packer idle count (105)
~~~~~~~~~~~~~~~~~~~~~~~

The mutation is not on the count register itself but on the hold arm of its
next-state mux, the value loaded while the count already equals
``FILL_DELAY``. Counting from 0 to 16 is unchanged, so a partial word is
still padded after 16 empty cycles. Once at 16, the mutant loads 17 instead
of holding, runs through 31 and 0 and reaches 16 again 32 cycles later. By
then the pad has been done: while the FIFO stays empty no record arrives,
sends take whole words, and the fill level stays a multiple of four, so
``pad`` is low in both designs. Any record resets the count to 0 in both.

``tb/formal/packer_idle_hold.sby`` compares ``record_packer`` with a copy
carrying the mutation, all inputs free after a reset, on every output. It
passes with abc pdr in 4 s. The same miter fails in 22 steps against a copy
with bit 0 stuck at the register output, so it does see a change that
matters::

    cd tb/formal && sby -f -d ../../build/formal/packer_idle_hold packer_idle_hold.sby
    ... engine_0 (abc pdr) returned PASS
    ... DONE (PASS, rc=0)
    (bit 0 stuck at the register output)
    ... failed assertion packer_miter._witness_... at packer_miter.sv:33.16-33.104 step 22
    ... DONE (FAIL, rc=2)

The latency run already measured the fill against 16 link cycles
(``check_fill_gap``, 14 to 18), but compared a stale gap when no fill came.
It now fails by name when the fill count has not moved since the last check,
and prints the gap. The RTL gives 17 after every hit: the count starts in the
cycle the last full word leaves, and the padded word leaves one cycle after
the count reaches 16.

.. list-table:: Latency run, fill checks
   :header-rows: 1

   * - RTL copy
     - Result
   * - real RTL
     - PASS, ``fill word after first hit after reset: 17 link cycles after
       the previous word`` (and 17, 17 for the next two)
   * - mutant 105 (hold arm)
     - PASS, 17, 17, 17; silence and sparse runs pass too
   * - bit 0 stuck at the register output
     - FAIL, ``first hit after reset: no fill word came after the partial
       word`` and ``step of 1000: no fill word came after the partial word``

Core reference behind a new R (102)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant lets a queue read load the core reference even when the crossed
R is newer, so it needs a read hit and a new R on the same core edge, with
the read hit newer than the reference held so far and older than the new R.
The reference then lags by one cycle, until the crossed R is loaded on the
next edge. Seen from the pins this is the RTL with that R one core edge
later, so a check has to fix the edge at which R arrives.

Our first attempt swept the case of the run record "Mutants that survived
the draw" in the latency run. A hit Y on group 0 (t + 10) and a hit N on
group 6 (t + 74) strobe in the same link cycle, with LATENESS 64, and a read
hit H on group 4 (t + 42) strobes 2 link cycles before to 6 after them. All 144 LATENCY readings, over the 8 phase
bins and 9 delays with and without H, were the same on the RTL and on the
mutant, and a probe found the new R 1 to 24 core edges after H's read, never
on it. A read that nothing holds up follows its queue write by a fixed
number of core edges, and so does the R that covers it, and at 7.299 ns and
20 ns the two never fall on one edge.

``make reference-probe`` now repeats the bench runs with a probe bound into
``sort_core`` (tb/probe), outside the sign-off bench. It counts the queue
reads, those with ``r_valid`` high, those on an edge where the crossed R
changes, and the edges where the mutant's ``take_read`` differs from the
RTL's (take) and would load a read older than R (diff). Before the new check
(commit 27a6bd7), reads met a new R only in the two runs that stall the
output, and never with a read newer than the held reference:

.. list-table:: ``make reference-probe`` on commit 27a6bd7
   :header-rows: 1

   * - Run
     - Reads
     - With R valid
     - New R
     - Take, diff
   * - throughput
     - 3617
     - 3153
     - 175
     - 0, 0
   * - backpressure
     - 4708
     - 2360
     - 37
     - 0, 0
   * - the other 15
     - 7 to 10794
     - 0 to 10437
     - 0
     - 0, 0

In both, the reads that meet a new R are of hits that waited in their queue
for the stall, which the crossed R covered long before. A read meets the R
that first covers its own hit only if the core holds it back by more than ten
edges, with the hit still the newest read and every newer hit still unread.
A full window does this. Its head leaves by force once the queue holds a hit,
but behind a full FIFO only when the drain reaches it, so the read follows
the FIFO and not the hit's own write.

We searched for a case in copies of the bench built in build/hand102, with
the probe and a trace of the merge tree, on the RTL and on a copy with
``link_older_than_read`` tied high. Random ``out_ready`` toggling under
traffic gave one edge where the choices differ in 300 trials (about 8 ms of
simulated time), and the outputs of both copies were the same. Behind a full
FIFO, with hits H and N queued behind full windows of groups 0 and 1, H's
read met the new R in some phases of the link clock, but the outputs still
matched, because in the cycle after the new
R every pair node of the tree was full, so no node chose between a head that
had just become releasable and a clear group. Giving group 4 the held hit X
and leaving groups 4 to 7 otherwise idle kept X's pair node free. A hit
queued on group 4 that arrives one edge after X leaves would make the
mutant's later pop a forced one (``FORCED[4]``), but the queue's empty flag
falls only on edges that follow link edges. Over ten strobe offsets in each
of 32 settings (reset cycle, stall and fill) that met, ``FORCED[4]`` was the same on both copies in all
320 runs, and in the one we traced the flag fell one edge early at one offset
and two edges late at the next. A forced head on group 5, made releasable by
a queued hit Z in the cycle in which X becomes releasable, works.

The case is at the end of the lateness run (``reference_at_read``):

- It waits for link cycle 1524 of the 7299-cycle period in which the edges
  of the two clocks repeat, resets the core and link paths, and sets
  LATENESS 40 and no idle flush, so that each run meets the same edge order.
- With ``out_ready`` low, groups 0 to 3 send 137 hits each, which fill the
  FIFO and the windows of these groups.
- Group 4 sends X (LATENESS or more behind N, less behind H) and four newer
  hits, and group 5 five hits newer than X, all within LATENESS of R.
- H (group 0), N (group 1, 10 ticks newer) and Z (group 5) strobe, and
  ``out_ready`` rises two link cycles before H and N are complete.
- X must come out without an escape and ahead of group 5's oldest hit, then
  a flush drains the rest and the counters are checked.

On the RTL, H's read and the R carrying N reach the core on one edge, which
the probe shows in the lateness run (commit f525a1c)::

    [356463000 ps] reference probe: read 6471, R 647b (was 6470), held 6470
    test=lateness        PASS       69820     2960     2949       33        1        1

The tree trace, by core edge, with ``V`` a releasable head, ``C`` a clear
group and ``P`` a pop, shows the RTL taking X (6452) from group 4 while
group 5's forced head (6454) waits, and the mutant taking group 5's head in
the same cycle, with group 4 still clear::

    RTL     48839 ref 647b | g4:-C- 6452 g5:-C- 6454
    RTL     48840 ref 647b | g4:V-P 6452 g5:V-- 6454
    mutant  48839 ref 6471 | g4:-C- 6452 g5:-C- 6454
    mutant  48840 ref 647b | g4:-C- 6452 g5:V-P 6454
    mutant  48844 ref 647b | g4:V-P 6452 g5:-C- 6457

The coder then codes X after a newer hit, and the lateness run fails.

Latency behind the last write (104)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the draw's netlist the mutation holds the OR of ``fifo_wr_valid`` at 0, so
``path_empty`` and ``drained`` both lose the FIFO write. The copy in
build/hand/rtl104 drops ``& ~|fifo_wr_valid`` from line 162, which does the
same. On the RTL a hit read on the core edge of the last FIFO write in the
path is not measured and one read an edge later is. On the mutant both are.
The latency monitor starts a measurement only while it is idle, so the hit
being written must itself be unmeasured.

The first check for this (commit d686a5e) filled the FIFO behind a low
``out_ready`` and expected LATENCY 0 in phase bins 4 to 7 and 7 to 9 cycles
in bins 0 to 3. Those bins hold only for the RTL's pipeline at 7.299 ns. On
the real RTL that check fails at 6.0 ns (bins 0, 5, 6 and 7) and at 5.5 ns
(bins 0 to 3), and at 7.299 ns it fails on a copy with one more register at
the ports (bins 4 to 7 read 8).

The latency run now places the reads from figures the bench measures itself
(``latency_at_last_write``). Late hits pass at once under LATENESS 64, a hit
newer than R waits in its window, and writing LATENESS 0 lets it go without
an idle flush, so R stays valid from one trial to the next. Each trial clears
LATENCY first and reads it after the held hit is out.

- Latency of late hits: one on group 7 alone, and two on groups 0 and 1 whose
  last nibbles share a link cycle (7 and 7 on the RTL).
- Read distance: in each phase bin of the link edge against the core clock,
  a held hit on group 0 and a late hit on group 7 some link cycles later
  (2 at 7.299 ns, the gap whose distance changes over about half the
  phases). The measurement starts at the held hit's read and ends at the late
  hit's write, so LATENCY less the late hit's own latency is the number of
  core edges between the two reads.
- Crossing offset: a read follows the first core edge after a crossing that
  lags the hit's last nibble by a fixed time. The bench computes the arcs of
  that lag, in core periods, that give every measured distance.
- Placement: for each trial the bench searches the next 64 link cycles and
  gaps of 1 to 8 for a placement whose distance is the same over every
  fitting offset, and chooses the number of late hits on groups 0 up to 5 so
  that the held hit on group 7 is read on the last one's write, or one edge
  after it. It runs two of each and expects LATENCY equal to the pair's
  figure on the write and the held hit's wait (128 or more) after it.

The bench generates both clocks, so it knows the phase of every link edge.
A probe on the RTL's ``q_rd_en``, ``fifo_wr_valid`` and ``path_empty`` during
the first two placed trials at 7.299 ns (a copy of the bench in
build/hand/probe, not kept) shows the late hits read on one core edge and
written on consecutive edges, the first seven edges after the read, and the
held hit read on the last write and one edge after it::

    PROBE core 111231 read 00000011 write 00 path_empty 1
    PROBE core 111238 read 00000000 write 11 path_empty 0
    PROBE core 111239 read 10000000 write 01 path_empty 0
    latency with a held hit read on the write of the last of 2 late hits: 7 core cycles
    PROBE core 113335 read 00001111 write 00 path_empty 1
    PROBE core 113342 read 00000000 write 11 path_empty 0
    ...
    PROBE core 113345 read 00000000 write 01 path_empty 0
    PROBE core 113346 read 10000000 write 00 path_empty 1
    latency with a held hit read one edge after the write of the last of 4 late hits: 255 core cycles

The check tolerates any change in the number of core edges from read to
write, and any fixed lag from the last nibble to the read that is the same
for every group, on the link side or the core side. It relies on the
following, each of which the trials would show as a failure on the RTL:

- late hits on groups 0 to 5 whose last nibbles share a link cycle are read
  on one core edge and written on consecutive core edges, the first after
  as many edges as the first of a pair,
- a held hit does not delay a late hit of another group, and a late hit on
  group 7 takes as long as it does alone,
- the lag of the read behind the last nibble is the same in every trial, as
  in RTL and in zero-delay netlists,
- LATENESS 0 releases a held hit, which then has waited at least one SPI
  frame, so that the trial after the write reads 128 or more below a core
  period of 25 ns.

It cannot tell a design whose own rule differs, for example a
``path_empty`` that counts the write one edge later, from the mutant, and
such a design fails it. An error in the placement shows as a failure of one
of the two kinds of trial, since a read placed too early leaves the trial
after the write unmeasured and one placed too late measures the trial on
it. At 6.0 ns the link edges fall in only three phases of the core clock, so
only three bins are measured and the fitting offsets span a third of a core
period (0.550 to 0.883).

Event bridge history (16)
~~~~~~~~~~~~~~~~~~~~~~~~~

``u_event_bridge`` crosses the 24 link events into the core. Its
``dst_rst_n`` is ``core_rst_n``, the own reset of ``u_core_reset``, which
leaves a two-stage synchronizer clocked by ``clk_core`` and cleared
asynchronously by ``rst_core_n``. Outside scan mode it therefore stays low
through the first two core edges after ``rst_core_n`` rises, however short
the pad reset was. The mutant's ``history`` loses its reset but still loads
``toggle_seen`` on every core edge, and ``toggle_seen`` is held at zero by the
same reset, so the first of those edges clears it. The only reader is the
register file's counters, which are reset by ``core_rst_n`` too.

``tb/formal/event_bridge_history.sby`` compares ``event_bridge`` with a copy
without the reset (``event_bridge_history_free.sv``). Both reset controllers
are included as the chip connects them, so ``core_rst_n`` and the source's
``link_core_rst_n`` come from the RTL. The proof assumes:

- ``rst_core_n`` is low in the first step,
- ``test_mode`` is low in every step,
- ``clk_core``, ``clk_link``, ``rst_link_n``, both BIST holds and the 24
  events are free in every step.

The clocks are free inputs under ``multiclock on``, so every step is a tick of
a global clock and either clock may rise in any step, or stop. Every register
starts in an arbitrary state, the mutant's ``history`` included. The kit's
mux cell in ``reset_mux`` is read as its function (``sg13g2_mux2_2.sv``),
since the prover cannot read the kit's model. The assertion compares
``dst_event`` of both copies in every step with ``core_rst_n`` high.

Two tasks of the same file are the bad inputs. ``scan`` holds ``test_mode``
high, so ``core_rst_n`` follows the pad and can rise with no core edge inside
the reset. ``hold`` swaps in a copy whose ``history`` also keeps its value
while the reset is low (``event_bridge_history_hold.sv``). All three ran on
commit aaf4030::

    cd tb/formal
    sby -f -d ../../build/formal/event_bridge_history_proof event_bridge_history.sby proof
    sby -f -d ../../build/formal/event_bridge_history_scan event_bridge_history.sby scan
    sby -f -d ../../build/formal/event_bridge_history_hold event_bridge_history.sby hold

``make mutant-proofs`` runs both proofs and both broken cases, and fails if
a proof fails or a broken case passes; it passed on commit cbbee06. It is
not part of ``make ci``.

.. list-table::
   :header-rows: 1

   * - Task
     - Result
     - Seconds
   * - proof
     - ``engine_0 (abc pdr) returned PASS``, ``DONE (PASS, rc=0)``, proved
       in frame 11
     - 1.6
   * - scan
     - ``failed assertion bridge_miter._witness_.check_assert_bridge_miter_sv_90_10
       at bridge_miter.sv:90.21-90.55 step 1``, ``DONE (FAIL, rc=2)``
     - 1.0
   * - hold
     - ``failed assertion bridge_miter._witness_.check_assert_bridge_miter_sv_90_11
       at bridge_miter.sv:90.21-90.55 step 4``, ``DONE (FAIL, rc=2)``
     - 1.0

In the ``scan`` trace the pad reset is low in step 0 and high in step 1, with
no core edge, and the copy's ``history`` keeps its initial ``0x000001``. In
the ``hold`` trace the core clock rises in steps 2 and 4, ``core_rst_n``
rises at the second edge, and ``history`` still holds ``0x800000``.

The model has no metastability. If ``rst_core_n`` is released at a core edge,
the first stage of the synchronizer may resolve either way, but the second
stage still loads a zero at that edge, so ``core_rst_n`` is low at it and
``history`` is cleared. This is argued, not proved. Scan mode, where a pad
pulse between two edges leaves ``history`` as it was, is outside the specified
reset and is not covered.

Runs
----

Each copy of ``rtl/`` was built with the bench's Verilator command from
tb/bench.mk, with ``-j 3``, in build/hand, and run with ``+test=latency
+period_ns=7.299``.

``make bench`` on commit eeb53ae (Verilator ``-j 3``) passed all 17 runs.
The twelve runs of design.json took 14.5 s together.

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds
   * - throughput
     - 1.75
   * - fullrate
     - 0.44
   * - latency
     - 0.59
   * - virus
     - 0.11
   * - sparse
     - 0.25
   * - silence
     - 0.54
   * - backpressure
     - 2.41
   * - lateness
     - 0.37
   * - registers
     - 4.09
   * - bist
     - 0.56
   * - resets, seed 1
     - 0.61
   * - review
     - 2.79
   * - guard_stall, forced_count, forced_other, forced_node, merge_clear
     - 0.35, 0.48, 0.25, 0.49, 0.29

Sign-off's draw then ran once on commit eeb53ae with the command above
(``--out build/so_mutants_final``), and design, bench (17 of 17, 167 s) and
mutants passed with the same survivors::

    PASS  mutants      2 of 2 items passed, 368 s
            note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 16 (all): rtl/event_bridge.sv:38: u_event_bridge.history is never reset
            note: survivor 102 (control): rtl/sort_core.sv:59: u_sort_core.link_older_than_read stuck at 1
            note: survivor 104 (control): rtl/sort_core.sv:162: '~|fifo_wr_valid' stuck at 0 in '~|fifo_wr_valid', in the logic of u_sort_core.u_latency.path_empty
            note: survivor 105 (control): rtl/record_packer.sv:80: u_packer.idle_count[0] stuck at 1 in 'idle_count <= idle_count + 5'd1;', in the logic of u_packer.idle_count (Yosys's $mux, pin A, bit 0 of 5)

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (77c32e9)
     - After (eeb53ae)
     - Survivors
     - Bar
   * - all
     - 29 of 30
     - 29 of 30
     - 16
     - 26 of 30
   * - control
     - 17 of 20
     - 17 of 20
     - 102, 104, 105
     - 14 of 20

The draw's own proof of 105 stopped at its limit of 8 time frames over the
whole chip (``No output failed in 7 frames``), so the draw still counts it as
a survivor. The packer-level proof above is not fed to it.

Not run: gatesim, coverage and the layout checks. The proof of 105 covers the
packer alone, with free inputs, and that of 16 the event bridge with the two
reset controllers. Neither is part of sign-off or fed to its draw.

Runs for 104
------------

The bench of commit d686a5e was built twice with the bench's Verilator
command (``-j 4``), once by ``make bench-build`` on ``rtl/`` and once in
build/hand/m104 on build/hand/rtl104, and both were run with ``+test=latency
+period_ns=7.299``. The RTL passes, with 8 cycles in bins 0 to 3 and 0 in bins
4 to 7. The mutant fails::

    latency with a hit read behind a full FIFO (phase bin 4): 8 core cycles
    BENCH FAIL: LATENCY with a hit read on the last write after a full FIFO (phase bin 4) is 8, expected 0 (824700000 ps, link cycle 41235)
    ...
    BENCH FAIL: LATENCY with a hit read on the last write after a full FIFO (phase bin 7) is 8, expected 0 (929180000 ps, link cycle 46459)
    BENCH FAIL: 4 errors in run latency

``make bench`` on commit d686a5e passed all 17 runs. The latency run grew
from 0.59 s to 1.58 s, and the twelve runs of design.json took 12.6 s
together.

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds
   * - throughput, fullrate, latency, virus
     - 1.44, 0.31, 1.58, 0.12
   * - sparse, silence, backpressure, lateness
     - 0.20, 0.32, 1.97, 0.22
   * - registers, bist, resets (seed 1), review
     - 3.42, 0.49, 0.68, 1.87
   * - guard_stall, forced_count, forced_other, forced_node, merge_clear
     - 0.48, 0.49, 0.23, 0.54, 0.31

Sign-off's draw ran on commit d686a5e with ``signoff run signoff/cagayan.toml
-j 4 --only design,bench,mutants --out build/so_mutants``. Design, bench (17
of 17, 182 s) and mutants passed, and 104 is now caught by the latency run::

    PASS  mutants      2 of 2 items passed, 353 s
            note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 16 (all): rtl/event_bridge.sv:38: u_event_bridge.history is never reset
            note: survivor 102 (control): rtl/sort_core.sv:59: u_sort_core.link_older_than_read stuck at 1
            note: survivor 105 (control): rtl/record_packer.sv:80: u_packer.idle_count[0] stuck at 1 in 'idle_count <= idle_count + 5'd1;', in the logic of u_packer.idle_count (Yosys's $mux, pin A, bit 0 of 5)

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (eeb53ae)
     - After (d686a5e)
     - Survivors
     - Bar
   * - all
     - 29 of 30
     - 29 of 30
     - 16
     - 26 of 30
   * - control
     - 17 of 20
     - 18 of 20
     - 102, 105
     - 14 of 20

After the merge, ``signoff run signoff/cagayan.toml -j 8 --only
gatesim,coverage,bench`` on commit 12f8861, with the synthesized and final
netlists of the release build, passed all three::

    PASS  bench        17 of 17 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 101 s
    PASS  gatesim      24 of 24 items passed, 262 s

The new check holds the run's timing to one
core edge, so a change to the pipelines between the ports, the FIFO and the
core moves the bins in which the hit is read on the write, and the check will
then fail on the RTL until the offset is swept again.

Runs for 104 with placed reads
------------------------------

Commit 55f265c replaced the full-FIFO case with the placed reads above.
Commit b4cb261 fixed two older checks of the latency run that held only near
7.299 ns: the hold after an idle flush of 40 link cycles is now expected
between 700 and 1100 ns in core cycles instead of 100 to 154 cycles (it read
155 at 6.0 ns and 169 at 5.5 ns), and the held hit behind two late hits now
strobes one link cycle behind the second instead of two, since at 5.5 ns
40 ns is more than the second's 7 core cycles and the held hit was read
after its write. Section "Latency behind a write (104)" of 19_mutants.rst
describes the older spacing.

Every copy below was built with the bench's Verilator command (``-j 4``) from
the bench of commit b4cb261 and run with ``+test=latency +period_ns=P``::

    make bench-build
    make -f tb/bench.mk BENCH_DIR=build/hand/bA BENCH_RTL="$(ls build/hand/rtlA/*.sv)" bench-build
    build/hand/bA/obj/Vcagayan_tb +test=latency +period_ns=6.0

.. list-table:: Copies of ``rtl/``, in build/hand only
   :header-rows: 1

   * - Copy
     - Change
   * - rtl104
     - ``& ~|fifo_wr_valid`` dropped from ``sort_core.sv`` line 162
   * - rtlA
     - one more merge node after the root, its other side empty and clear,
       counted in the tree's ``empty``
   * - rtlB
     - one more register on ``fifo_wr_valid`` and both records between the
       coder and the FIFO; ``path_empty`` covers both stages and the monitor
       counts the later write
   * - rtlC
     - one more register on each port's data and strobe in the port receiver
   * - rtlA104, rtlB104, rtlC104
     - rtlA, rtlB and rtlC with ``path_empty`` losing its last write term

.. list-table:: Latency run, placed reads (P is the late hits' latency)
   :header-rows: 1

   * - Copy
     - P
     - 5.5 ns
     - 6.0 ns
     - 6.5 ns
     - 7.299 ns
     - 8.0 ns
   * - real RTL
     - 7
     - pass
     - pass
     - pass
     - pass
     - pass
   * - rtl104
     - 7
     - fail
     - fail
     - fail
     - fail
     - fail
   * - rtlA
     - 8
     - pass
     - pass
     - pass
     - pass
     - pass
   * - rtlA104
     - 8
     - fail
     - fail
     - fail
     - fail
     - fail
   * - rtlB
     - 8
     - pass
     - pass
     - pass
     - pass
     - pass
   * - rtlB104
     - 8
     - fail
     - fail
     - fail
     - fail
     - fail
   * - rtlC
     - 7
     - pass
     - pass
     - pass
     - pass
     - pass
   * - rtlC104
     - 7
     - fail
     - fail
     - fail
     - fail
     - fail

Every failure is the two trials on the write reading 255 instead of P, and
nothing else in the run. The real RTL and rtl104 were also run at 7.226 and
7.372 ns (7.299 ns less and plus 1%), with the same result. At 7.299 ns the
real RTL gives::

    latency with a held hit and a late one 2 link cycles later (phase bin 0): 13 core cycles
    ...
    latency with a held hit and a late one 2 link cycles later (phase bin 7): 12 core cycles
    crossing offsets that fit the read distances: 0.417 to 0.523 core periods
    latency with a held hit read on the write of the last of 2 late hits: 7 core cycles
    latency with a held hit read one edge after the write of the last of 4 late hits: 255 core cycles
    latency with a held hit read on the write of the last of 5 late hits: 7 core cycles
    latency with a held hit read one edge after the write of the last of 6 late hits: 255 core cycles

and rtl104::

    BENCH FAIL: LATENCY with a held hit read on the write of the last of 2 late hits is 255, expected 7 (819980000 ps, link cycle 40999)
    BENCH FAIL: LATENCY with a held hit read on the write of the last of 5 late hits is 255, expected 7 (850720000 ps, link cycle 42536)
    BENCH FAIL: 2 errors in run latency

On rtlC the fitting offsets move to 0.181 to 0.279 core periods, which
overlaps the RTL's arc moved by one link cycle of 2.740 core periods (0.157
to 0.263). The bench of commit
0f428c8, with the full-FIFO case, passes on rtlA and rtlB at 7.299 ns and
fails on rtlC at 7.299 ns and on the real RTL at 6.0 and 5.5 ns.

``make bench`` on commit b4cb261 passed all 17 runs, and so did the bench on
rtlA, rtlB and rtlC at 7.299 ns. The times below are the least user seconds
of four rounds, each running the twelve runs of design.json with the bench
of 0f428c8 and then with that of b4cb261. The machine was shared and single
times varied by up to 40%. The latency run now simulates 135,002 core cycles
instead of 143,620, with 96 hits instead of 4,207.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (0f428c8)
     - After (b4cb261)
   * - throughput, fullrate, latency, virus
     - 1.50, 0.26, 1.44, 0.10
     - 1.53, 0.27, 0.95, 0.10
   * - sparse, silence, backpressure, lateness
     - 0.23, 0.34, 2.13, 0.21
     - 0.24, 0.36, 2.18, 0.23
   * - registers, bist, resets (seed 1), review
     - 3.54, 0.47, 0.51, 1.86
     - 3.71, 0.48, 0.52, 1.87
   * - twelve runs together
     - 12.6
     - 12.4

Sign-off's draw ran on commit b4cb261 with ``signoff run signoff/cagayan.toml
-j 4 --only design,bench,mutants --out build/so_mutants``. Design, bench (17
of 17, 121 s) and mutants (425 s) passed with the same survivors as after
d686a5e (16; 102 and 105), all 29 of 30 and control 18 of 20. Its
mutants.csv has::

    104,control,caught,test=latency,"rtl/sort_core.sv:162: '~|fifo_wr_valid' stuck at 0 in '~|fifo_wr_valid', in the logic of u_sort_core.u_latency.path_empty"

Not run: gatesim and coverage on the new bench, the other sixteen runs at
periods other than 7.299 ns, and the copies with the mutation in sign-off's
draw. The latency run no longer fills the FIFO; the throughput and
backpressure runs still do.

Runs for 102
------------

``make reference-probe`` (commit 27a6bd7) built the bench with the probe in
build/probe and passed all 17 runs, with the counts in the table above. A
copy of the RTL with ``read_any`` renamed, given as ``PROBE_RTL``, stopped the
build (``Signal definition not found ... 'read_any'``). Before the probe file
set ``default_nettype none``, the same copy built, the bind made a new net and
the virus run counted no reads, so the target now also fails a run without a
read.

``make mutant-102`` (commit 4f81839) copies ``rtl/`` to build/mutant102, ties
``link_older_than_read`` high, builds the bench there and runs the lateness
run, which must fail on the held hit::

    mutant 102: lateness run failed as expected
    BENCH FAIL: hit passed by the R that meets a read: hit 6452 on group 4 came out with escape 1 subtype 1, expected 0 0 (386260000 ps, link cycle 19313)
    BENCH FAIL: hit passed by the R that meets a read: hit 6454 on group 5 left before the hit listed ahead of it (386260000 ps, link cycle 19313)
    BENCH FAIL: 2 errors in run lateness

``make bench`` on commit f525a1c passed all 17 runs. To compare times, the
bench of commit 0f428c8 and that of f525a1c were built with the bench's
Verilator command (``-j 4``) and the twelve runs of design.json ran one after
the other on each. Only the lateness run grew, by the wait for its link cycle
and the FIFO fill, and the twelve took 12.1 s against 11.9 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (0f428c8), s
     - After (f525a1c), s
   * - throughput, fullrate, latency, virus
     - 1.42, 0.30, 1.40, 0.15
     - 1.39, 0.25, 1.26, 0.14
   * - sparse, silence, backpressure, lateness
     - 0.21, 0.33, 1.89, 0.20
     - 0.23, 0.35, 2.00, 0.49
   * - registers, bist, resets (seed 1), review
     - 3.25, 0.52, 0.47, 1.72
     - 3.19, 0.46, 0.47, 1.86

Sign-off's draw ran on commit 4f81839 with ``signoff run
signoff/cagayan.toml -j 4 --only design,bench,mutants --out
build/so_mutants``. Design, bench (17 of 17, 106 s) and mutants passed, and
mutants/mutants.csv gives ``102,control,caught,test=lateness``::

    PASS  mutants      2 of 2 items passed, 380 s
            note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 16 (all): rtl/event_bridge.sv:38: u_event_bridge.history is never reset
            note: survivor 105 (control): rtl/record_packer.sv:80: u_packer.idle_count[0] stuck at 1 in 'idle_count <= idle_count + 5'd1;', in the logic of u_packer.idle_count (Yosys's $mux, pin A, bit 0 of 5)

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (d686a5e)
     - After (4f81839)
     - Survivors
     - Bar
   * - all
     - 29 of 30
     - 29 of 30
     - 16
     - 26 of 30
   * - control
     - 18 of 20
     - 19 of 20
     - 105
     - 14 of 20

Not run: gatesim and coverage with the new case. Gatesim's cells have no
delay, so the netlists should meet the same edge order, but this was not
checked. The case holds the whole path from the ports through the queues,
the R crossing, the FIFO and the tree to one core edge, and the clocks to
their specified periods (the run fails at any other core period). A change of
one cycle anywhere on that path moves the read off the edge of the new R.
If the read then comes first, the RTL fails the check; if R comes first, the
check passes and ``make mutant-102`` reports the mutant as not caught. The
probe's diff count of 1 in the lateness run shows that the two still meet.
The search copies of the bench in build/hand102 were not committed.

Commit f7fe19b keeps the case from failing the RTL at another core period:
below or above 7.299 ns it is not run, and the lateness run prints
``NOT RUN: read on the edge of a new R, placed for clk_core at 7.299 ns``.
``make bench BENCH_PERIOD_NS=6.5`` then passed all 17 runs, and the lateness
and latency runs passed at 5.5 ns too. At such a period 102 is not caught by
the bench; a faster speed grade needs the case placed again for its clocks.
Commit d177e7d puts ``make mutant-102`` and a ``make mutant-104`` of the same
form (the latency run on a copy whose ``path_empty`` leaves out the FIFO
write, which must fail on the held hit read on that write) into ``make ci``,
so that a change which moves either case off its mutant fails CI. On that
commit::

    mutant 102: lateness run failed as expected
    BENCH FAIL: hit passed by the R that meets a read: hit 6452 on group 4 came out with escape 1 subtype 1, expected 0 0 (386260000 ps, link cycle 19313)
    mutant 104: latency run failed as expected
    BENCH FAIL: LATENCY with a held hit read on the write of the last of 2 late hits is 255, expected 7 (819980000 ps, link cycle 40999)

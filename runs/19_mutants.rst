Mutants that survived the draw
==============================

The last full draw of sign-off's mutants check on the merged RTL (commit
05d9e88) left six survivors. We looked at what each changes, wrote the check
that the specification and the interface note imply into the bench, and
applied each mutation by hand to a copy of the RTL in the build folder, to see
the new check fail there and pass on the real RTL. No RTL was changed. The
bench still has 17 runs, and sign-off still takes the first twelve.

Survivors and checks
--------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Check
     - By hand
   * - 0
     - ``spi_port.sv:159``, ``!address_phase_seen`` stuck at 1
     - resets run: a frame whose address bits end in reset is ignored
       (added before this record)
     - caught: CHIP_ID reads CA61 and LATENESS takes 0321
   * - 15
     - ``event_bridge.sv:38``, ``history`` never reset
     - none, equivalent under the specified reset (below)
     - not run
   * - 25
     - ``scan_port.sv:16``, chain end of ``out_data[7]`` stuck at 1 at the mux
     - resets run: scan mode at power-up, chains flushed with zeros, all 18
       DDR outputs low
     - caught: ``out_data`` 0080 in scan mode
   * - 102
     - ``sort_core.sv:59``, ``link_older_than_read`` stuck at 1
     - none, no short test reaches it (below)
     - not run
   * - 104
     - ``sort_core.sv:162``, ``~|fifo_wr_valid`` stuck at 0 in ``path_empty``
     - latency run: a held hit read behind two late ones is not measured
     - not caught, LATENCY 7 in all eight phase bins
   * - 112
     - ``mbist.sv:75``, ``state`` never reset
     - bist run: ``rst_core_n`` pulsed in the march with ``bist_en`` high
     - caught: 2,582 core cycles from the release, 2,576 on the RTL

Scan outputs (25)
~~~~~~~~~~~~~~~~~

In the RTL a tie cell stands in for the end of each scan chain, and nothing in
the bench raised ``test_mode``, so the scan muxes in front of the DDR outputs
were never switched. The resets run now holds the resets low, raises
``test_mode`` and ``scan_en``, drives zeros on ``portN_data[0]``, lifts
``rst_core_n`` for 800 core cycles (more than the longest chain, 664
flip-flops) and then expects all 16 ``out_data`` bits, ``out_valid`` and
``out_clk`` to be low for four cycles. It then lowers ``rst_core_n``,
``scan_en`` and ``test_mode`` and powers up as before. Because the chains are
flushed with zeros first, the same check should hold on a netlist with the
chains stitched. We have not run it on the final netlist; the gate-level
check of sign-off will be the first to do so.

Core reset in BIST (112)
~~~~~~~~~~~~~~~~~~~~~~~~

Without its reset the BIST state register is still clocked while the core is
in reset, with the request synchronizer cleared, so from any state of the
march it goes to DRAIN and then through LEAVE to IDLE, eight cycles after the
release. The bist run now starts a second BIST, pulses ``rst_core_n`` for ten
link cycles a third of the way through the march while ``bist_en`` stays high,
and expects ``bist_done`` low in the reset, the test to start over from the
release and finish 2,574 to 2,578 core cycles after it (the usual 2,575 plus
the core's own reset synchronizer), with ``bist_fail`` low, STATUS 0009 and
the registers at their reset values. The RTL took 2,576 cycles, the mutant
2,582.

Latency behind a write (104)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant drops the FIFO write from ``path_empty``, so a hit read on the edge
at which the last hit in the path is written starts a measurement. The
latency monitor only starts one while it is idle, so the hit being written
must itself be unmeasured. The latency run now sends two late hits two link
cycles apart and a held hit two link cycles after the second, eight times,
one for each phase bin of the link edge against the core clock, and expects
LATENCY to stay at the first late hit's 7 cycles instead of the held hit's wait
for the flush. The RTL passes. The mutant passes too: a late hit counts 7,
so it is written on the seventh edge after its read, and a hit strobed 40 ns
later is read 5 or 6 edges after it, 60 ns later 8 or 9. No port timing puts
the held hit's read on that edge. With the late hits one link cycle apart,
the second one's read holds the first at the root, and its figure reaches 13
core cycles (see below). The check stays in, since it holds on the RTL.

Equivalent or out of reach
~~~~~~~~~~~~~~~~~~~~~~~~~~

- 15: ``history`` differs from the reset value only between the fall of the
  core reset and the next ``clk_core`` edge. The reset controller keeps the
  register reset low for at least two core edges after ``rst_core_n`` rises,
  and at each of them ``history`` loads the synchronized toggles, which are
  cleared, so it is zero before the counters leave reset. The interface asks
  for a reset of 10 link cycles with both clocks running. Only a reset with no
  core edge inside it, or a pulse between two edges in scan mode where
  ``rst_core_n`` reaches the flip-flops directly, could show a count.
- 102: the mutant lets a queue read load the core reference although the
  crossed R is newer, which happens only on the core edge at which a new R
  arrives and an older hit is read. The reference then lags R by one core
  cycle, which can only make heads wait. The read itself keeps its group from
  being clear for the same time, so a head held back by the lag is almost
  always held at a merge node anyway. We found one case that reaches the pins:
  a head on another half of the tree, a read hit that is not releasable, and
  a measured hit, where LATENCY grows by one cycle. It needs a sweep of the
  hit's delay against the arrival of R, with a run without the read hit at
  the same phase to compare, and we did not write it.

A finding on the way: two late hits on groups 0 and 3, one link cycle apart,
gave LATENCY 9 to 13 on the RTL. The first one enters an empty path, but the
second one's read keeps group 3 from being clear, and the root holds the
first one until then. The specification's limit of 9 cycles is for a hit that
passes straight through, and this is not one. We did not change the bench or
the specification for it.

Runs
----

Each mutant was built from the bench of this commit and a copy of ``rtl/``
with the one change, and run on the run named above. Mutant 0 was run on the
resets run before the new checks went in. All 17 runs of ``make bench`` pass
on the real RTL.

``make sim`` runs all 17 in the simulator, and all pass, the resets run with
its scan-mode check included.

Sign-off's own draw then ran on commit cc791f2 with
``signoff run signoff/cagayan.toml -j 3 --only design,bench,mutants,coverage``,
and design, bench (17 of 17), coverage and mutants passed::

    PASS  mutants      2 of 2 items passed, 484 s
            note: survivor 16 (all): rtl/event_bridge.sv:38: u_event_bridge.history is never reset
            note: survivor 102 (control): rtl/sort_core.sv:59: u_sort_core.link_older_than_read stuck at 1
            note: survivor 104 (control): rtl/sort_core.sv:162: '~|fifo_wr_valid' stuck at 0 ...
            note: survivor 105 (control): rtl/record_packer.sv:80: u_packer.idle_count[0] stuck at 1 ...

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught before
     - Caught now
     - Survivors now
     - Bar
   * - all
     - 27 of 30 (0, 15, 25 survived)
     - 29 of 30 (0 by the resets run, 25 by the resets run)
     - 16 (the former 15)
     - 26 of 30
   * - control
     - 17 of 20 (102, 104, 112 survived)
     - 17 of 20
     - 102, 104, 105
     - 14 of 20

The draw on this RTL numbers the event bridge mutant 16 and has no mutant in
the BIST state register, so 112 is shown caught only by the hand-made copy
above. The control draw changed too: 105, a bit of the packer's idle count
stuck at 1, was proved equivalent in the last full draw and was left
undecided this time, so it now counts as a survivor. We did not look into it
further. The gate-level check (``gatesim``) was not run, so the scan-mode
check has not yet been seen on the synthesized or the final netlist.

Release 1.0.1, whole run, ECO goals and margins by class
=========================================================

Release 1.0.1 changes no RTL or layout input of release 1.0. It adds goals
that sign-off judges on the ECO layout, the margins of each class of path,
a robust latency check, a better test for the core reference and the
records. The layout is the same, byte for byte.

Whole run
---------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6`` ran on a clean
checkout of commit e42910a beside the project's lock, so that sign-off
compared it, in 6,635 s. It rebuilt every stage from synthesis to the
filled GDS, judged the routed chip, ran the IR ECO from that run's map,
judged the ECO layout and ran the own scripts on it.

The synthesized netlist, the routed DEF and the ECO DEF are byte for byte
those of the release 1.0 build (runs/23_release.rst), and ``--record`` wrote
a runs/signoff.csv equal to the committed one, line for line.

Verdicts::

    SIGNOFF OPEN cagayan (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN cagayan_eco (not signed off): 29 passed; open: routing;
    not applicable: rebuilt, levels, faults, record

``record`` is not applicable in a run with ``--record``; it is judged in the
runs after it (below). The only open row at either level is still
``routing:top_layer``, the 'tool:' row of the 72 bond pads on TopMetal2,
tried again with signoff 1.6d and unchanged::

    fail top_layer: 72 nets above Metal5: bist_done on TopMetal2 at
    2024.000 2535.000 um, bist_en on TopMetal2 at 1806.000 2535.000 um, ...

Own scripts, on the ECO layout: IR maps before and after (every patch fell),
scan shift (8 chains), four-state simulation (21 outputs known), clock
report at three corners, BIST at slow, typical and fast with the planted
fault caught, and the views, all PASS; each fault case failed as it should.

ECO goals
---------

``signoff/cagayan_eco.toml`` now holds the ECO's own targets as goals. In the
whole run above::

    PASS  goals        9 of 9 items passed
      ir_drop_mv        1.965 (at most 2)
      cells_added       0 (at most 0)
      cells_removed     0 (at most 0)
      cells_resized     0 (at most 0)
      setup_slack_ns    0.027579 (at least 0.026)
      hold_slack_ns     0.058762 (at least 0.057)

plus the three locked goals (throughput, latency, die area). The routed chip
of the same build gives 2.113 mV (VDD) and 2.083 mV (VSS), so the drop goal
fails on the layout before the ECO. That was run: the ECO configuration on
the routed layout of the same build, ``signoff run signoff/cagayan_eco.toml
-D layout=build/final/cagayan --only ir,power,goals -j 4``::

    PASS  ir           2 of 2 items passed, 292 s
    FAIL  goals        0 of 9 items passed, 0 s
            fail ir_drop_mv: 2.113 (at most 2)

The other eight goals gave an error in that run, each because the partial
run measured no such figure (bench, area, frozen and slack were left out);
the drop goal is the one that judges the layout.

The patch-by-patch comparison of the two maps (``make eco-ir-picture``)
stays the finer check.

Margins by class of path
------------------------

``make margins`` (scripts/margins_by_class.py) reads sign-off's timing
reports of every mode and corner of one level, puts each of the 275,358
timed ends into one class by its start and end, and gives the worst setup
and hold end of each class. It fails on an unknown row, an end in no
class, or when the classes' worst ends differ from the report's own worst
figures; its fixture with an unclassed end fails in CI. Setup is worst at
the slow corner and hold at the fast one in every class.

ECO layout (the delivered one), from the whole run above:

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Worst setup (ns)
     - Worst hold (ns)
     - Worst setup end
   * - Register read-back (SPI and register file)
     - 727
     - +0.028 (func, bist)
     - +0.217
     - ``u_spi_port.reg_addr[2]`` to ``u_register_file.counter_value[5]``
   * - DDR lanes (``out_data``, ``out_valid``)
     - 17
     - +0.099
     - +0.059
     - ``out_data[11]`` (setup), ``out_data[6]`` (hold)
   * - SRAM reads (SRAM outputs and queue read registers)
     - 1,757
     - +0.388
     - +0.186
     - ``g_queue[7].u_queue.rd_data[29]`` to ``u_sort_core.reference_time[6]``
   * - SRAM inputs (address, data, enables)
     - 1,024
     - +0.501 (bist)
     - +0.126
     - ``u_output_fifo.read_gray[2]`` to FIFO bank 0 ``B_MEN``
   * - Port receivers and queue writes
     - 640
     - +0.740
     - +0.184
     - ``u_register_file.group_enable[1]`` to ``g_queue[1].u_queue.empty``
   * - BIST controller
     - 41
     - +0.817
     - +0.169
     - ``u_mbist.element[0]`` to ``u_mbist.address[1]``
   * - Merge tree, windows and coder
     - 1,959
     - +0.855
     - +0.179
     - ``u_register_file.lateness[9]`` to window 7 ``head_passed``
   * - Output FIFO, packer and link side
     - 301
     - +2.070
     - +0.161
     - ``u_output_fifo.write_pointer[9]`` to ``u_output_fifo.room``
   * - Crossings under their bound (7.299 ns, no hold)
     - 315
     - +4.732
     - none
     - ``u_spi_port.frame_full`` to ``u_spi_port.u_flag_sync.stage[1]``
   * - Synchronizers, bridges, reference tracker, resets
     - 847
     - +3.443
     - +0.152
     - ``u_mbist.bist_active`` to ``u_core_reset.pointer_flop``
   * - Clock gate enables
     - 9
     - +3.185
     - +0.576
     - core reset to the register file's group gates
   * - Input ports
     - 59
     - +1.276
     - +2.650
     - ``rst_core_n`` to ``u_link_reset.u_other_sync.stage[0]``
   * - Other outputs (``spi_miso``, BIST flags)
     - 3
     - +4.935
     - +1.920
     - ``u_mbist.bist_done`` to ``bist_done``
   * - Reset recovery and removal
     - 5,330
     - +1.177
     - +0.361
     - core reset to ``u_mbist.captured[171]``
   * - Scan mode, shift and capture (40 ns test clock)
     - 22,537
     - +0.294
     - +0.102
     - ``port4_data[0]`` to ``u_output_link.high_half[7]`` (SCD)

The routed chip of the same run differs in these classes (routed / ECO,
setup then hold, ns); the others are equal to the picosecond:

- SRAM reads: +0.543 (bist) / +0.388 setup. ``u_sort_core.reference_time[6]``
  read +0.630 on the routed chip (from ``g_queue[2].u_queue.rd_valid``) and
  +0.388 after the ECO (from ``g_queue[7].u_queue.rd_data[29]``). The clock
  arrivals of that start and end moved together (2.387 / 2.370 ns routed,
  2.450 / 2.433 ns after the ECO), so the loss lies in the data path, among
  the 1,167 nets that the ECO routed again; it was not traced further. It is
  still the third-worst class.
- Output FIFO +2.110 / +2.070, recovery +1.212 / +1.177, port receivers
  +0.727 / +0.740, merge tree +0.861 / +0.855, SRAM inputs +0.504 / +0.501
  setup and +0.133 / +0.126 hold, other outputs +4.983 / +4.935, clock gate
  enables +3.208 / +3.185 and +0.573 / +0.576, synchronizers +3.434 / +3.443,
  input ports hold +2.647 / +2.650.
- Scan mode: +0.280 / +0.294 setup and +0.125 / +0.102 hold.

The worst end of the chip is a register read-back mux, and its repair
stopped at zero slack. ``counter_value`` is the read-back of the counters
selected by ``reg_addr``: from ``reg_addr[2]`` the select fans out through a
chain of ``buf_1`` fanout buffers into an ``a22oi_1``, a ``nand4_1`` at
1.25 ns of slew and a ``nor4_1`` driving 60 fF at 1.63 ns of slew; those
four gates hold about 3.1 ns of the path. The routing stage's last setup
repair has a target of zero slack, and this end left it at +0.028 ns at the
slow corner. Four more read-back ends follow at +0.074 to +0.482 ns. The
path is closed at this clock with little room; a faster core clock needs
the read-back mux restructured or registered.

Record
------

The recorded figures equal those of release 1.0 (``git diff`` of
runs/signoff.csv after the run is empty).

On commit 3706e04, which adds the placed 104 case and the documents, both
levels ran whole again on the same build (a copy of the one above), without
``--record``: ``signoff run signoff/cagayan.toml -j 5`` and ``signoff run
signoff/cagayan_eco.toml --release -j 5``, side by side::

    PASS  record       29 of 29 items passed
    SIGNOFF OPEN cagayan (not signed off): 29 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults

    PASS  goals        9 of 9 items passed
    PASS  record       29 of 29 items passed
    FAIL  routing      5 of 6 items passed
    SIGNOFF FAIL cagayan_eco (not signed off): 30 passed; failed: routing;
    not applicable: rebuilt, levels, faults

At a release nothing may be open, so the 'tool:' row fails there.

Release commit
--------------

Release 1.0.1 is commit 229b0c4, which adds the 102 case, the by-hand mutant
targets in CI and these records to the above. Both levels ran whole on it,
on a copy of the same build, side by side with ``-j 5``::

    signoff run signoff/cagayan.toml -j 5
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       29 of 29 items passed
    SIGNOFF OPEN cagayan (not signed off): 29 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/cagayan_eco.toml --release -j 5
    PASS  mutants      2 of 2 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       29 of 29 items passed
    FAIL  routing      5 of 6 items passed
    SIGNOFF FAIL cagayan_eco (not signed off): 30 passed; failed: routing;
    not applicable: rebuilt, levels, faults

The mutant draw at both levels caught 102 and 104 and left 16 (all) and 105
(control): 29 of 30 and 19 of 20::

    note: survivor 16 (all): rtl/event_bridge.sv:38: u_event_bridge.history is never reset
    note: survivor 105 (control): rtl/record_packer.sv:80: u_packer.idle_count[0] stuck at 1 ...

Both survivors are proved equivalent by ``make mutant-proofs`` (runs/22),
which sign-off's own short proof does not decide. Setup +0.027579 ns and hold
+0.058762 ns on the ECO layout, drop 1.965 mV, latency 8 cycles, as recorded.

``.ci/run`` with an empty HOME on a clean checkout of 229b0c4 passed, with
``make ci`` taking 907 s; it now builds the two mutant copies of the bench
(about two minutes each).

``make mutant-proofs`` on 229b0c4 (tb/formal unchanged since cbbee06)::

    mutant-proofs: 105 and 16 proved, both broken cases fail

Not run on 229b0c4: ``make signoff`` from a clean build; its layout inputs
are those of e42910a, whose whole run is above.

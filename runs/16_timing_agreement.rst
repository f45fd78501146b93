Final timing that agrees with sign-off
======================================

The routed results of the release layout (run 13, commit d5ee902) read the
DDR outputs 0.37 ns better at setup and 0.045 ns better at hold than the
sign-off timing of the same layout did. Every late repair and lane trim was
aimed at the flow's figure, so we traced the gap to its causes and wrote a
final timing step that reads the layout the way sign-off reads it.

The new step
------------

``make timing-report`` extracts the layout once (``flow/extract.tcl``) with
the kit's OpenRCX rules and the cut resistances that sign-off sets, and
writes one copy of the parasitics for each corner. The copies differ from the
nominal file only in the capacitance unit (1.12 slow, 1.0 typical, 0.88
fast). Sign-off's own three files differ in the same way and nowhere else, so
resistance is not scaled. ``flow/timing.tcl`` then runs one session for each
mode (func, scan, bist) and corner (slow, typ, fast). Each session reads only
that corner's standard-cell, pad and SRAM Liberty, the mode's SDC files and
the corner's parasitics, with propagated clocks and on-chip variation. It
writes these files to ``build/timing/MODE/CORNER/``:

- ``summary.rpt``, one line for each figure: worst and total negative slack
  of the DDR outputs, the SRAM read paths (through ``A_DOUT`` and
  ``B_DOUT``), the flop-to-flop core paths and all ends, for setup and hold,
  and then for each path group.
- a full-clock report of each section, and ``ends.tsv``, with the worst slack
  of every end.
- ``ddr_lanes.tsv``, with each DDR pin's worst setup and hold slack against
  the rising and the falling edge of ``out_clk``.

The make target fails if a session fails or a section has no path.
``timing-report-fault`` runs a session whose SDC (in ``tests/cases``)
false-paths the DDR outputs, and it must fail on the missing DDR section.
``build/timing/ddr_lanes.tsv`` combines slow setup and fast hold in the
functional mode for each lane. The step runs after ``make final``, so the
flow's last timing figures are now sign-off's.

The routing stage's own results section now reads each scene's scaled
parasitics, but its figures still carry the other causes below. The repairs
are unchanged.

Causes
------

We went from the flow's reading to sign-off's one change at a time, on the
worst DDR end at each corner (``out_data[15]`` setup at slow and
``out_data[3]`` hold at fast, functional mode):

.. list-table::
   :header-rows: 1

   * - Reading
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - Routed results, both corners in one session, nominal parasitics
     - +0.060
     - -0.026
   * - Each corner's wire capacitance scaled
     - +0.028
     - -0.012
   * - One corner per session
     - +0.028
     - -0.012
   * - Pad stubs read after the pad Liberty, as sign-off reads them
     - -0.330
     - -0.059
   * - OpenROAD's extraction in place of the router's
     - -0.301
     - -0.058
   * - OpenROAD's timer in place of the router's timer
     - -0.314
     - -0.071
   * - Sign-off
     - -0.314
     - -0.071

- **Pad timing.** Sign-off reads each corner's timed pad Liberty and then
  the pads' dummy library, which holds the same pad cells. The timer takes
  pins and functions from the first library read and delays from the last.
  Every pad is therefore timed at a flat 1 ns (1.05 with the late derate)
  and 0.2 ns edges, where the timed tables give about 4.6 ns into the 10 pF
  board load at slow. On the DDR outputs the data pad and the forwarded
  clock's pad change by different amounts, and setup loses 0.36 ns. This
  was the main cause.
- **Wire capacitance.** The results section read the nominal extraction at
  both corners. Sign-off scales it by 1.12 and 0.88. This cost 32 ps of
  setup and 14 ps of hold on the DDR ends.
- **Extraction.** The router's extraction of the same layout annotates 37,789
  nets against OpenROAD's 37,717, and the pad-to-port nets as well. With its
  parasitics, core setup ends read up to 0.16 ns worse than sign-off's
  (36 ps on average). OpenROAD's extraction with the same rules and cut
  values gives sign-off's file byte for byte, apart from the date.
- **Timer.** Given sign-off's own parasitics, the router's timer still read
  core hold ends up to 51 ps away and the DDR ends up to 13 ps (setup) and
  48 ps (hold, slow). OpenROAD, with the same script, gives every end
  exactly. The final timing therefore runs in OpenROAD (see the tools
  notes).
- **Corner mixing.** On this layout, loading both corners in one session of
  the router's timer gave the same DDR figures as one corner per session.
  Each session still loads one corner, so that a forwarded clock cannot mix
  them.

CRPR, the derates (5% early and late, from the SDC) and propagated clocks
were the same in both readings and needed no change. With OpenROAD and the
pad stubs read last, CRPR was left at the timer's default, as in sign-off.

Agreement
---------

``make -j 2 timing-report`` at commit 25b37a2, with ``TIMING_LAYOUT`` set to
the final DEF of the release run (160,445 components, the layout that
sign-off read; a later build's layout has 159,860 and was not used), ran in
2.5 minutes and ended with ``timing-report-fault: the missing DDR section
fails as it should``. The worst slack of each section, before (routed
results of run 13) and after (new step), against sign-off's reports of the
same ends:

.. list-table::
   :header-rows: 1

   * - Section
     - Mode
     - Corner, check
     - Before (ns)
     - After (ns)
     - Sign-off (ns)
   * - DDR outputs
     - func, bist
     - slow, setup
     - +0.060
     - -0.314
     - -0.314
   * - DDR outputs
     - func, bist
     - fast, hold
     - -0.026
     - -0.071
     - -0.071
   * - SRAM read
     - func
     - slow, setup
     - +0.265
     - +0.193
     - +0.193
   * - SRAM read
     - bist
     - slow, setup
     - -0.213
     - -0.231
     - -0.231
   * - SRAM read
     - func, bist
     - fast, hold
     - +1.733
     - +1.731
     - +1.731
   * - Core flop to flop
     - func, bist
     - slow, setup
     - +0.504
     - +0.214
     - +0.214
   * - Core flop to flop
     - func, bist
     - fast, hold
     - +0.146
     - +0.147
     - +0.147

Every end's slack in ``ends.tsv`` matched sign-off's ``sta.tsv`` to within
0.05 ps in all nine sessions (about 11,000 ends each for setup and for hold).
The comparison was a one-off script over the two files and is not part of
the flow.

The lane table shows that the falling edge of ``out_clk`` holds both misses:
``out_data[0]`` reads -0.108 ns setup at slow and -0.025 ns hold at fast
against that edge, so several lanes cannot be trimmed open by delay alone.
Against the rising edge every lane has 0.81 ns of setup and 0.25 ns of hold
to spare.

Open points
-----------

- Sign-off times the pads by the dummy library's flat delays because
  ``signoff/cagayan.toml`` lists it after the timed pad Liberty. With the
  timed tables alone, OpenROAD read the DDR ends at +0.123 ns (setup, slow)
  and -0.010 ns (hold, fast). Listing the dummy library first would keep its
  corner cells and take the delays from the timed tables. We have not
  changed the sign-off configuration.
- The routing stage still repairs and reports in the router's timer with
  both corners loaded and the timed pad tables, so its figures remain
  optimistic on the DDR ends until the final timing step has run.
- The typical corner and the scan mode were run and compared (all ends
  equal) but are not tabled here.

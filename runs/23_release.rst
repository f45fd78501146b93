Release 1.0, whole run of both levels
=====================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6 THREADS=4`` ran on a
clean checkout of commit b5691a8 from 21:57 to 23:37, beside the project's
lock, so that sign-off compared it. It rebuilt every stage from synthesis to
the filled GDS, judged the routed chip, ran the IR ECO from that run's map,
judged the ECO layout and ran the project's own scripts on it. Both levels'
figures went to runs/signoff.csv, which commit c18c634 holds, and the release
bars ran on that commit with the same build.

A development build of 77c32e9, which differs only in the bench and the
documents, had run the same target an hour earlier. Its routed DEF and its
ECO DEF were byte for byte those of the release build, and its figures were
the same.

Verdicts
--------

Routed chip::

    SIGNOFF OPEN cagayan (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record

ECO layout, the delivered one::

    SIGNOFF OPEN cagayan_eco (not signed off): 29 passed; open: routing;
    not applicable: rebuilt, levels, faults, record

Release bars on the ECO layout (``signoff run signoff/cagayan_eco.toml
--release -j 8``, commit c18c634, same build)::

    FAIL  routing      5 of 6 items passed, 504 s
    SIGNOFF FAIL cagayan_eco (not signed off): 30 passed; failed: routing;
    not applicable: rebuilt, levels, faults

At a release nothing may be open, so the 'tool:' row fails there instead of
staying open. ``lock`` and ``record`` passed: the figures of the ECO level
equal those that the whole run wrote. Its ``drc`` leaves the kit's extra
rules out above 10,000 cells, and passed.

In every case the only open or failing row is ``routing:top_layer``, the
'tool:' row of the 72 signal ports, which are the kit's bond pads on
TopMetal2::

    fail top_layer: 72 nets above Metal5: bist_done on TopMetal2 at
    2024.000 2535.000 um, bist_en on TopMetal2 at 1806.000 2535.000 um, ...

It was tried again in this run with signoff 1.6d and is unchanged.

Own scripts on the ECO layout::

    eco-ir-fault: caught, FAIL ir_picture: the drop did not fall at hot1 VDD
    PASS ir_picture: build/eco/ir_before.png
    PASS ir_picture: build/eco/ir_after.png
    PASS scan_shift_sim: 8 chains
    PASS x_sim: 21 outputs known from 100 ns to the end
    slow good: PASS bist_sim: all 10 SRAMs pass, bist_done high and bist_fail low
    slow fault: PASS bist_sim: the stuck bit in SRAM 3 (...) sets bist_fail and BIST_RESULT bit 3
    PASS views: every view in build/views is written and reads back

The BIST lines repeat at the typical and fast corners. The clock report's
and the BIST run's planted faults failed as they should.

Figures
-------

.. list-table:: Routed chip against ECO layout, release build
   :header-rows: 1

   * - Figure
     - Routed chip
     - ECO layout
     - Source
   * - worst setup, slow (func, bist; core)
     - +0.0278 ns
     - +0.0276 ns
     - sign-off ``slack``
   * - worst hold, fast (DDR)
     - +0.0588 ns
     - +0.0588 ns
     - sign-off ``slack``
   * - DDR setup slow / hold fast
     - +0.099 / +0.059 ns
     - +0.099 / +0.059 ns
     - ``make timing-report`` on each DEF
   * - ``clk_core`` insertion, slow / typical / fast
     - 2.480 / 1.645 / 1.174 ns
     - 2.503 / 1.659 / 1.184 ns
     - ``make clock-report`` on each DEF
   * - ``clk_core`` skew, slow / typical / fast
     - 0.307 / 0.231 / 0.179 ns
     - 0.302 / 0.228 / 0.179 ns
     - ``make clock-report`` on each DEF
   * - virus power
     - 74.28 mW
     - 74.31 mW
     - sign-off ``power``
   * - worst static drop, VDD / VSS
     - 2.113 / 2.083 mV
     - 1.815 / 1.965 mV
     - ``make eco-ir-picture``
   * - wire length
     - 2.654 m
     - 2.657 m
     - sign-off ``routing``

The ECO itself: 4 patches, 499 additions, none left out, 42 clock cells
moved, 968 nets routed again, 0 router markers, 0 antenna faults.

.. list-table:: Hot spots before and after, one scale
   :header-rows: 1

   * - Patch
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - hot1, centre trunk taps
     - 2.113 mV
     - 1.815 mV
     - 2.083 mV
     - 1.965 mV
   * - hot2, windows
     - 1.784 mV
     - 1.597 mV
     - 1.904 mV
     - 1.839 mV
   * - hot3, FIFO tap
     - 1.761 mV
     - 1.616 mV
     - 1.917 mV
     - 1.760 mV
   * - hot4, windows
     - 1.689 mV
     - 1.610 mV
     - 1.912 mV
     - 1.770 mV

Run times
---------

Sign-off of the routed chip took 2,311 s, and of the ECO layout 2,131 s,
most of it in ``drc`` with the kit's extra rules. The release bars leave
those rules out above 10,000 cells. ``make timing-report`` and ``make
clock-report`` on the routed DEF were run after the target, in the same
checkout. The pictures doc/layout.png (``make eco-picture``), doc/ir_before.png
and doc/ir_after.png come from this build.

Not run
-------

- Sign-off's ``--release`` on the routed chip (level ``cagayan``). The
  delivered layout is the ECO one.
- The mutant proofs under tb/formal, which sign-off does not read (runs/22).

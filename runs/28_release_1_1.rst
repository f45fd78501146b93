Release 1.1: one layout signed off at 137 and 150 MHz
=====================================================

Release 1.1 lays the chip out against a 150 MHz core clock (6.667 ns) and
judges the same build at both grades: the routed chip at 137 MHz
(``cagayan``), the delivered IR ECO layout at 137 MHz (``cagayan_eco``) and
at 150 MHz (``cagayan_150``). runs/27 holds the baseline, the fixes and the
ECO variants that led here.

Whole run
---------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
8a1f2a7, beside the project's lock, with the build folder empty but for the
stages of the run on 3d5292d that had the same inputs (synthesis to the
filled GDS, which 8a1f2a7 does not touch; their files equal those of the
runs in runs/27 byte for byte). A first whole run on 3d5292d was stopped
after its routed level failed ``crossings``: the BIST mode's new case
analysis on ``bist_hold`` left names in the BIST static crossing entry that
no longer cross (commit 8a1f2a7 takes them out). A check of the ECO level's
``frozen`` on the same build then failed the clock-cell exception, which
matches no change now that the ECO moves no cell; commit a0e3597 takes it
out, and was in the checkout before the ECO levels started (the run reads
each configuration when its level starts).

The run signed off the routed chip whole at 137 MHz and, beside it, its
timing, power and IR at 150 MHz (build/signoff/cagayan_150_routed); built
the ECO from the 137 MHz map, with the ends that ``scripts/margins_by_class.py
--protect`` found within 0.1 ns of their class's worst at both grades
(5,778 ends; 8,611 nets and 3,558 registers kept, 208 via stacks left out,
no clock cell moved, 252 nets routed again, 0 router markers and antennas);
signed off the ECO layout whole at both grades side by side; and ran
``make margins-levels``, the own scripts, the clock report, BIST with
layout delays and the views on the ECO layout. The routed DEF and the ECO
DEF equal those of runs/27 (r3 and r6) byte for byte.

Verdicts::

    SIGNOFF OPEN cagayan (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN cagayan_eco (not signed off): 29 passed; open: routing;
    not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN cagayan_150 (not signed off): 29 passed; open: routing;
    not applicable: rebuilt, levels, faults, record

The only open row at every level is ``routing:top_layer``, the 'tool:' row
of the 72 bond pads on TopMetal2, tried again with signoff 1.6d and
unchanged::

    fail top_layer: 72 nets above Metal5: bist_done on TopMetal2 at
    2024.000 2535.000 um, bist_en on TopMetal2 at 1806.000 2535.000 um, ...

Routed chip at 137 MHz (``cagayan``, 3,475 s): bench 17 of 17, coverage,
mutants 29 of 30 and control 19 of 20 (survivors 16 and 105, proved
equivalent by ``make mutant-proofs``), gatesim 24 of 24, slack +0.114 /
+0.061 ns, drc and lvs pass, power 74.16 mW, IR 2.165 mV (0.180%).

Routed chip at 150 MHz (``--only slack,power,ir``): slack +0.114 /
+0.061 ns, power 76.61 mW, IR 2.334 mV (0.195%).

ECO layout at both grades (side by side, about 3,450 s each): frozen 8 of
8, bench 17 of 17 (at 6.667 ns for ``cagayan_150``), mutants 29 of 30 and
control 19 of 20 at each grade (survivors 16 and 105 only), gatesim 24 of
24, drc and lvs pass, slack +0.11405 / +0.060724 ns at both grades. Goals,
9 of 9 at each level::

    cagayan_eco   ir_drop_mv 2.153 (at most 2.16); cells added, removed,
                  resized 0; setup_slack_ns 0.11405 (at least 0.112);
                  hold_slack_ns 0.060724 (at least 0.0587)
    cagayan_150   ir_drop_mv 2.32 (at most 2.33); cells 0, 0, 0; the same
                  slack against the same bounds

with power 74.16 mW (137 MHz) and 76.62 mW (150 MHz). The routed chip of
the same build gives 2.165 and 2.334 mV, over each drop goal.

``make eco-ir-picture`` (doc/ir_before.png, doc/ir_after.png, drawn from
this run): every patch fell, on both nets (hot1 VDD 2.102 -> 2.008 mV, VSS
2.165 -> 2.153; hot2 1.726 -> 1.681 and 1.924 -> 1.803; hot3 1.702 ->
1.651 and 1.919 -> 1.875; hot4 1.719 -> 1.713 and 1.905 -> 1.890).

``make margins-levels``: the routed chip and the 150 MHz timing pass; every
class at 150 MHz keeps more than +0.067 ns (the table of the README is this
run's); the ECO layout against the routed chip at each grade FAILS on one
class::

    FAIL margins: Output FIFO, packer and link side: setup lost 0.0080 ns
    against build/signoff/cagayan
    FAIL margins: Output FIFO, packer and link side: setup lost 0.0080 ns
    against build/signoff/cagayan_150_routed

Every other class is within 2 ps (runs/27 says why this one is not).

Own scripts on the ECO layout: scan shift (8 chains) PASS, four-state run
(21 outputs known) PASS, clock report PASS at three corners (insertion
2.775 / 1.835 / 1.306 ns, skew 0.502 / 0.361 / 0.272 ns), and the planted
faults of each failed as they should. BIST with layout delays, at each
corner and each grade: the 6 runs at 6.667 ns pass, and at 7.299 ns the
three good runs and the typical fault run pass, while the slow and fast
fault runs FAIL on one timing check::

    21978.76 ns bist_tb.dut.u_mbist.check$_DFF_PN0_ $setup
    FAIL bist_sim: 1 timing check violations after reset outside the synchronizers

Their verdicts are right (bist_fail, BIST_RESULT 0008). The check's scan
input ``SCD`` comes from ``u_spi_port.miso_shift[13]``, its neighbour on the
scan chain, in the SPI domain; it toggles only while the SPI read shifts a
non-zero BIST_RESULT out, which the good runs do not, and the kit's cell
model checks ``SCD`` against the clock whatever ``SCE`` is. The report does
not name the pin, so the script cannot tell this from a ``D`` violation;
the row stays a failure of the own check, listed open. ``make signoff``
stopped at that step with exit 2 after 7,659 s; the views, which follow it,
were then made by hand on the same build (``make views
HANDOFF_LAYOUT=build/eco/cagayan``): every view is written and reads back (PASS views; the Liberty at each corner reads back with 72 pins for the 72 signal ports).

Records
-------

``--record`` wrote runs/signoff.csv: 27 figures for each of the three
levels, committed with this record.

Release bars
------------

``signoff run signoff/cagayan_eco.toml --release`` and ``signoff run
signoff/cagayan_150.toml --release`` on the same build, beside each other,
once the whole run had written its records (separate ``--out`` folders),
in the checkout of a0e3597 with the run's runs/signoff.csv::

    SIGNOFF FAIL cagayan_eco (not signed off): 30 passed; failed: routing;
    not applicable: rebuilt, levels, faults
    SIGNOFF FAIL cagayan_150 (not signed off): 30 passed; failed: routing;
    not applicable: rebuilt, levels, faults

Each fails on ``routing:top_layer`` alone; ``record`` passes (29 of 29
items at 150 MHz) and the goals pass 9 of 9.

CI
--

``.ci/run`` on a clean clone with an empty HOME: passed on 3d5292d (make
ci 1,604 s) and on 6333b37, the record commit (1,472 s).

Release 1.2: spare cells, a metal revision field and the IR ECO as specified
============================================================================

Release 1.2 changes the base layers: 108 clusters of spare cells, a
``REVISION`` register whose metal field four tie pairs set, and an IR ECO
that may spread clock buffers again. Pads, clocks, modes, die, limits and
both grades stay as in release 1.1.

Layout with spares
------------------

The spares go in after the incremental global placement, as locked and
dont_touch cells, and are kept so by every later stage (``flow/spares.tcl``).
Three tries set the method on a development build:

- A 200 um grid alone left cells 166 um from a cluster, because grid points
  on an SRAM or its halo found no room within 120 um and were dropped.
- Clusters added beside the farthest cells of the first global placement
  did not converge: cells moved in the incremental pass. Added beside the
  farthest legal cell after the first detailed placement, one at a time,
  they did; a cluster in an SRAM halo stopped the detailed placer
  (DPL-0033, a fixed cell under a hard blockage), so halos stay out.
- Rows split by an SRAM put the grid's clusters of those bands 60 um off
  their points; the search now takes row segments by their height.

Result (``spares.rpt`` of the trim stage): 108 clusters (100 on the grid, 8
added), 2,160 spare cells, 8 revision cells, 32,448 design instances placed,
every logic cell within 135.3 um of a cluster. A second build of the same
commit from synthesis gave byte-identical placed, clock-tree and routed
DEFs, which the release run below also reproduced.

Sign-off of the routed chip of the development build at 137 MHz, whole:
28 checks passed, ``routing`` open on its 'tool:' row and ``record``
failed, as it must on a build that is not recorded. Structure, crossings,
electrical, equiv and the early checks in CI take the spares without an
entry; the spare flops, clocked by a tie cell, are neither timed nor on a
chain (``check-floorplan``: 8 chains of 675 to 676 flops, 5,403 in all).

IR ECO on the 1.2 layout
------------------------

Selection of clock cells: a cell moves only where every register, memory
and clock gate that it or its driver clocks lies 50 ps or more above its
class's worst end, setup and hold, launch and capture, at both grades
(``scripts/margins_by_class.py --registers``). On the release 1.1 layout
that rule moved one cell and gained nothing measurable; every buffer at the
worst point of each hot spot clocks a class's worst end. On the 1.2 layout
it moves two (``clkbuf_leaf_190__00811_`` at hot2, ``clock_split_13`` at
hot3).

Each variant below ran on the routed chip of the development build, from
its 137 MHz virus map, and was judged with sign-off's ``slack``, ``power``
and ``ir`` at both grades and ``scripts/margins_by_class.py --against``:

.. list-table::
   :header-rows: 1

   * - Variant
     - Added, rerouted
     - Worst drop 137 / 150 MHz (mV)
     - Classes over 10 ps
   * - Routed chip
     - -
     - 2.261 / 2.439
     - -
   * - v1: clock rule, cut nets routed again whole
     - 263 shapes, 183 nets
     - 2.248 / 2.425
     - BIST controller -15.8 ps, reset recovery -13.2 ps
   * - v2: v1, and no net cut that reaches 20 um beyond its patch
     - 190 shapes, 13 nets
     - 2.249 / 2.425
     - reset recovery -10.2 ps
   * - v3: v2, and new metal 1 um from protected wires (release)
     - 188 shapes, 4 nets
     - 2.249 / 2.425
     - none; largest -3 ps (output FIFO class)
   * - v3 without clock moves
     - 188 shapes, 0 nets
     - 2.248 / not run
     - not run

In v1 the BIST controller's worst path lost 16 ps though none of its nets
was cut and no new metal lay near it: its two long nets (net3619 and
net4925, 55 and 147 fF) gained 1.7 and 1.8 fF in extraction, from neighbours
that the router had laid again along their whole length. A cut net loses
its whole wire, so a net crossing a patch moves wires far from it; 275 nets
changed in v1, against the 183 that were cut. Extraction itself is
repeatable: the same DEF gave byte-identical SPEF in two runs. Protecting
nets that reach beyond their patch left the drop as it was and took the
losses to 10.2 ps; keeping new metal 1 um from protected wires took them to
3 ps. Every variant kept the worst ends of the routed chip (+0.1037 ns
setup, +0.0596 ns hold).

Drop at each patch, 137 MHz, routed chip against v3 (``make
eco-ir-picture``); the run without clock moves gives the same but hot2 VDD
(1.691 mV) and hot1 VSS (2.248 mV):

.. list-table::
   :header-rows: 1

   * - Patch
     - VDD (mV)
     - VSS (mV)
   * - hot1
     - 2.235 -> 2.227
     - 2.261 -> 2.249
   * - hot2
     - 1.693 -> 1.687
     - 1.824 -> 1.816
   * - hot3
     - 1.699 -> 1.698
     - 1.955 -> 1.946
   * - hot4
     - 1.650 -> 1.646
     - 1.918 -> 1.870
   * - hot5
     - 1.777 -> 1.768
     - 1.922 -> 1.918

The clock moves gained 4 uV at hot2 VDD. Clock of the v3 layout (``make
clock-report``): insertion 2.763 / 1.824 / 1.295 ns, skew 0.494 / 0.349 /
0.258 ns at slow, typical and fast.

Metal-only rehearsal
--------------------

``make rehearsal`` on the v3 layout of the development build: bit 0's net
leaves its tie-low cell for the tie-high cell beside it through
``spare_04_08_inv_1_0`` and ``_1``, 51 um away; five nets routed again, no
router marker or antenna; wires of the touched nets on Metal1 to Metal5 and
Via1 to Via4 (Metal1 to Metal4 and Via1 to Via3 before). Sign-off under
``signoff/cagayan_metal.toml``::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed   (base_layers: 0 changes)

The same flip made on the routed layout, judged against the RTL with the
metal field at 0, fails as it should::

    fail registers: 1 of 5451 registers' next states differ from the
    synthesised netlist: u_register_file.other_value[0]

BIST and scan shift with layout delays
--------------------------------------

The simulator's timing-check report names no pin, so each violation is
named by repeating the run with the pins of the violating cells recorded
and matching the SDF check whose pins moved at its two times. The BIST runs
take an SDF without the 21,612 SCD checks and count them; the scan-shift
runs keep every check at three corners. On the release 1.1 layout the two
7.299 ns fault runs that failed on ``u_mbist.check`` pin SCD now pass, and
planted faults fail as they should::

    FAIL bist_sim: 2050 timing check violations after reset, first
    u_mbist.check$_DFF_PN0_ pin D $setup at 2451.93 ns
    FAIL scan_shift_sim: 286 timing check violations, 286 on scan inputs,
    first u_mbist.check$_DFF_PN0_ pin SCD $hold at 9543.44 ns

On the 1.2 layout the scan-shift runs pass at three corners (106,352 checks,
21,612 on scan inputs) and ten of the twelve BIST runs pass. At 6.667 ns and
the slow corner the good and fault runs fail on one event::

    536.50  g_queue[4].u_queue.u_sram.u_memory  A_CLK  $width  limit 0.40  short by 0.06

and the same at queues 5 to 7. Entering BIST, the write-port clock mux of
the queue SRAMs switches from ``clk_link`` to ``clk_core`` on ``bist_en``
while both run; ``A_CLK`` rises at 536.16 ns and falls at 536.50 ns. Port A
is disabled then (``A_MEN`` and ``A_BIST_MEN`` low). Release 1.1's layout met
the same phase of the bench without a runt. The fix is a glitch-free switch
or a tester rule (design review P4); it is open in release 1.2.

Decap cells
-----------

On a copy of the routed release 1.1 layout, every gap refilled with decap
cells after detailed routing (108,656 ``sg13g2_decap_8``, 4,112
``sg13g2_decap_4``, 40,177 ``fill_2``, 7,738 ``fill_1``), streamed and
filled by the project's GDS stage, the kit's Metal1 rules
(``run_drc.py --table=metal1``) on the whole chip found no violation; the
router's own check found none, and no router Metal1 wire or Via1 pad came
within 0.18 um of a decap's Metal1. A wire planted 0.10 um from a
``decap_4``'s VDD rail at (1319.54, 939.74) um gave an M1.b marker in the
same deck. A route stage with 1,330 decap cells placed before detailed
routing (two beside each clock buffer, and a 10 um grid over the hot spot)
routed with no violation; slow setup +0.057 ns and fast hold +0.061 ns
against +0.056 / +0.061 ns without them; the deck's Metal1 rules passed,
its other rules showed only the pad ring's known markers, and its extra
rules did not finish in 86 minutes. Neither LVS nor the density deck ran
with decap cells. The fill stays plain (doc/plan.rst, "Power").

Whole run
---------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
f867cf4, beside the project's lock, from an empty build folder, 8,017 s.
Every stage from synthesis to the filled GDS was built in the run; the
placed, routed, trimmed and ECO DEFs equal those of the development build
byte for byte, and the ECO moved the same two clock cells, so the
configurations' exception list and goals, written from the development
build, held. The commits after f867cf4 change documents, records and the
README only.

Steps (``build/signoff_steps.rpt``)::

    PASS cagayan_150_routed, 397 s
    PASS cagayan, 3377 s
    PASS ir-picture, 3 s
    PASS eco, 505 s
    PASS rehearsal, 66 s
    PASS cagayan_eco, 3034 s
    PASS cagayan_150, 3078 s
    PASS eco-ir-picture, 6 s
    PASS margins-levels, 9 s
    PASS clock-report, 6 s
    PASS x-sim, 0 s
    PASS scan-sim-timing-fault, 26 s
    PASS scan-sim, 59 s
    PASS bist-sim-fault, 3 s
    PASS bist-sim-timing-fault, 16 s
    FAIL bist-sim, 130 s
    PASS views, 7 s

The ``bist-sim`` step fails at 6.667 ns and the slow corner on the runt
pulse at the queue SRAMs' clock mux switch (above), its other ten runs
pass, and the target ends with exit 2.

Verdicts::

    SIGNOFF OPEN cagayan (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN cagayan_eco (not signed off): 29 passed; open: routing;
    not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN cagayan_150 (not signed off): 29 passed; open: routing;
    not applicable: rebuilt, levels, faults, record
    SIGNOFF PARTIAL cagayan_metal (not signed off): 2 passed (frozen, equiv)

The only open row at every level is ``routing:top_layer``, the 'tool:' row
of the 72 bond pads on TopMetal2, tried again with signoff 1.6d and
unchanged::

    72 nets above Metal5: bist_done on TopMetal2 at 2024.000 2535.000 um,
    bist_en on TopMetal2, ...

Routed chip at 137 MHz (``cagayan``): bench 17 of 17 (66.6 Mhit/s, latency
8 cycles, virus 50.02 Mhit/s), coverage, mutants 29 of 30 and control 20 of
20 (survivor 16, proved equivalent by ``make mutant-proofs``; 105 proved
equivalent in this draw), gatesim, 26,050 synthesized cells, slack
+0.1037 / +0.0596 ns, drc and lvs pass, power 74.31 mW, IR 2.261 mV.
Routed chip at 150 MHz: power 76.76 mW, IR 2.439 mV, the same slack.

ECO levels: goals 9 of 9 at each grade (2.249 mV at most 2.26; 2.425 mV at
most 2.43; 0 cells added, removed or resized; +0.10371 / +0.059586 ns),
``frozen`` with the two clock cells as its only exceptions (cells moved 2,
nets routed again 7), power 74.31 / 76.77 mW. ``make margins-levels``: every
class at 150 MHz above +0.067 ns (lowest the DDR lanes, +0.104 ns), and the
largest loss against the routed chip 2.9 ps (output FIFO class, both
grades). Clock of the ECO layout: insertion 2.763 / 1.824 / 1.295 ns, skew
0.494 / 0.349 / 0.258 ns. The rehearsal on the release build reproduced the
development build's result (bit 0 through ``spare_04_08``; ``frozen`` and
``equiv`` pass).

Release bars on the release build after the run (``signoff run
signoff/cagayan_eco.toml --release``, and the same for ``cagayan_150``)::

    SIGNOFF FAIL cagayan_eco (not signed off): 30 passed; failed: routing
    SIGNOFF FAIL cagayan_150 (not signed off): 30 passed; failed: routing

The release is 2423710, which adds this record, ``runs/signoff.csv``, the
pictures and the README to f867cf4's build, with the documents changed
after f867cf4 (the plan, the review table, the integration notes and
``tools/README.rst``); nothing that the build reads changed.

CI (``.ci/run``) passed on clean clones of bd7498d (1,624 s) and of 2423710
(1,808 s).

Not run in this release: the full kit deck's extra rules and LVS on a chip
filled with decap cells; a BIST bench with ``clk_link`` stopped around the
``bist_en`` edges.

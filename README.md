# Cagayan

Cagayan is a time-sorting hit concentrator for hybrid timing pixel modules.
Eight front-end column groups send 32-bit hits on 4-bit ports; the chip puts
every hit in time order across the groups and sends it to the board as 24-bit
records on a 16-bit DDR link with a forwarded clock, at 50 Mhit/s sustained.
It is one flat IHP SG13G2 chip of 2.64 mm square with 88 pads and ten
two-port SRAMs. One layout serves two speed grades of the core clock:
137 MHz, the specified one, and 150 MHz.

![Delivered chip after the IR ECO](doc/layout.png)

**Release 1.2 is commit 2423710**, which holds the record of its run (runs/29). It is a base-layer release: the same
pads, clocks, modes, die, limits and grades as release 1.1, with 108
clusters of spare cells over the core, a `REVISION` register whose metal
field a metal-only change can set, and an IR ECO that may spread clock
buffers again, within a fixed timing budget. `make signoff
SIGNOFF_FLAGS=--record` ran whole on a clean checkout of f867cf4 from an
empty build folder (runs/29). The commits from there to the release change
documents, the run's records and this README only, nothing that the build
reads.
All three levels end **SIGNOFF OPEN** on one row, the top-layer count of the bond pads, a 'tool:' row (below): the routed chip with 28 checks passed, each ECO level with 29 and its goals 9 of 9. `make signoff` ran every step, and every step passed but one: the BIST run with layout delays fails at 150 MHz at the slow corner on a runt pulse at the queue SRAMs' clock mux switch (below), so the target ended with exit 2. The chip is therefore not signed off, since only SIGNOFF PASS
is. A metal-only rehearsal on a copy of the delivered layout (revision bit 0
flipped through two spare inverters) passes sign-off's `frozen` check with
the base layers kept and its `equiv` check against the RTL with the bit set.
CI (`.ci/run`) passed on a clean clone of 2423710 in 1,808 s.

## Releases

A release is named by its commit; the repository carries no tags. From
release 1.2 on, the release is the commit that holds its own run's records,
so that a clean `make signoff` of it passes `record`. `REVISION` reads
0x1200 in release 1.2 (base layers 0x12, metal field 0).

| Version | Commit | Routed chip (`cagayan`) | ECO layout (`cagayan_eco`, delivered) | 150 MHz grade (`cagayan_150`, delivered layout) | Release bars | Run record |
|---|---|---|---|---|---|---|
| 1.0 | c18c634 | SIGNOFF OPEN, 28 passed, open: routing | SIGNOFF OPEN, 29 passed, open: routing | - | ECO layout: SIGNOFF FAIL on routing alone, 30 passed | runs/23_release.rst |
| 1.0.1 | 229b0c4 | SIGNOFF OPEN, 29 passed with `record`, open: routing | SIGNOFF OPEN, 29 passed, open: routing (whole run with `--record`); ECO goals 9 of 9 | - | ECO layout: SIGNOFF FAIL on routing alone, 30 passed; goals 9 of 9, `record` passes | runs/24_release_1_0_1.rst |
| 1.0.2 | 64fc6c8 | bench only, layout of 1.0.1; bench, coverage, gatesim, mutants (29 of 30, control 19 of 20) and `record` pass | as 1.0.1, not run again | - | not run again | runs/25_release_1_0_2.rst |
| 1.1 | a0e3597 | SIGNOFF OPEN, 28 passed, open: routing | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | `--release` on the delivered layout at both grades: SIGNOFF FAIL on routing alone, 30 passed each; `record` and goals pass | runs/28_release_1_1.rst |
| 1.2 | 2423710 (run on f867cf4) | SIGNOFF OPEN, 28 passed, open: routing | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | `--release` on the delivered layout at both grades: SIGNOFF FAIL on routing alone, 30 passed each; `record` and goals pass; `make signoff` exit 2 on `bist-sim` alone | runs/29_release_1_2.rst |

Release 1.2's bars ran on the release build once its whole run had ended (`signoff run signoff/cagayan_eco.toml --release` and the same for `cagayan_150`): SIGNOFF FAIL at each grade on `routing` alone, 30 checks passed, `record` among them.

## Speed grades

The constraints take the core period and its setup uncertainty from two
variables (`CORE_PERIOD_NS`, `CORE_SETUP_UNCERTAINTY_NS`) that each level's
configuration sets and the flow sets to the faster grade: placement, the
clock tree and every repair work against 6.667 ns, and the last repair aims
at +0.15 ns. The grade of each check:

| Check | 137 MHz | 150 MHz |
|---|---|---|
| Sign-off's bench, coverage, mutants, gate-level bench, power virus (each level's design file) | `cagayan`, `cagayan_eco` (design.json) | `cagayan_150` (design_150.json, every run at `+period_ns=6.667`) |
| Timing, clocks, electrical, sdc, constrained, exceptions | `cagayan`, `cagayan_eco` | `cagayan_150` (routed layout too, for timing) |
| Power and IR | 137 MHz virus | 150 MHz virus |
| `make ci`: all 17 bench runs, mutants 102 and 104 by hand | `make bench`, `make mutant-102`, `make mutant-104` | `make bench-speed-grade`, `make mutants-speed-grade` |
| Layout flow and its repairs, the ECO's own timing | - | 6.667 ns |
| Clock report, scan shift, four-state run, views | grade-free (the four-state run at 137 MHz) | - |
| BIST with layout delays at three corners (scan-input checks set aside) | 7.299 ns | 6.667 ns |
| Scan shift with layout delays at three corners (every check) | 40 ns shift clock | - |
| Metal-only rehearsal (`cagayan_metal`: `frozen`, `equiv`) | grade-free | - |

At 6.667 ns three core periods make one link period to 1 ps, so the ordering
replays meet one clock phase for thousands of cycles (runs/26). The sweep
over clock phases comes from the 137 MHz level, whose ratio is not whole, on
the same RTL. Every bench run passes at 6.667 ns on this RTL (runs/27).

## Targets

Figures come from the whole run of release 1.2, `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of f867cf4 (runs/29), unless
named.

| Target | Limit | 137 MHz | 150 MHz | Run |
|---|---|---|---|---|
| Core clock, setup at slow, every mode | 0 (137), +0.067 ns in every class (150) | +0.104 ns (DDR lanes); core classes +0.828 ns or more (ECO layout) | +0.104 ns (DDR lanes); core classes +0.215 ns or more (ECO layout) | `slack`, `make margins-levels` |
| Hold at fast, every mode | 0 | +0.060 ns (DDR lanes), +0.100 ns (scan) | the same | as above |
| DDR output eye | 3 ns setup, 1.5 ns hold, 10 pF | +0.104 / +0.060 ns | the same (`clk_link` only) | as above |
| `clk_core` insertion | 3.5 ns | 2.763 / 1.824 / 1.295 ns (slow / typical / fast, ECO layout) | the same tree | `make clock-report` |
| `clk_core` skew | 0.6 ns | 0.494 / 0.349 / 0.258 ns over every `clk_core` sink in the functional mode | the same tree | as above; sign-off's own `clock_skew_ns`, 1.051 ns, is its widest spread over all modes, scan's among them, where `clk_core` reaches the link registers through their test clock mux (scan port skew 0.853 ns, within its 1.2 ns bound) |
| Power at the virus | - | 74.31 mW | 76.77 mW | `power` |
| Static IR drop at the virus | 1.6% (2% at 1.25 times) | routed 2.261 mV (0.188%), ECO 2.249 mV (0.187%) | routed 2.439 mV (0.203%), ECO 2.425 mV (0.202%) | `ir`; `make eco-ir-picture` |
| ECO goals: drop below the routed chip's, no cell added, removed or resized, slack within 2 ps | - | 9 of 9: 2.249 mV (at most 2.26), 0 / 0 / 0 cells, +0.10371 / +0.059586 ns (at least 0.1017 / 0.0576) | 9 of 9: 2.425 mV (at most 2.43), 0 / 0 / 0 cells, +0.10371 / +0.059586 ns (at least 0.1017 / 0.0576) | `goals` |
| ECO budget: every class within 10 ps of the routed chip | - | largest loss 2.9 ps (output FIFO class) | the same | `make margins-levels` |
| Latency, queue read to FIFO write | 9 core cycles | 8 | 8 | `bench` |
| Throughput | 50 Mhit/s | 66.6 Mhit/s backlogged; virus 50.0 Mhit/s | the same | `bench` |
| Size | about 31,000 instances | 32,448 placed design instances, beside 2,160 spare and 8 revision cells (below) | the same | flow (`spares.rpt`) |
| Router DRC, antennas, kit DRC, LVS | none | 0 router markers, 0 antennas; kit DRC and LVS pass at every level | the same layout | `routing`, `antenna`, `drc`, `lvs` |

### Margins by class of path

Worst ends of the delivered ECO layout, setup at the slow corner and hold
at the fast one, over func, bist and scan (`make margins-levels`, runs/29).
The 150 MHz column is judged against +0.067 ns; the ECO layout is judged
against the routed chip at each grade, class by class, within 10 ps.

| Class | Setup 150 MHz (ns) | Setup 137 MHz (ns) | Hold (ns) | 150 MHz, release 1.1 |
|---|---|---|---|---|
| Register read-back | +0.979 | +1.592 | +0.225 | +0.784 |
| DDR lanes (`clk_link`) | +0.104 | +0.104 | +0.060 | +0.114 |
| SRAM reads | +0.215 | +0.828 | +0.162 | +0.240 |
| Port receivers and queue writes | +0.384 | +0.997 | +0.191 | +0.316 |
| Merge tree, windows and coder | +0.724 | +1.337 | +0.200 | +0.497 |
| BIST controller | +0.548 | +1.161 | +0.180 | +0.629 |
| Reset recovery and removal | +0.754 | +1.367 | +0.283 | +0.742 |
| Input ports | +0.647 | +1.279 | +2.654 | +0.894 |
| Output FIFO, packer and link side | +1.272 | +1.885 | +0.161 | +1.591 |
| SRAM inputs | +1.755 | +2.368 | +0.143 | +1.708 |
| Clock gate enables | +2.561 | +3.174 | +0.518 | +2.265 |
| Scan mode (40 ns test clock) | +2.848 | +2.848 | +0.100 | +2.807 |
| Other outputs (`spi_miso`, BIST flags) | +3.300 | +4.545 | +1.905 | +3.484 |
| Synchronizers, bridges, resets | +3.950 | +4.563 | +0.141 | +3.499 |
| Crossings under one core period | +4.893 | +5.525 | no hold check | +4.111 |

Every class keeps more than +0.067 ns at 150 MHz; the core classes keep
+0.215 ns or more. The ECO layout loses at most 2.9 ps in any class against
the routed chip at either grade, and its worst ends equal the routed chip's.

### What release 1.2 cost against release 1.1

| | Release 1.1 | Release 1.2 | Change |
|---|---|---|---|
| Routed cell area | 659,641 um2 | 683,515 um2 | +23,874 um2 (+3.6%); the spares take 28,022 um2 |
| Power at the virus, 137 / 150 MHz | 74.16 / 76.61 mW | 74.31 / 76.77 mW | +0.15 / +0.16 mW; at 137 MHz the clock network takes +0.14 mW of it (10.71 to 10.84 mW), and leakage stays at 0.010 mW |
| Routed worst drop, 137 / 150 MHz | 2.165 / 2.334 mV | 2.261 / 2.439 mV | +0.10 mV, still 0.19 to 0.20% of the supply |
| Worst setup, DDR lanes | +0.114 ns | +0.104 ns | -10 ps |
| Worst hold, DDR lanes | +0.061 ns | +0.060 ns | -1 ps |
| Worst core class at 150 MHz (SRAM reads) | +0.240 ns | +0.215 ns | -25 ps |

The spares take rows that the logic would otherwise use, so the placement,
tree and routes all moved. The 10 ps of DDR setup and the 25 ps of the SRAM
read class were not traced to a single cause; both classes stay above the
+0.067 ns margin at 150 MHz.

## Spare cells and the revision register

The flow places 108 clusters of spare cells before the clock tree: one on
each point of a 200 um grid over the core, moved off the SRAMs to the
nearest free rows, and 8 more beside the cells that were farthest from any
cluster. Every logic cell of the routed chip then lies within 135.3 um of a
cluster (`spares.rpt`, which fails beyond 150 um). Each cluster holds two
`inv_1`, an `inv_4`, a `buf_2`, two `nand2_1`, two `nor2_1`, an `a21oi_1`,
an `o21ai_1`, an `xor2_1`, an `xnor2_1`, a `mux2_1`, two `dfrbpq_1` flops
with reset, and the four tie-low and one tie-high cells that hold its
inputs. That serves a change of some tens of gates and a few registers
anywhere in the core from the clusters around it, and costs 4.1% of the
cell area (doc/plan.rst, "Spare cells and metal revisions").

| Instances (placed) | Count | Share |
|---|---|---|
| Design, against the estimate of about 31,000 | 32,448 | 93.7% |
| Spare cells in 108 clusters | 2,160 | 6.2% |
| Revision tie pairs (metal field) | 8 | 0.02% |

The routed chip has 37,878 design instances once the clock tree, repairs
and antenna diodes are in. The spare flops' clock pins are tied low, so
they add no clock power, insertion or skew; a change that uses one joins
its clock pin to the nearest leaf of the tree in metal. The spare flops
stay out of the scan chains: the 5,403 functional scan flops are in 8
chains as before, and the 2,160 spare cells, tied at every input and open
at every output, are untestable by design and outside the scan coverage.
Every stage keeps the spares and the revision cells locked and
dont_touch, the IR ECO included, and fill goes round them.

`REVISION` (0x0A) reads 0x1200: the base field 0x12 comes from the RTL,
and the metal field (bits 3:0) from four tie pairs beside the register
read-back. `make rehearsal` flips bit 0 on a copy of the delivered layout in
metal and vias alone, routing it from its tie-high cell through the two
small inverters of the nearest cluster (`spare_04_08`), and judges it with
`signoff/cagayan_metal.toml`, kept for the next metal-only change:
`frozen` with the base layers kept passes (0 changes to cells, places or
fill), and `equiv` against the RTL synthesized with the metal field at 1
passes. The same flip on the routed layout of a development build of the
same commit fails `equiv` against the unchanged RTL, on
`u_register_file.other_value[0]`, as it should (runs/29). The flip itself needs Metal1, Via1 and
Metal2 between the two tie cells; the rehearsal's route through the spares
used Metal1 to Metal5 and Via1 to Via4.

## The IR ECO

The ECO adds TopMetal straps and via stacks at the five hot spots of the
137 MHz virus map and spreads the clock buffers there whose sinks, and
their driver's sinks, all lie 50 ps or more above their class's worst end
at both grades (two moved: `clkbuf_leaf_190__00811_` and
`clock_split_13`, listed under `[frozen] except`). It cuts no net that
reaches more than 20 um beyond its patch and keeps new metal 1 um from the
wires of every path near its class's worst. Drop at the 137 MHz virus,
routed chip against ECO layout (`make eco-ir-picture`):

| Patch | VDD (mV) | VSS (mV) |
|---|---|---|
| hot1 | 2.235 -> 2.227 | 2.261 -> 2.249 |
| hot2 | 1.693 -> 1.687 | 1.824 -> 1.816 |
| hot3 | 1.699 -> 1.698 | 1.955 -> 1.946 |
| hot4 | 1.650 -> 1.646 | 1.918 -> 1.870 |
| hot5 | 1.777 -> 1.768 | 1.922 -> 1.918 |

What the clock moves gained: the same ECO with no clock cell moved, on the
same build, gives the same drop at every patch but hot2 VDD (1.691 mV, where
`clkbuf_leaf_190__00811_` moved; 1.687 mV with the move) and hot1 VSS
(2.248 mV, 1 uV better than with the moves). The moves are worth 4 uV at
one patch. The straps and stacks do the rest, and the moves also cost the
four nets that are routed again around the two moved cells (runs/29).

## Closed and open

Closed in release 1.2 (runs/29):

- The `REVISION` register at 0x0A: base field in the RTL, metal field from
  four tie pairs kept through synthesis, every repair, fill and the ECO;
  the bench checks both fields against the model (`+metal_revision` for a
  metal revision's netlist) and that unlisted addresses read zero, and
  `make revision-fault` (in CI) fails a copy with wrong fields.
- Spare cells: 108 clusters, 2,160 cells, every logic cell within 135.3 um
  of one; counted apart from the design's 32,448 placed instances.
- The metal-only rehearsal: `frozen` with the base layers kept and `equiv`
  against the RTL with the metal field at 1 pass (`make rehearsal`, a step
  of `make signoff`).
- The IR ECO as specified: straps, via stacks and spread clock buffers,
  within the budget fixed for this release (worst ends unchanged, every
  class within 2.9 ps at both grades, clock insertion and skew in their
  limits, drop below the routed chip's at every patch).
- The BIST run with layout delays tells a scan-input timing check from a
  data-input one by its pin: it sets the 21,612 SCD checks aside and counts
  them, the scan-shift runs judge them at three corners with layout
  delays, and planted D-setup and SCD-hold faults fail their runs.
- `make signoff` runs every step whatever failed before it, lists each
  step's verdict and time in `build/signoff_steps.rpt`, and ends 0 only
  when every step passed. The 1.2 whole run ran all 17 steps (`build/signoff_steps.rpt`, runs/29); 16 passed and `bist-sim` failed (open, below), so it ended with exit 2.
- The kit's decap cells: the Metal1 rules pass with them as fill, so the
  old reason for plain fill was wrong; plain fill stays until the extra
  rules and LVS have run on a chip filled with them (doc/plan.rst, "Power").

Closed in release 1.1 (runs/27 and runs/28):

- One SDC family for both grades, the core period and uncertainty set by
  each level and by the flow; the level `cagayan_150` with its own design
  file (every bench run and the virus at 6.667 ns) judges the delivered
  layout; the flow lays out and repairs against 6.667 ns.
- The baseline at 6.667 ns of the release 1.0.2 RTL (runs/27) missed in
  three classes and held +0.017 ns in the read-back; each was fixed at its
  cause: the read-back decoded once into a registered one-hot select, the
  queue's read data register without its load enable, the memories' read
  enable held in BIST and the BIST mode timed so (with an assertion that
  every bench run checks), the BIST capture taps delayed, and the last
  repair aimed at +0.15 ns. Every class now keeps more than +0.067 ns at
  150 MHz (table above).
- The IR ECO's loss of margin, traced: the 0.24 ns that it took in
  release 1.0.1 came from rerouted wires and moved clock cells. It now
  keeps every path near a class's worst end and moves no clock cell; its
  worst ends stay within 0.2 ps of the routed chip's at both grades, and
  every class but one within 2 ps (the output FIFO class's 8.0 ps is open).
- `make signoff` signs off the three levels in one run of one build, and
  `make margins-levels` judges every class at both grades (its fixtures
  fail a 10 ps loss and a class under +0.067 ns in CI).

Closed in release 1.0.2 (runs/25 and runs/26):

- The case for mutant 102 no longer depends on one clock pattern. It finds
  the Z delay, the stall's lead and seven fill counts from the pins, compares
  a run with H against one with H', which no reference takes, and starts every
  trial on one link cycle of the edge pattern. It passes on the RTL at 7.299,
  6.667, 5.5 and 8.0 ns and on a scratch copy with one more register in the
  queue read path; it fails the mutant by hand and in sign-off's draw at
  7.299 ns and by hand at 6.667 ns, on both copies.
- Every check that assumes the periods, their ratio or a pipeline length is
  listed in runs/26 with its behaviour at 6.667 ns and on the scratch copy;
  the latency run, which failed on both, now places its reads at 3:1 clocks,
  and `make mutant-104` fails the mutant at both periods.
- CI runs all 17 bench runs at both periods and both mutants by hand at both
  periods, and a run that prints NOT RUN fails.

Closed in release 1.0.1 (runs/22 and runs/24):

- Margins by class of path from named runs: `make margins` reads sign-off's
  timing reports of a level (fails on an unknown row or an end in no class;
  its fixture fails in CI); the tables above, the plan ("Timing budgets")
  and the integration notes give them.
- The ECO's own targets are goals of the ECO level: the worst drop below
  2.0 mV, no cell added, removed or resized, and slack within 2 ps of the
  routed chip. They pass 9 of 9 in the whole run with `--record`, and the
  drop goal fails on the routed layout of the same build (runs/24).
- The latency run's check for mutant 104 no longer hangs on one edge: it
  measures the path latency and the distances between reads from LATENCY,
  works out where a read falls against the last FIFO write, and places a
  held hit's read on that write and one edge after it. It catches 104 by
  hand and in sign-off's draw, and passes from 5.5 to 8.0 ns and on copies
  with one more register in the merge tree, before the FIFO or at the ports
  (runs/22).
- Survivor 102 is caught. A queue read that a full window holds back behind
  a stalled output can meet a newer R on one core edge (`make
  reference-probe` counts such edges in every run), and a case at the end of
  the lateness run fails on the mutant by hand (`make mutant-102`) and in
  sign-off's draw (control 19 of 20, all 29 of 30; runs/22). The
  specification ("Chip-wide reference R") says why the compare is there.
- Tool names stay in tools/: the timing agreement record speaks of the
  router's extraction and timer, and the views fault case's abstract no
  longer carries the tool's generated-by line.
- Releases are named by commit in the table above.

Closed in release 1.0 (runs/14 to runs/23): input pad slew and pad timing,
the DDR output eye (lanes locked and trimmed, runs/20, doc/plan.rst "Output
eye"), flow timing against sign-off (runs/16), the BIST-mode FIFO crossing
(runs/15), the ordering span guard while B is invalid (runs/14), virus
activity bounds, pinout, views, BIST with SDF (runs/18), the IR ECO with maps
before and after (runs/17, 21), the latency statement of the specification
("Data flow"), and the proofs of mutants 16 and 105 (`make mutant-proofs`).
The RTL changed after the freeze at d5ee902 only for a report or a failing
test: the FIFO read capture, the span guard and FORCED count, and the DDR
lane trim cells and `out_clk` pairs.

Open:

- `routing:top_layer` (all three levels): 'tool:' row, tried again with
  signoff 1.6d in the 1.2 run and unchanged. The check counts the 72 signal
  ports, which are the kit's bond pads on TopMetal2. No routed signal wire
  is above Metal5 (wire-length figures), which the floorplan check holds.
  Because of this row the release bars fail and no level is signed off.
- BIST with layout delays fails at 150 MHz at the slow corner (good and
  fault runs): entering BIST, the queue SRAMs' write-port clock mux switches
  on `bist_en` while both clocks run, and the bench's phase gives a 0.34 ns
  pulse on `A_CLK` of queues 4 to 7, under the memory model's 0.40 ns width
  check (doc/design_review.rst, P4). The memories are disabled at that
  moment, but the rule is the memory's. Release 1.1's layout met the same
  phase without a runt; the mux is the same. The fix, a glitch-free switch
  or a tester rule that changes `bist_en` only with `clk_link` stopped, was
  found after the release run had started and is not in 1.2. Because of it
  the `bist-sim` step fails and `make signoff` ends with exit 2.
- The clock moves gain almost nothing: 4 uV at hot2 VDD, and 1 uV lost at hot1 VSS,
  against the same ECO with no move (runs/29). Every clock buffer
  at the worst point of each hot spot clocks a register at its class's
  worst end, so none of those may move under the budget.
- The ECO lowers the drop by only 0.5% (137 MHz) and 0.6% (150 MHz).
- Decap cells are not used: the deck's extra rules and LVS have not been
  run on a chip filled with them, and sign-off measures only static drop.
- The four-state run uses a 137 MHz core clock only.
- The 102 case catches its mutant at 7.299 and 6.667 ns, not at 5.5 or
  8.0 ns (runs/25).
- The bench's own weaknesses found in runs/26: the held-hit latency case does
  not catch a latency monitor that leaves the tree out of its empty test, the
  ordering replays do not sweep the clock phase at 3:1 (the 137 MHz level
  sweeps it on the same RTL), and the virus run's cycle limit would fail a
  correct design below about 4.8 ns.
- Survivors 16 and 105 stay in sign-off's draw when drawn, which cannot
  decide them; `make mutant-proofs` (outside CI) proves both equivalent and
  fails on its broken inputs. No mutant was drawn on the new register lines,
  so the draw says nothing of them; `make revision-fault` covers them.
- Thin but met: DDR hold +0.060 ns at the fast corner.
- The latency run's 104 check rests on assumptions of the design that it
  states (runs/22): a design whose own rule counts the write one edge later
  cannot be told from the mutant, and it fails, not passes, if an
  assumption breaks.
- The BIST and scan-shift scripts read the simulator's timing-check report
  columns; the summary line's form lives with the tools (tools/netlist_sim.mk).

## Documents

- `doc/specification.rst`: function, ordering rules, resets, BIST, unit interfaces
- `doc/interface.rst`: pins, records, SPI and registers, where requests meet
- `doc/plan.rst`: die, floorplan, clocks, output eye, power, budgets
- `doc/design_review.rst`: review cases, their fixes and covering runs
- `doc/integration.rst`: what the board and the tester must provide
- `doc/pinout.rst`: the 88 pads, generated from the layout and checked in CI
- `doc/handoff.rst`: the hand-off views that `make views` builds
- `doc/ordering_model.rst`: the Murphi models of the ordering rules
- `runs/`: the run table (`runs/runs.csv`), sign-off's recorded figures
  (`runs/signoff.csv`) and a record of each run that decided something
- `tools/README.rst`: which tool runs each step, and their versions

## Tools needed

The machine's sign-off command `signoff` judges the design; only SIGNOFF
PASS is signed off. Synthesis, place and route, simulation and equivalence
use the tools named in `tools/README.rst`, together with Verilator, OpenROAD,
Yosys, KLayout, Magic, Netgen and the IHP SG13G2 kit under `$PDK_ROOT`.
`make model` also needs Debian's `rumur`, and `make mutant-proofs` needs
SymbiYosys (`sby`).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage, the flow through placement, the early sign-off run, floorplan, output-noise and pinout checks, equivalence of the placed netlist, and the own checks' fault cases |
| `make signoff` | rebuilds every stage from a clean checkout to the filled GDS, signs off the routed chip at 137 MHz (whole) and at 150 MHz (timing, power, IR), runs the IR ECO from its 137 MHz power-virus map, signs off the ECO layout whole at both grades beside the metal-only rehearsal, judges every class of path (`make margins-levels`), and makes the scan-shift and four-state simulations, the clock report, the IR maps before and after, the BIST run and the views from the ECO layout; every step runs, and `build/signoff_steps.rpt` lists each step's verdict |
| `make eco` | the IR ECO on the routed layout, from the IR map of a whole sign-off run of it |
| `make final` | the routed, trimmed layout and its timing, one session for each mode and corner as sign-off reads it (`make -j 2 timing-report` alone) |
| `make views` | GDS, LEF abstract, Liberty at three corners, netlist, SPEF at three corners and the SDC of each mode (doc/handoff.rst) |
| `make bist-sim` | BIST on the delivered netlist with layout delays at three corners and both grades, with and without a planted memory fault; scan-input timing checks set aside and counted (faults: `make bist-sim-fault`, `make bist-sim-timing-fault`) |
| `make scan-sim` | the scan-shift run through all 8 chains with layout delays at three corners, judging every timing check (fault: `make scan-sim-timing-fault`) |
| `make rehearsal` | the metal-only rehearsal on a copy of the delivered layout and its sign-off (`frozen`, `equiv`) under `signoff/cagayan_metal.toml` |
| `make revision-fault` | the registers run on a copy of the RTL with wrong `REVISION` fields, which must fail (in CI) |
| `make bench` | the bench runs in Verilator (`make sim` in the simulator) |
| `make model` | the Murphi models (outside CI) |
| `make mutant-proofs` | the equivalence proofs of mutants 16 and 105 and their broken cases (outside CI) |
| `make mutant-102`, `make mutant-104` | the lateness or latency run on a copy of the RTL with that mutant, which must fail (in CI) |
| `make bench-speed-grade`, `make mutants-speed-grade` | every bench run, and both mutants by hand, with clk_core at 6.667 ns (in CI); `make bench` and these fail a run that prints NOT RUN |
| `make reference-probe` | the bench runs with a probe in the sort core that counts queue reads meeting a new R (RTL only, outside CI) |
| `make eco-picture` | draws doc/layout.png from the ECO layout |
| `make clock-report` | `clk_core` insertion delay and skew at every corner |
| `make pinout` | writes doc/pinout.rst from the layout |
| `make margins` | worst setup and hold end of each class of path from a sign-off run's timing reports (`MARGINS_LEVEL=cagayan`, `cagayan_eco`, `cagayan_150` or `cagayan_150_routed`) |
| `make margins-levels` | the four tables of a whole run, each 150 MHz class against +0.067 ns and the ECO layout against the routed chip at each grade, class by class, within 10 ps |

# Cagayan

Cagayan is a time-sorting hit concentrator for hybrid timing pixel modules.
Eight front-end column groups send 32-bit hits on 4-bit ports; the chip puts
every hit in time order across the groups and sends it to the board as 24-bit
records on a 16-bit DDR link with a forwarded clock, at 50 Mhit/s sustained.
It is one flat IHP SG13G2 chip of 2.64 mm square with 88 pads and ten
two-port SRAMs. One layout serves two speed grades of the core clock:
137 MHz, the specified one, and 150 MHz.

![Delivered chip after the IR ECO](doc/layout.png)

**Release 1.3 is commit b764521**, which holds the record of its run (runs/31). It is a
base-layer release that removes the cause of release 1.2's failing BIST run: the
link-side clock pins of the ten SRAMs now move between `clk_link` and
`clk_core` through a glitch-free switch, which the BIST controller waits
for (doc/plan.rst, "SRAM test clock switch"). Pads, clocks, modes, die,
limits, grades, the spares and the IR ECO stay as in release 1.2. The change
was first tried in metal alone on the 1.2 layout, from its spare cells, and
missed the clock budget (runs/30), so it went into the base layers, and
`REVISION` reads 0x1300. `make signoff SIGNOFF_FLAGS=--record` ran whole on
a clean checkout of 309ebf7 from an empty build folder (runs/31). The commits
from there to the release change test scripts, CI and one simulation-only
assertion (listed below), the run's records, documents and this README; the
synthesized netlist of the release's RTL is byte-identical to the run's,
so the layout is the run's. The sign-off levels' bench, coverage and
mutant draw read the RTL, in which only that assertion is new; they were
not run again on the release.
All three levels end **SIGNOFF OPEN** on one row, the top-layer count of the bond pads, a 'tool:' row (below): the routed chip with 28 checks passed, each ECO level with 29 and its goals 9 of 9. In `make signoff` the levels, the ECO, the rehearsal and the IR maps passed; `margins-levels` failed on the DDR lanes' 150 MHz margin and on the ECO's 10.7 ps loss in the output FIFO class, and the BIST run and the switch sweep failed on their own scripts' mistakes, since fixed (below), so the target did not end 0.
The chip is not signed off, since only SIGNOFF PASS is.

Four test fixes after the run, in the release (none changes the
synthesized netlist or the layout):

- The BIST run with layout delays expects 2,580 to 2,587 cycles; it still
  expected release 1.2's 2,575 and so failed every run of the release
  (`bist-sim` and its hidden-fault case). On the release layout it then
  passes at three corners and both grades, good and with a planted stuck bit, and its hidden-fault case fails as it should (development build, whose layout is the run's).
- The BIST switch sweep runs both clocks through the first reset, as the
  interface asks, and passes on the release layout (below); the run's
  version stopped the clocks in reset and failed in 25 s.
- An assertion in the SRAM wrapper checks in every bench run that the
  link-side pin follows `clk_core` while the memory's BIST enables are high.
  It fails sign-off's surviving mutant 24 (queue 5's switch without its
  core side) by hand (`make mutant-switch`, in CI).
- The CI fault case of the revision register plants base field 0x14 (it
  planted 0x13, which 1.3 reads, and so could not fail).

CI (`.ci/run`) passed on a clean clone of 8fe44ee (`make ci`, 2,022 s on a loaded machine); the landing's own CI is in the stop record.

## Releases

A release is named by its commit; the repository carries no tags. From
release 1.2 on, the release is the commit that holds its own run's records,
so that a clean `make signoff` of it passes `record`. `REVISION` reads
0x1200 in release 1.2 and 0x1300 in release 1.3 (base layers 0x12 and 0x13,
metal field 0).

| Version | Commit | Routed chip (`cagayan`) | ECO layout (`cagayan_eco`, delivered) | 150 MHz grade (`cagayan_150`, delivered layout) | Release bars | Run record |
|---|---|---|---|---|---|---|
| 1.0 | c18c634 | SIGNOFF OPEN, 28 passed, open: routing | SIGNOFF OPEN, 29 passed, open: routing | - | ECO layout: SIGNOFF FAIL on routing alone, 30 passed | runs/23_release.rst |
| 1.0.1 | 229b0c4 | SIGNOFF OPEN, 29 passed with `record`, open: routing | SIGNOFF OPEN, 29 passed, open: routing (whole run with `--record`); ECO goals 9 of 9 | - | ECO layout: SIGNOFF FAIL on routing alone, 30 passed; goals 9 of 9, `record` passes | runs/24_release_1_0_1.rst |
| 1.0.2 | 64fc6c8 | bench only, layout of 1.0.1; bench, coverage, gatesim, mutants (29 of 30, control 19 of 20) and `record` pass | as 1.0.1, not run again | - | not run again | runs/25_release_1_0_2.rst |
| 1.1 | a0e3597 | SIGNOFF OPEN, 28 passed, open: routing | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | `--release` on the delivered layout at both grades: SIGNOFF FAIL on routing alone, 30 passed each; `record` and goals pass | runs/28_release_1_1.rst |
| 1.2 | 2423710 (run on f867cf4) | SIGNOFF OPEN, 28 passed, open: routing | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | `--release` on the delivered layout at both grades: SIGNOFF FAIL on routing alone, 30 passed each; `record` and goals pass; `make signoff` exit 2 on `bist-sim` alone | runs/29_release_1_2.rst |
| 1.3 | b764521 (run on 309ebf7) | SIGNOFF OPEN, 28 passed, open: routing | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | not run | runs/31_release_1_3.rst |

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
| BIST switch sweep with layout delays at three corners | 7.299 ns | 6.667 ns |
| Scan shift with layout delays at three corners (every check) | 40 ns shift clock | - |
| Metal-only rehearsal (`cagayan_metal`: `frozen`, `equiv`) | grade-free | - |

At 6.667 ns three core periods make one link period to 1 ps, so the ordering
replays meet one clock phase for thousands of cycles (runs/26). The sweep
over clock phases comes from the 137 MHz level, whose ratio is not whole, on
the same RTL. Every bench run passes at 6.667 ns on this RTL (runs/27).

## Targets

Figures come from the whole run of release 1.3, `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of 309ebf7 (runs/31), unless
named.

| Target | Limit | 137 MHz | 150 MHz | Run |
|---|---|---|---|---|
| Core clock, setup at slow, every mode | 0 (137), positive in every class (150) | +0.057 ns (DDR lanes); core classes +0.933 ns or more (ECO layout) | +0.057 ns (DDR lanes); core classes +0.320 ns or more (ECO layout) | `slack`, `make margins-levels` |
| Hold at fast, every mode | 0 | +0.060 ns (DDR lanes), +0.097 ns (scan) | the same | as above |
| DDR output eye | 3 ns setup, 1.5 ns hold, 10 pF | +0.057 / +0.060 ns | the same (`clk_link` only) | as above |
| `clk_core` insertion | 3.5 ns | 2.720 / 1.800 / 1.276 ns (slow / typical / fast, ECO layout, functional mode); 2.759 / 1.800 / 1.276 ns in BIST mode | the same tree | `make clock-report` |
| `clk_core` skew | 0.6 ns | 0.471 / 0.331 / 0.245 ns over every `clk_core` sink in functional mode; 0.510 / 0.331 / 0.245 ns in BIST mode, the switched SRAM pins and the FIFO banks' read capture included | the same tree | as above; sign-off's own `clock_skew_ns` is its widest spread over all modes, scan's among them, where `clk_core` reaches the link registers through their test clock mux |
| Power at the virus | - | 74.42 mW | 76.88 mW | `power` |
| Static IR drop at the virus | 1.6% (2% at 1.25 times) | routed 2.457 mV (0.205%), ECO 2.445 mV (0.204%) | routed 2.653 mV (0.221%), ECO 2.640 mV (0.220%) | `ir`; `make eco-ir-picture` |
| ECO goals: drop below the routed chip's, no cell added, removed or resized, slack within 2 ps | - | 9 of 9: 2.445 mV (at most 2.45), 0 / 0 / 0 cells, +0.057133 / +0.059591 ns (at least 0.0551 / 0.0576) | 9 of 9: 2.640 mV (at most 2.645), 0 / 0 / 0 cells, +0.057133 / +0.059591 ns (at least 0.0551 / 0.0576) | `goals` |
| ECO budget: every class within 10 ps of the routed chip | - | largest loss 10.7 ps (output FIFO class, over the 10 ps; open) | the same | `make margins-levels` |
| Latency, queue read to FIFO write | 9 core cycles | 8 | 8 | `bench` |
| Throughput | 50 Mhit/s | 66.6 Mhit/s backlogged; virus 50.0 Mhit/s | the same | `bench` |
| BIST length | - | 2,580 to 2,587 core cycles from the rise of `bist_en` (2,581 to 2,583 in the bench runs) | the same | `bench` |
| Size | about 31,000 instances | 33,116 placed design instances, beside 2,200 spare and 8 revision cells (below) | the same | flow (`spares.rpt`) |
| Router DRC, antennas, kit DRC, LVS | none | 0 router markers, 0 antennas; kit DRC and LVS pass at every level | the same layout | `routing`, `antenna`, `drc`, `lvs` |

### Margins by class of path

Worst ends of the delivered ECO layout, setup at the slow corner and hold
at the fast one, over func, bist and scan (`make margins-levels`, runs/31).
The 150 MHz column is judged against +0.067 ns; the ECO layout is judged
against the routed chip at each grade, class by class, within 10 ps.

| Class | Setup 150 MHz (ns) | Setup 137 MHz (ns) | Hold (ns) | 150 MHz, release 1.2 |
|---|---|---|---|---|
| Register read-back | +0.876 | +1.489 | +0.195 | +0.979 |
| DDR lanes (`clk_link`) | +0.057 | +0.057 | +0.060 | +0.104 |
| SRAM reads | +0.320 | +0.933 | +0.171 | +0.215 |
| Port receivers and queue writes | +0.740 | +1.353 | +0.172 | +0.384 |
| Merge tree, windows and coder | +0.609 | +1.222 | +0.198 | +0.724 |
| BIST controller | +0.730 | +1.343 | +0.174 | +0.548 |
| Reset recovery and removal | +0.614 | +1.227 | +0.311 | +0.754 |
| Input ports | +0.779 | +1.411 | +2.616 | +0.647 |
| Output FIFO, packer and link side | +0.995 | +1.608 | +0.160 | +1.272 |
| SRAM inputs | +1.530 | +2.143 | +0.136 | +1.755 |
| Clock gate enables | +1.695 | +2.308 | +0.464 | +2.561 |
| Scan mode (40 ns test clock) | +0.456 | +0.456 | +0.097 | +2.848 |
| Other outputs (`spi_miso`, BIST flags) | +2.935 | +4.180 | +1.942 | +3.300 |
| Synchronizers, bridges, resets | +4.071 | +4.684 | +0.144 | +3.950 |
| Crossings under one core period | +4.334 | +4.966 | no hold check | +4.893 |

Every class but the DDR lanes keeps more than +0.067 ns at 150 MHz, and
the core classes keep +0.320 ns or more. The DDR lanes' +0.057 ns is under
that margin (open, below). The scan class fell from +2.848 to +0.456 ns: its
worst end is now the scan input of chain 4 (`port4_data[0]`) at a
falling-edge register of the output link, which has half the 40 ns test
period less the tester's 16 ns, and the new placement put that chain's
first register farther from its pad. The ECO layout loses 10.7 ps in the output FIFO class against the routed chip at both grades, over the 10 ps that `make margins-levels` allows (open, below); its worst ends equal the routed chip's.

### What release 1.3 cost against release 1.2

| | Release 1.2 | Release 1.3 | Change |
|---|---|---|---|
| Routed cell area | 683,515 um2 | 698,188 um2 | +14,673 um2 (+2.1%) |
| Design instances, placed / routed | 32,448 / 37,878 | 33,116 / 39,583 | +668 / +1,705; the switch itself is 30 cells and 7 flops, and the design-rule repair at global route adds most of the rest |
| Power at the virus, 137 / 150 MHz | 74.31 / 76.77 mW | 74.42 / 76.88 mW | +0.11 mW each |
| Routed worst drop, 137 / 150 MHz | 2.261 / 2.439 mV | 2.457 / 2.653 mV | +0.20 / +0.21 mV, 0.20 to 0.22% of the supply |
| Worst setup, DDR lanes | +0.104 ns | +0.057 ns | -47 ps (lane 1) |
| Worst hold, DDR lanes | +0.060 ns | +0.060 ns | 0 |
| Worst core class at 150 MHz | +0.215 ns (SRAM reads) | +0.320 ns (SRAM reads) | +105 ps |
| `clk_core` skew, slow, functional / BIST mode | 0.494 ns / not measured | 0.471 / 0.510 ns | BIST mode now measured |
| BIST length | 2,575 core cycles | 2,580 to 2,587 | the switch's entry |

The new placement put DDR lane 1's launch on a different leaf of the DDR
clock than `out_clk`'s select, 50 ps later at the slow corner, and the lane
trim cannot move a lane earlier than its shortest cells. Lane 1's setup is
therefore +0.057 ns, under the project's own +0.067 ns class margin at
150 MHz, which `make margins-levels` holds every class to (open, below).

## Spare cells and the revision register

The flow places 110 clusters of spare cells before the clock tree: one on
each point of a 200 um grid over the core, moved off the SRAMs to the
nearest free rows, and 10 more beside the cells that were farthest from any
cluster. Every logic cell of the routed chip then lies within 133.9 um of a
cluster (`spares.rpt`, which fails beyond 150 um). Release 1.2 had 108
clusters and 135.3 um. Each cluster holds two
`inv_1`, an `inv_4`, a `buf_2`, two `nand2_1`, two `nor2_1`, an `a21oi_1`,
an `o21ai_1`, an `xor2_1`, an `xnor2_1`, a `mux2_1`, two `dfrbpq_1` flops
with reset, and the four tie-low and one tie-high cells that hold its
inputs. That serves a change of some tens of gates and a few registers
anywhere in the core from the clusters around it, and costs 4.1% of the
cell area (doc/plan.rst, "Spare cells and metal revisions").

| Instances (placed) | Count | Share |
|---|---|---|
| Design, against the estimate of about 31,000 | 33,116 | 93.7% |
| Spare cells in 110 clusters | 2,200 | 6.2% |
| Revision tie pairs (metal field) | 8 | 0.02% |

The routed chip has 39,583 design instances once the clock tree, repairs
and antenna diodes are in. The spare flops' clock pins are tied low, so
they add no clock power, insertion or skew; a change that uses one joins
its clock pin to the nearest leaf of the tree in metal. The spare flops
stay out of the scan chains, and the 2,200 spare cells, tied at every input and open
at every output, are untestable by design and outside the scan coverage.
Every stage keeps the spares and the revision cells locked and
dont_touch, the IR ECO included, and fill goes round them.

`REVISION` (0x0A) reads 0x1300: the base field 0x13 comes from the RTL,
and the metal field (bits 3:0) from four tie pairs beside the register
read-back. `make rehearsal` flips bit 0 on a copy of the delivered layout in
metal and vias alone, routing it from its tie-high cell through the two
small inverters of the nearest cluster, and judges it with
`signoff/cagayan_metal.toml`, kept for the next metal-only change:
`frozen` with the base layers kept passes (0 changes to cells, places or
fill), and `equiv` against the RTL synthesized with the metal field at 1
passes (whole run of release 1.3: bit 0 through `spare_04_08_inv_1_0` and `_1`, five nets routed again on Metal1 to Metal3 and Via1 to Via2; `frozen` 5 of 5 and `equiv` pass). In release 1.2 the same flip on a routed layout failed
`equiv` against the unchanged RTL, on `u_register_file.other_value[0]`, as
it should (runs/29).

## The IR ECO

The ECO adds TopMetal straps and via stacks at the five hot spots of the
137 MHz virus map. It may spread the clock buffers there whose sinks, and
their driver's sinks, all lie 50 ps or more above their class's worst end
at both grades; in release 1.3 none qualifies, so it moves no cell. It cuts
no net that reaches more than 20 um beyond its patch and keeps new metal
1 um from the wires of every path near its class's worst. Drop at the
137 MHz virus, routed chip against ECO layout (`make eco-ir-picture`,
runs/31):

| Patch | VDD (mV) | VSS (mV) |
|---|---|---|
| hot1 | 2.136 -> 2.127 | 2.457 -> 2.445 |
| hot2 | 1.752 -> 1.750 | 1.968 -> 1.939 |
| hot3 | 1.700 -> 1.663 | 1.975 -> 1.969 |
| hot4 | 1.687 -> 1.683 | 2.050 -> 2.040 |
| hot5 | 1.709 -> 1.704 | 1.868 -> 1.855 |

The worst drop of the ECO layout, 2.445 mV, lies above the picture's scale
top of 2.4 mV (kept from release 1.2), so its hottest point saturates.

## Closed and open

Closed in release 1.3 (runs/30 and runs/31):

- The SRAMs' test clock switch: each of the ten link-side clock pins now
  passes two integrated clock gates and an OR, under a shared control that
  moves one side only once the other has stopped and said so through a
  two-flop synchronizer of the moving side's clock; the BIST controller
  starts only once every SRAM is on `clk_core` and keeps its select until it
  has lowered `BIST_EN`, and the memories and the hit path stay held until
  the SRAMs are back on `clk_link`. The modes' constraints stop one side
  each (assertions in every bench run), the gates' enables are timed in the
  mode where they are free, and the two new crossings are synchronizers.
- The metal-only study (runs/30): built from 78 spare cells on the 1.2
  layout, the switch missed the budget (BIST-mode `clk_core` skew 1.370 ns,
  insertion 3.514 ns at queue 0), so the change went into the base layers.
- The BIST switch sweep (`make bist-switch-sweep`, a step of `make
  signoff`): BIST entry and exit with layout delays at three corners and
  both grades, swept over the phase of `clk_link` in steps of a quarter of
  the SRAM's width rule within reach of every `clk_link` edge at the pins,
  with a reset of the core, the link and both in the march and in each
  switch. On the 1.2 netlist it fails on the `clk_core` remainder at
  150 MHz and on cut `clk_link` pulses at 137 MHz (`make
  bist-switch-sweep-fault`, 920 runs, 7 min). On the 1.3 layout it passes 2,706 runs with every timing check holding and no SRAM clock pulse under 4.24 ns high or 2.07 ns low (the sweep of 71af4fb on the development build, whose layout is byte-identical to the release run's; the run's own step, with the sweep of 309ebf7, failed, below).
- `make clock-report` measures `clk_core` in BIST mode too, where the
  switched pins and the FIFO banks' read capture take it.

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
  signoff 1.6d in the 1.3 run and unchanged. The check counts the 72 signal
  ports, which are the kit's bond pads on TopMetal2. No routed signal wire
  is above Metal5 (wire-length figures), which the floorplan check holds.
  Because of this row the release bars fail and no level is signed off.
- `make signoff` of 309ebf7 did not end 0. Its steps (`build/signoff_steps.rpt`): the three levels, the ECO, the rehearsal, both IR maps, the clock report, the four-state and scan-shift runs passed; `margins-levels` failed on the DDR lanes' margin at 150 MHz and on the output FIFO class's 10.7 ps loss in the ECO (both below); `bist-sim` and its hidden-fault case failed because the script still expected release 1.2's BIST length, and the switch sweep because its bench stopped the clocks in reset (both fixed after the run and passed on the same layout, above). The hand-off views passed, and the whole run took 9,424 s. `--release` was not run on 1.3.
- The IR ECO costs the output FIFO class 10.7 ps of setup at both grades (from +1.006 to +0.995 ns at 150 MHz), over the 10 ps budget of `make margins-levels`; not traced.
- DDR lanes at +0.057 ns of setup (lane 1) are under the project's
  +0.067 ns class margin at 150 MHz, so `make margins-levels` fails on that
  class at both grades. Lane 1's launch stands on another leaf of the DDR
  clock than `out_clk`'s select, 50 ps later; a fix would put the lanes and
  `out_clk`'s select on leaves balanced to each other, in the DDR leaf
  builder, and needs a new base-layer run.
- The sweep's mid-run resets release at times chosen off both clocks'
  edges, and each reset case asserts at one point of the `clk_core` cycle.
- The IR ECO moves no clock cell in release 1.3 and lowers the drop by
  only 0.5% at both grades.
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
- The switch's gates were left free to the repairs: four queues' ORs came
  out as `or2_1` where the RTL has `or2_2`.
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
| `make signoff` | rebuilds every stage from a clean checkout to the filled GDS, signs off the routed chip at 137 MHz (whole) and at 150 MHz (timing, power, IR), runs the IR ECO from its 137 MHz power-virus map, signs off the ECO layout whole at both grades beside the metal-only rehearsal, judges every class of path (`make margins-levels`), and makes the scan-shift and four-state simulations, the clock report, the IR maps before and after, the BIST run, the BIST switch sweep and the views from the ECO layout; every step runs, and `build/signoff_steps.rpt` lists each step's verdict |
| `make eco` | the IR ECO on the routed layout, from the IR map of a whole sign-off run of it |
| `make final` | the routed, trimmed layout and its timing, one session for each mode and corner as sign-off reads it (`make -j 2 timing-report` alone) |
| `make views` | GDS, LEF abstract, Liberty at three corners, netlist, SPEF at three corners and the SDC of each mode (doc/handoff.rst) |
| `make bist-sim` | BIST on the delivered netlist with layout delays at three corners and both grades, with and without a planted memory fault; scan-input timing checks set aside and counted (faults: `make bist-sim-fault`, `make bist-sim-timing-fault`) |
| `make bist-switch-sweep` | BIST entry and exit on the delivered netlist with layout delays at three corners and both grades, swept over the phase of `clk_link` and with resets in the march and in each switch; every memory timing check judged (fault: `make bist-switch-sweep-fault BASE_LAYOUT=... BASE_VIEWS_DIR=...` on a release 1.2 netlist and its views) |
| `make switch-study SWITCH_START=...` | the metal-only switch study's stage on a release 1.2 delivered DEF (runs/30) |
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
| `make clock-report` | `clk_core` insertion delay and skew at every corner, in functional and in BIST mode |
| `make pinout` | writes doc/pinout.rst from the layout |
| `make margins` | worst setup and hold end of each class of path from a sign-off run's timing reports (`MARGINS_LEVEL=cagayan`, `cagayan_eco`, `cagayan_150` or `cagayan_150_routed`) |
| `make margins-levels` | the four tables of a whole run, each 150 MHz class against +0.067 ns and the ECO layout against the routed chip at each grade, class by class, within 10 ps |

# Cagayan

Cagayan is a time-sorting hit concentrator for hybrid timing pixel modules.
Eight front-end column groups send 32-bit hits on 4-bit ports; the chip puts
every hit in time order across the groups and sends it to the board as 24-bit
records on a 16-bit DDR link with a forwarded clock, at 50 Mhit/s sustained.
It is one flat IHP SG13G2 chip of 2.64 mm square with 88 pads and ten
two-port SRAMs. One layout serves two speed grades of the core clock:
137 MHz, the specified one, and 150 MHz.

![Release 1.7.1's layout after the IR ECO (whole run of a04f15e)](doc/layout.png)

**Release 1.7.1** was built and judged by `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of a04f15e from an empty build
folder (runs/39). The run ended with exit 2 after 9,595 s (2 h 40 min, the
three levels side by side): 19 of its 20 steps passed, and `make
margins-levels` failed (below). `cagayan` is SIGNOFF OPEN with 28 checks
passed, and `cagayan_eco` and `cagayan_150` are SIGNOFF OPEN with 29 each,
their ECO goals 9 of 9. At every level the one open item is the routing
'tool:' row (below), so no level is signed off, as in releases 1.4 to 1.7.
`make ci` passed on a clean clone of 1da6a48 in 4,324 s (`.ci/run`, four
jobs, beside the whole run).

Release 1.7.1 keeps release 1.7's RTL, synthesis and routed layout, which
the run rebuilt byte for byte, and builds the IR ECO again (`REVISION`
still reads 0x1700). Release 1.7's ECO missed its own per-patch checks at
hot3 and hot4 VDD, since its new straps there reached no Metal1 rail near
the hot cells. The ECO now narrows a via stack, or moves its strap up to
12 um, to pass the protected wires, and keeps 0.3 um from them in place of
1 um (below, "The IR ECO").

- Worst drop at the virus, routed chip to ECO layout: 2.291 to 2.260 mV at
  137 MHz and 2.467 to 2.433 mV at 150 MHz (release 1.7: 2.286 and 2.461).
  Every patched net falls, by 4 to 148 uV in sign-off's map, and `make
  eco-estimate` and `make eco-ir-picture` pass.
- The ECO takes 19.5 ps from the merge tree, windows and coder class at
  both grades, against its budget of 10 ps, so `make margins-levels` fails.
  The class keeps +0.840 ns at 137 MHz and +0.227 ns at 150 MHz. This is a
  listed miss (below, "Closed and open").
- Sign-off's bench now holds the `tree_floor` case, at the end of the
  review run.
- Documents: the ordering model's results table parses again, and `make
  check-docs` (in CI) fails any document that docutils cannot parse
  without a warning.

The ECO and the metal-only rehearsal run on this layout. The one
metal-only script that it does not use, the SRAM clock switch study, stays
in the tree outside the build and CI and runs at release 1.2's commit
2423710 (`make switch-study`, runs/30).

The commits after the run add only this README, runs/39, the run table
rows, sign-off's recorded figures (`runs/signoff.csv`) and the pictures.

Release 1.7 (run of db97222, record ddc5331, runs/38) mended the span guard
(design review P14): each queue's blocks are numbered with the pointers'
wrap bit, eight a queue over two laps, so hits sent in time order are kept
while a deep backlog drains. `deep_backlog` loses up to 1,311 hits on
release 1.6.1 and none since, and `make mutant-lap` (in CI) must fail it.

Release 1.6.1 (run of 29d65e3, record 98e84f2, runs/37) kept release 1.6's
RTL and base layers and laid the core ring's loops 5 um apart for the kit's
TM2.bR (design review P13); sign-off's `drc` has since run the project's
wide-line deck (`signoff/decks/wide_space.drc`), which fails release 1.6's
layout on `own/wide_space/TM2.bR` and passes release 1.6.1's and this one.
Release 1.6 (run of 9fb4eac, record 7dbd1eb, runs/36) mended the guard's
start and its first backlog case (P11, P12); its layout is withdrawn.

## Releases

A release is named by its commit; the repository carries no tags. From
release 1.2 on, the release is the commit that holds its own run's records,
so that a clean `make signoff` of it passes `record`. `REVISION` reads
0x1200, 0x1300, 0x1400, 0x1500, 0x1600 and 0x1700 in releases 1.2 to 1.7
(base layers 0x12 to 0x17, metal field 0), and 0x1600 and 0x1700 in
releases 1.6.1 and 1.7.1, which keep the base layers before them.

| Version | Commit | Routed chip (`cagayan`) | ECO layout (`cagayan_eco`, delivered) | 150 MHz grade (`cagayan_150`, delivered layout) | Release bars | Run record |
|---|---|---|---|---|---|---|
| 1.0 | c18c634 | SIGNOFF OPEN, 28 passed, open: routing | SIGNOFF OPEN, 29 passed, open: routing | - | ECO layout: SIGNOFF FAIL on routing alone, 30 passed | runs/23_release.rst |
| 1.0.1 | 229b0c4 | SIGNOFF OPEN, 29 passed with `record`, open: routing | SIGNOFF OPEN, 29 passed, open: routing (whole run with `--record`); ECO goals 9 of 9 | - | ECO layout: SIGNOFF FAIL on routing alone, 30 passed; goals 9 of 9, `record` passes | runs/24_release_1_0_1.rst |
| 1.0.2 | 64fc6c8 | bench only, layout of 1.0.1; bench, coverage, gatesim, mutants (29 of 30, control 19 of 20) and `record` pass | as 1.0.1, not run again | - | not run again | runs/25_release_1_0_2.rst |
| 1.1 | a0e3597 | SIGNOFF OPEN, 28 passed, open: routing | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | `--release` on the delivered layout at both grades: SIGNOFF FAIL on routing alone, 30 passed each; `record` and goals pass | runs/28_release_1_1.rst |
| 1.2 | 2423710 (run on f867cf4) | SIGNOFF OPEN, 28 passed, open: routing | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | `--release` on the delivered layout at both grades: SIGNOFF FAIL on routing alone, 30 passed each; `record` and goals pass; `make signoff` exit 2 on `bist-sim` alone | runs/29_release_1_2.rst |
| 1.3 | b764521 (run on 309ebf7) | SIGNOFF OPEN, 28 passed, open: routing | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | not run | runs/31_release_1_3.rst |
| 1.4, first layout (withdrawn) | be0871d (run on 62f302e) | SIGNOFF OPEN, 28 passed, open: routing | stopped part way: 14 passed, open: routing, none failed; goals not judged | stopped part way: 24 passed, none failed; goals not judged | not run; `eco` step failed on the BIST-mode clock skew | runs/32_release_1_4.rst |
| 1.4 | bdaeecf (run on e7ea957, moved to b1c11fc during the run) | SIGNOFF OPEN, 27 passed, open: routing; `lock` not applicable in the run (passed alone after it) | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | not run | runs/33_release_1_4_layout.rst |
| 1.5, first run (not delivered) | run on 718acae, moved to a530d42 during the run | SIGNOFF FAIL, 27 passed, failed: gatesim (a bench case, since mended), open: routing | SIGNOFF FAIL, 28 passed, failed: gatesim, open: routing; ECO goals 9 of 9 | SIGNOFF FAIL, 28 passed, failed: gatesim, open: routing; ECO goals 9 of 9 | not run; `eco-ir-picture` failed at two patches | runs/34_release_1_5.rst |
| 1.5 | 2411d8f (run on d530d5f) | SIGNOFF OPEN, 28 passed, open: routing | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | `--release` on the delivered layout at both grades, on the run's build: SIGNOFF FAIL on routing alone, 30 passed each; `record` and goals pass; all 19 steps of `make signoff` pass | runs/35_release_1_5_eco.rst |
| 1.6 | 7dbd1eb (run on 9fb4eac, moved to 45fd795 during the run); layout withdrawn, it breaks TM2.bR | SIGNOFF OPEN, 28 passed, open: routing | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | not run; all 19 steps of `make signoff` pass | runs/36_release_1_6.rst |
| 1.6.1 | 98e84f2 (run on 29d65e3) | SIGNOFF OPEN, 28 passed, open: routing | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | not run; all 19 steps of `make signoff` pass | runs/37_release_1_6_1.rst |
| 1.7 | ddc5331 (run on db97222) | SIGNOFF OPEN, 28 passed, open: routing | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | not run; 18 of 20 steps of `make signoff` pass, `eco-estimate` and `eco-ir-picture` fail | runs/38_release_1_7.rst |
| 1.7.1 | this tree's record commit (run on a04f15e) | SIGNOFF OPEN, 28 passed, open: routing | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | not run; 19 of 20 steps of `make signoff` pass, `margins-levels` fails | runs/39_release_1_7_1.rst |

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
| `make ci`: all 30 bench runs, the in-order, `late_start`, `backlog_drain`, `deep_backlog` and `tree_floor` runs at window depth 12, mutants 102 and 104 by hand | `make bench`, `make bench-depth12`, `make mutant-102`, `make mutant-104` | `make bench-speed-grade`, `make bench-depth12`, `make mutants-speed-grade` |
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

Figures come from the whole run of release 1.7.1, `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of a04f15e (runs/39), unless
named.

| Target | Limit | 137 MHz | 150 MHz | Run |
|---|---|---|---|---|
| Core clock, setup at slow, every mode | 0 (137), positive in every class (150) | +0.116 ns (DDR lanes); core classes +0.840 ns or more (ECO layout) | +0.116 ns (DDR lanes); core classes +0.227 ns or more (ECO layout) | `slack`, `make margins-levels` |
| Hold at fast, every mode | 0 | +0.050 ns (DDR lanes), +0.102 ns (scan) | the same | as above |
| DDR output eye | 3 ns setup, 1.5 ns hold, 10 pF | +0.116 / +0.050 ns | the same (`clk_link` only) | as above |
| `clk_core` insertion | 3.5 ns | 2.661 / 1.764 / 1.252 ns (slow / typical / fast, ECO layout) in functional mode, 2.663 / 1.764 / 1.252 ns in BIST mode | the same tree | `make clock-report` |
| `clk_core` skew | 0.6 ns | 0.498 / 0.352 / 0.259 ns over every `clk_core` sink in functional mode, 0.500 / 0.352 / 0.259 ns in BIST mode (the switched SRAM pins and the FIFO banks' read capture included) | the same tree | as above; sign-off's `clocks` passes, its `clock_skew_ns` being its widest spread over all modes, scan's among them, where `clk_core` reaches the link registers through their test clock mux |
| Power at the virus | - | 77.36 mW routed and ECO layout | 79.94 mW routed, 79.95 mW ECO layout | `power` |
| Static IR drop at the virus | 1.6% (2% at 1.25 times) | routed 2.291 mV (0.191%), ECO 2.260 mV (0.188%) | routed 2.467 mV (0.206%), ECO 2.433 mV (0.203%) | `ir`, `make eco-ir-picture` |
| ECO goals: drop below the routed chip's, no cell added, removed or resized, slack within 2 ps | - | 9 of 9 pass in `cagayan_eco`: 2.260 mV (at most 2.290), no cell added, removed or resized, +0.1157 / +0.0496 ns (at least 0.1138 / 0.0477) | 9 of 9 pass in `cagayan_150`: 2.433 mV (at most 2.466), the same cells and slack | `goals` |
| ECO budget: every class within 10 ps of the routed chip | - | `make margins-levels` fails: the merge tree, windows and coder class loses 19.5 ps; every other class less than 5 ps | the same | `make margins-levels` |
| Latency, queue read to FIFO write | 9 core cycles | 8 | 8 | `bench` |
| Throughput | 50 Mhit/s | 66.6 Mhit/s backlogged; virus 50.0 Mhit/s | the same | `bench` |
| BIST length | - | 2,586 to 2,587 core cycles with layout delays (runs/38; release 1.7.1's run passes at three corners and both grades) | the same | `make bist-sim` |
| Size | about 31,000 instances | 40,703 placed design instances, beside 2,280 spare and 8 revision cells (below) | the same | flow (`spares.rpt`) |
| Router DRC, antennas, kit DRC, LVS | none | 0 router markers, 0 antennas; kit DRC, the own wide-line deck and LVS pass on the routed chip and on the ECO layout | the same layout | `routing`, `antenna`, `drc`, `lvs` |

### Margins by class of path

Worst ends of the ECO layout, setup at the slow corner and hold at the fast
one, over func, bist and scan (`make margins-levels`, runs/39). The 150 MHz
column is judged against +0.067 ns; the ECO layout is judged against the
routed chip at each grade, class by class, within 10 ps.

| Class | Setup 150 MHz (ns) | Setup 137 MHz (ns) | Hold (ns) | 150 MHz, release 1.7 |
|---|---|---|---|---|
| Register read-back | +0.870 | +1.483 | +0.203 | +0.870 |
| DDR lanes (`clk_link`) | +0.116 | +0.116 | +0.050 | +0.116 |
| SRAM reads | +0.253 | +0.866 | +0.180 | +0.253 |
| Port receivers and queue writes | +0.375 | +0.988 | +0.177 | +0.375 |
| Merge tree, windows and coder | +0.227 | +0.840 | +0.158 | +0.240 |
| BIST controller | +0.335 | +0.948 | +0.177 | +0.335 |
| Reset recovery and removal | +0.295 | +0.908 | +0.325 | +0.295 |
| Input ports | +0.441 | +1.073 | +2.740 | +0.441 |
| Output FIFO, packer and link side | +1.044 | +1.657 | +0.147 | +1.004 |
| SRAM inputs | +1.325 | +1.938 | +0.152 | +1.325 |
| Clock gate enables | +1.962 | +2.575 | +0.456 | +1.962 |
| Scan mode (40 ns test clock) | +2.857 | +2.857 | +0.102 | +2.857 |
| Other outputs (`spi_miso`, BIST flags) | +3.369 | +4.614 | +1.958 | +3.368 |
| Synchronizers, bridges, reference tracker and resets | +0.547 | +0.547 | +0.143 | +0.547 |
| Crossings under one core period | +4.658 | +5.290 | no hold check | +4.637 |

Every class keeps more than +0.067 ns at 150 MHz. The core classes keep
+0.227 ns or more (the merge tree, windows and coder, 13 ps less than in
release 1.7's ECO layout, since the new ECO takes 19.5 ps there), and the
DDR lanes +0.116 ns. The DDR lanes' hold, at +0.050 ns, is the chip's
thinnest hold margin. The class that holds the span guard's link-side logic
keeps +0.547 ns (release 1.6.1: +1.362 ns): its compare trees over eight
blocks a queue are one level deeper since release 1.7.

### What release 1.7.1 changed against release 1.7

| | Release 1.7 | Release 1.7.1 |
|---|---|---|
| RTL, synthesis, routed layout | - | the same, byte for byte |
| IR ECO: rail stacks past protected wires | grid stack only, 1 um halo | narrow stacks, straps moved up to 12 um, 0.3 um halo |
| ECO stacks narrowed / left out at protected wires | 0 / 367 | 159 / 195 |
| Nets routed again by the ECO | 9 | 161 |
| Worst drop, routed -> ECO, 137 / 150 MHz | 2.291 -> 2.286 / 2.467 -> 2.461 mV | 2.291 -> 2.260 / 2.467 -> 2.433 mV |
| `make eco-estimate`, `make eco-ir-picture` | fail at hot3 and hot4 VDD | pass |
| Largest class loss to the ECO | 8.7 ps (output FIFO class) | 19.5 ps (merge tree class), `make margins-levels` fails |
| `clk_core` skew, slow, functional / BIST mode | 0.490 / 0.500 ns | 0.498 / 0.500 ns |
| BIST switch sweep | 2,451 runs pass | 2,361 runs pass |

### What release 1.7 changed against release 1.6.1

| | Release 1.6.1 | Release 1.7 |
|---|---|---|
| Span guard queue blocks | four a queue, one minimum across laps | eight a queue, one per block and lap |
| `deep_backlog` (nine trials, both grades, depths 5 and 12) | up to 1,311 hits lost, seven trials fail | none lost |
| Cells at synthesis (sign-off's count) | 30,881 | 33,567 |
| Routed cell area | 758,323 um2 | 807,359 um2 |
| Design instances, placed / routed | 37,724 / 43,039 | 40,703 / 46,524 |
| Spare clusters, farthest logic cell | 101, 140.5 um | 114, 139.2 um |
| Power at the virus, 137 / 150 MHz (routed) | 76.53 / 79.09 mW | 77.36 / 79.94 mW |
| Worst drop, routed -> ECO, 137 / 150 MHz | 2.359 -> 2.348 / 2.542 -> 2.531 mV | 2.291 -> 2.286 / 2.467 -> 2.461 mV |
| Worst setup / hold, DDR lanes | +0.11155 / +0.04908 ns | +0.11571 / +0.04961 ns |
| `clk_core` skew, slow, functional / BIST mode | 0.471 / 0.471 ns | 0.490 / 0.500 ns |
| BIST length with layout delays | 2,583 to 2,587 core cycles | 2,586 to 2,587 |
| BIST switch sweep | 2,500 runs pass | 2,451 runs pass |
| `REVISION` | 0x1600 | 0x1700 |

### What release 1.6.1 changed against release 1.6

| | Release 1.6 | Release 1.6.1 |
|---|---|---|
| Core ring: loop spacing, outer loop to the pads | 4 um, 17 um | 5 um, 16 um |
| TM2.bR pairs on the ECO layout (own deck) | 2 | 0 |
| Cells and their places, routed and ECO layouts | - | the same |
| Worst setup / hold, DDR lanes | +0.11216 / +0.04907 ns | +0.11155 / +0.04908 ns |
| Power, worst drop (routed and ECO, both grades) | 76.53 / 79.09 mW, 2.359 -> 2.348 / 2.542 -> 2.531 mV | the same |
| BIST length with layout delays | 2,583 to 2,586 core cycles | 2,583 to 2,587 |
| BIST switch sweep | 2,554 runs pass | 2,500 runs pass |

### What release 1.6 changed against release 1.5

| | Release 1.5 | Release 1.6 | Change |
|---|---|---|---|
| Cells at synthesis (sign-off's count) | 27,911 | 30,881 | +2,970 (+10.6%), the queue blocks of the span guard |
| Routed cell area | 720,311 um2 | 758,323 um2 | +38,012 um2 (+5.3%) |
| Design instances, placed / routed | 34,458 / 40,618 | 37,724 / 43,039 | +3,266 / +2,421 |
| Spare clusters, farthest logic cell | 113, 137.0 um | 101, 140.5 um | the grid's clusters fall on a new placement |
| Power at the virus, 137 / 150 MHz (routed) | 74.76 / 77.22 mW | 76.53 / 79.09 mW | +1.77 / +1.87 mW |
| Routed worst drop, 137 / 150 MHz | 2.266 / 2.442 mV | 2.359 / 2.542 mV | +0.093 / +0.100 mV |
| Worst setup, DDR lanes | +0.099 ns | +0.112 ns | +13 ps |
| Worst hold, DDR lanes | +0.045 ns | +0.049 ns | +4 ps |
| `clk_core` skew, slow, functional / BIST mode | 0.471 / 0.471 ns | 0.471 / 0.471 ns | none |

## Spare cells and the revision register

The flow places 114 clusters of spare cells before the clock tree: one on
each point of a 200 um grid over the core, moved off the SRAMs to the
nearest free rows, and more beside the cells that were farthest from any
cluster. Every logic cell of the routed chip then lies within 139.2 um of a
cluster (`spares.rpt`, which fails beyond 150 um). Release 1.6.1 had 101
clusters and 140.5 um. Each cluster holds two
`inv_1`, an `inv_4`, a `buf_2`, two `nand2_1`, two `nor2_1`, an `a21oi_1`,
an `o21ai_1`, an `xor2_1`, an `xnor2_1`, a `mux2_1`, two `dfrbpq_1` flops
with reset, and the four tie-low and one tie-high cells that hold its
inputs. That serves a change of some tens of gates and a few registers
anywhere in the core from the clusters around it, and takes 5.30% of the
placed instances' share that `spares.rpt` gives (doc/plan.rst, "Spare cells
and metal revisions").

| Instances (placed) | Count | Share |
|---|---|---|
| Design, against the estimate of about 31,000 | 40,703 | 94.7% |
| Spare cells in 114 clusters | 2,280 | 5.3% |
| Revision tie pairs (metal field) | 8 | 0.02% |

The routed chip has 46,524 design instances once the clock tree, repairs
and antenna diodes are in. The spare flops' clock pins are tied low, so
they add no clock power, insertion or skew; a change that uses one joins
its clock pin to the nearest leaf of the tree in metal. The spare flops
stay out of the scan chains, and the 2,280 spare cells, tied at every input and open
at every output, are untestable by design and outside the scan coverage.
Every stage keeps the spares and the revision cells locked and
dont_touch, the IR ECO included, and fill goes round them.

`REVISION` (0x0A) reads 0x1700: the base field 0x17 comes from the RTL,
and the metal field (bits 3:0) from four tie pairs beside the register
read-back. `make rehearsal` flips bit 0 on a copy of the delivered layout in
metal and vias alone, routing it from its tie-high cell through the two
small inverters of the nearest cluster, and judges it with
`signoff/cagayan_metal.toml`, kept for the next metal-only change:
`frozen` with the base layers kept passes (0 changes to cells, places or
fill), and `equiv` against the RTL synthesized with the metal field at 1
passes (whole run of a04f15e: `frozen` and `equiv` pass). In release 1.2 the same flip on a routed layout failed
`equiv` against the unchanged RTL, on `u_register_file.other_value[0]`, as
it should (runs/29).

## The IR ECO

The ECO adds TopMetal straps and via stacks of both nets at the patches of
the 137 MHz virus map's hot spots, five on release 1.7's layout. A patch's
patched nets are those with a hot spot in it. The drop peaks along the
Metal1 rails that feed the hot cells, so a new strap helps only through
stacks on those rails. Where the grid's 6 um stack would cut a protected
wire, the ECO tries a narrow one of six or three cuts a level, slid across
the strap, and it moves a patched net's strap up to 12 um off its midpoint
to where the most rails near the spot take a stack. It keeps new metal
0.3 um from protected wires and cuts no net that reaches more than 20 um
beyond its patch. It may spread the clock buffers there whose sinks, and
their driver's sinks, all lie 50 ps or more above their class's worst end
at both grades; on this layout it moves one buffer of the third patch by
16.3 um. `make eco-estimate`, a step of `make signoff` after the ECO,
analyses the ECO layout as sign-off does, from the routed chip's cell
powers, and needs every patched net 2 uV or more below its drop before.
Drop at the 137 MHz virus, routed chip against ECO layout (`make
eco-ir-picture`, whole run of a04f15e, runs/39):

| Patch | VDD (mV) | VSS (mV) |
|---|---|---|
| hot1 | 2.101 -> 2.069 | 2.291 -> 2.260 |
| hot2 | 1.942 -> 1.927 | 2.260 -> 2.256 |
| hot3 | 1.870 -> 1.860 | 2.066 -> 2.056 |
| hot4 | 1.796 -> 1.790 | 1.894 -> 1.869 (not patched) |
| hot5 | 1.574 -> 1.535 (not patched) | 2.034 -> 1.886 |

The worst point, hot1 VSS, falls by 31 uV at 137 MHz, and the worst drop
at 150 MHz by 34 uV (2.467 to 2.433 mV); the ECO levels' goals pass. The
ECO routes 161 nets again (release 1.7: 9), and the merge tree, windows
and coder class loses 19.5 ps at both grades, so `make margins-levels`
fails (runs/39). The routed chip's worst drop is 0.19% of the supply at
137 MHz, against the limit of 1.6%.

## Closed and open

Closed in release 1.7.1 (runs/39):

- The IR ECO's own checks pass: every patched net falls, by 4 to 148 uV in
  sign-off's map (`make eco-estimate`, `make eco-ir-picture`), where
  release 1.7's ECO left hot3's and hot4's VDD at 1 uV lower and 2 uV
  higher.
- Sign-off's bench runs `tree_floor`, as case (n) of the review run; `make
  mutant-tree` (in CI) needs the review run to fail on that mutant too.
- The ordering model's results table parses again, and `make check-docs`
  (in CI) fails a document that docutils cannot parse without a warning.

Closed in release 1.7 (runs/38):

- Hits sent in time order are kept while a deep backlog drains, however
  full the queues: the span guard's queue blocks are numbered with the
  pointers' wrap bit, so a kept minimum stands only for entries of its own
  lap and F follows the oldest hit held. `deep_backlog` (stalls up to 2,560
  link cycles, 7 to 11 ticks a link cycle, nine trials) lost up to 1,311
  hits in seven trials on release 1.6.1 and none on 1.7, at both grades and
  window depths 5 and 12; `make mutant-lap` (in CI) fails as release 1.6.1
  does. The specification ("Span guard") and the interface ("Hits") say
  what the guard keeps.
- `make eco` no longer stops on its estimate: `make signoff` runs `make
  eco-estimate` as a step of its own, and the ECO levels run whatever it
  finds.

Closed in release 1.6.1 (runs/37):

- TM2.bR, the kit's recommended 5 um beside a TopMetal2 line wider than
  5 um over a run of more than 50 um: the core ring's loops lie 5 um apart.
  Release 1.6's two pairs, at (1320.00, 352.44) and (1320.00, 2286.00), are
  gone, and sign-off's `drc`, which now runs the own wide-line deck, finds
  no marker at any level.
- The kit's wide-line spacing rules are judged on pairs of two wide lines
  too: sign-off's `drc` runs `signoff/decks/wide_space.drc` at every level,
  and on release 1.6's ECO layout it fails with exactly the two TM2.bR
  pairs (`own/wide_space/TM2.bR`, runs/37); `make wide-space-fault` in CI.
- The span floor's merge tree entries are tested at the pins: `tree_floor`
  fails the mutant that leaves them out (`make mutant-tree`, in CI).

Closed in release 1.6 (runs/36):

- A late hit at the start of a stream is kept: the newest hit of the first
  cycle with hits after a reset, BIST or idle flush sets F 2^14 below it
  with the full span, so every hit at most `LATENESS` behind R is accepted
  before the core's first answer too, on either group order. `late_start`
  (2,870 trials at `LATENESS` 16,383, d from 9,300 to 16,383, k from 0 to
  40) lost a hit in 974 trials on release 1.5 at 7.299 ns and in none on
  1.6, at both grades and window depths 5 and 12.
- Hits in time order are kept while a backlog drains: F follows the oldest
  hit still held, queued hits included, from the core's per-queue idle flag
  and taken block and the link side's four 64-entry blocks per queue.
  `backlog_drain` (1,800-cycle stall, 7 to 11 ticks a link cycle) lost 110
  to 524 of 8,800 hits on release 1.5 and none on 1.6, at both grades and
  depths 5 and 12. The specification ("Span guard") and the interface
  ("Hits") state the bound under a backlog.
- The window's R test holds back a hit whose top six bits lie ahead of R's,
  which keeps it right while R in the core is a late hit read before the
  guard's first answer; `late_start`'s 60 trials with a hit ahead of X fail
  without it (`make mutant-ahead`, in CI).
- The bench model loads F from the newest hit of the loading edge with the
  chip's own pairwise choice, and `guard_stall` expects the new edges
  (f4488dc to c503211, merged in 45fd795).
- Metal2 and Metal3 fill keep 0.45 and 0.5 um from drawn metal, which lifts
  the emptiest 800 um window to 25.48% and 26.03% on the ECO layout.
- The FIFO banks' core clock gates climb one step after the taps are
  balanced; BIST-mode skew 0.471 ns at slow (0.858 ns with four steps).

Closed in release 1.5 (runs/34 and runs/35):

- Hits sent in time order are no longer dropped at a large `LATENESS`: the
  span guard's floor F trails the stream by the larger of 2^14 and
  `LATENESS` plus a step, not by `LATENESS` plus a step against a bound of
  2^13 (`inorder_lateness` at 9,774 and 16,383, both grades, window depths
  5 and 12). Release 1.4 lost 16 of 160 hits at both values.
- The span bound holds for every input by an argument on flip-flop counts
  alone; release 1.4's open case (a clear group's earliest held hit passed
  by another group's forced head, resting on crossing latencies) is gone,
  since F is never above any held hit, whatever passes whom.
- The sign-off bench model follows the floor with bounds on F: a hit
  inside the guard at both bounds must come out, one outside both must be
  dropped, and one between them may do either. The `span_late`,
  `registers` and `review` expectations moved with the rule, each listed
  in the bench's commits (fa38bc1, e3c603b); `span_late`'s check that no
  hit escapes as late against one 2^15 or more away is unchanged.
- `make signoff` runs the routed chip's whole 137 MHz level beside the ECO
  levels, the rehearsal and the own simulations, the ECO starting from
  sign-off's timing, power and IR runs of the routed chip at both grades.
- The bench's word monitor takes no word while `test_mode` is high, when
  `out_data` carries the scan chains' outputs; `gatesim` passes at every
  level of the whole run.
- The IR ECO puts a spread clock cell on a free site where the routed
  chip's drop is lower on both nets, judges each patch's patched nets, and
  checks its own estimate before sign-off; every patched net's drop falls
  and `make eco-ir-picture` passes.
- The message-level ordering model describes the floor F and its rounds
  (`make model`, 14 runs pass; doc/ordering_model.rst says what it leaves
  out).

Closed in release 1.4 (runs/32 and runs/33):

- A `bist_en` pulse shorter than the switch's entry no longer replays
  delivered hits: the hold handshake clears both sides' crossing registers
  before either side leaves reset, at any pulse length (`bist_pulse`, 398
  pulses of 2 to 150 ns a grade). The interface gives the first edge at
  which the ports take hits: the 13th `clk_link` edge after a whole test,
  the 16th after a short pulse.
- The span rule: a disabled group's held hits leave in time order, and a
  flush drains every queue (`span_late`, `span_overload`, `disable_held`);
  its bound is release 1.5's.
- The idle flush: a hit that completes `IDLE_TIMEOUT` edges after the last
  accepted one is accepted and holds the flush off, one edge later it is
  dropped (`idle_edge`; specification, "Idle flush").
- The switch's answer comes from after the link gates have stopped, so a
  `clk_link` stopped high holds the switch (`bist_clock_stop`).
- DDR lanes: +0.118 ns setup at 150 MHz (was +0.057 ns), over the
  +0.067 ns class margin. Release 1.3's worst lane was not on another
  clock leaf, as its record supposed: a row break split its select chain
  of one-fold gates across the lane's width (runs/32).
- `clk_core` skew in BIST mode: 0.522 ns at slow on the ECO layout (0.644
  in the first layout), the same as in functional mode. The FIFO banks'
  core gates now climb above the balancing buffers of their tap
  (runs/33).
- The IR ECO no longer pushes a clock buffer into another patch, which had
  raised the fifth patch's worst drop on this layout (runs/33).
- The BIST switch sweep sets aside checks at a raw reset's release within
  10 ns of it (was 5 ns, which the slow corner's reset path filled): one
  run of 2,427 had failed on the link reset controller's eight flops, which
  take that release asynchronously by design (runs/33).
- The ECO's loss in any class is 6 ps at most (10.7 ps in the output FIFO
  class in release 1.3); not traced, since the layout changed.
- The scan reset inverted at the core's own clear mux, a survivor of
  sign-off's draw on the 1.4 RTL: the interface now says that lowering
  `test_mode` does not reset the chip, and the bench run `test_mode_exit`
  checks it; on the mutant it fails with "GROUP_ENABLE reads 00ff, expected
  00bd" (`make mutant-scan-reset`, in CI).
- `make ci` runs its targets eight at a time, and each mutant is built once
  for both grades: 81 min to 36 min on a clean clone held to four cores,
  and 24 min (1,416 s) through `.ci/run` on 4189832 with the machine
  otherwise idle.
- Documents (7b33b9d): the fill word is sent when `out_ready` next allows
  it, a lone hit takes 8 core cycles from queue read to FIFO write, and
  this README names its run; the interface and specification now settle
  when an SPI write takes effect, which `out_ready` edge governs a word,
  `STATUS` bit 2, `LATENCY` saturating, a core reset during BIST or after a
  frame's first byte, the first edge that takes a hit after a reset, the
  idle flush needing a valid R, and a hit's group enable from strobe to
  eighth nibble.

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

- `routing:top_layer` (all three levels): 'tool:' row, unchanged in release 1.7.1's
  run, and again when tried alone on the routed layout before it (runs/39). The check counts the 72
  signal ports, which are the kit's bond pads on TopMetal2. No routed signal
  wire is above Metal5 (wire-length figures), which the floorplan check
  holds. Because of this row the release bars fail and no level is signed
  off. `--release` was not run on release 1.7.1.
- The own wide-line deck covers M1.e, M1.f, Mn.e, Mn.f and TM2.bR. The
  kit's 45-degree rules M1.i and Mn.i also measure a layer against a part of
  itself and are not in it (no drawn case was tried on them), and the kit's
  other two-layer checks were not surveyed for the same blind spot. The
  kit's deck itself still passes two wide lines too close: in sign-off's
  `drc` its `rule/TM2.bR` reported neither of release 1.6's pairs, which
  only `own/wide_space/TM2.bR` finds.
- Survivors in sign-off's draws of releases 1.7 and 1.7.1, the same kinds as in
  releases 1.6 and 1.6.1, at all three levels (26 of 30 caught in the draw
  over all logic and 15, or 16 at 150 MHz, of 20 in the control draw): the
  span floor's distance compare with bit 2 inverted (caught by the floor's
  own search assertion, `make mutant-floor`), the queue blocks set valid
  during a flush (not caught: stale blocks only hold F lower until the
  first answer after the flush reseeds or clears them, by reasoning; a
  stream restarted after a flush lost nothing on a copy with the mutant,
  runs/39), the event bridge's history left unreset
  (proved equivalent by `make mutant-proofs`, outside CI), queue 5's switch
  without its core side (caught by the SRAM wrapper's assertion, `make
  mutant-switch`), the queue blocks always taking the last two rounds'
  minimum (twice; caught by the overload run, `make mutant-reseed`), the
  incoming hit's step test left out (caught by `late_start`, `make
  mutant-ahead`) or inverted (caught at 150 MHz by `latency`; otherwise
  not caught, since it only delays a release by one cycle), and a guard
  round started every cycle (caught by the one-round assertion, `make
  mutant-round`). Sign-off's bench has neither the overload nor the
  late-start run, and sign-off mutates the netlist, where the RTL's
  assertions are gone, so its draw still lists them. Its draw held no
  mutant of the queue blocks' lap numbering.
- The guard keeps every hit of a stream in time order only while the
  larger of 2^14 and `LATENESS` plus the largest step, plus that step,
  3,072 ticks of rounding and R's movement in 64 link cycles, stays below
  2^15 (interface, "Hits"); a sparser stream at a large `LATENESS` can still
  lose hits. The 64 link cycles rest on the longest round seen in the bench
  runs (22 link cycles), not on a bound worked out from the bridges.
- Under a backlog F may lie below the oldest hit held by up to 3,072 ticks
  and the span of the 63 entries before it in its queue's 64-entry block
  of the same lap,
  so a backlog that, with that margin, spans 2^15 ticks loses hits. The
  bench model bounds F under a backlog by the smallest hit since it began,
  which is safe but loose: it leaves hits unsure while any group holds more
  than `WINDOW_DEPTH` hits (57 of the 160 in each depth-5
  `inorder_lateness` run, whose own checks stay strict).
- `deep_backlog`'s deepest stall, 2,560 link cycles, was set from a probe
  of the queues' full flags outside the bench at window depth 5 (first full
  at 2,580, 10 ticks a link cycle). With the probe, stalls up to the last
  that leaves room lost no hit at 7 to 11 ticks a link cycle: 2,570 at
  depth 5, and 2,630 at depth 12, where 2,640 fills the queues and loses 4
  hits to them (runs/38). The bench itself stops at 2,560. Sign-off's own
  bench (design.json) does not run `deep_backlog`, which alone takes 37 s
  of the 40 s that sign-off allows all runs together.
- With `IDLE_TIMEOUT` 0 a silence whose next hit lies 2^15 ticks or more
  ahead of F (about 2^14 ahead of R at a small `LATENESS`) leaves the guard
  behind, and later hits are dropped until the time stamps come round.
- After a short `bist_en` pulse the ports take no hit before the 16th
  `clk_link` edge; if `rst_link_n` is still low when a BIST hold ends, both
  sides leave reset 6 to 7 link cycles after its release, not within 4.
  The first edges stated in the interface were measured in RTL, not with
  layout delays.
- The sweep's mid-run resets release at times chosen off both clocks'
  edges, and each reset case asserts at one point of the `clk_core` cycle.
- `make margins-levels` fails on release 1.7.1: the ECO takes 19.5 ps from
  the merge tree, windows and coder class at both grades, against its
  budget of 10 ps. The class's worst path is protected and was not routed
  again, but its loads grew at many stages: the stages that lost most each
  have one of the 161 nets routed again within 0.6 um, and no new stack
  near. Keeping 1 um again between new metal and the wires of paths near
  their class's worst, or routing the cut nets at twice the spacing, did
  not mend it on the development build (runs/39).
  The class keeps +0.227 ns at 150 MHz. The drop of a patch's other net, which has no hot spot there, is
  printed but not judged.
- The emptiest 800 um windows of Metal2 and Metal3 fill are 26.43% and
  26.34% on release 1.7's ECO layout, 1.3 to 1.4% above the kit's 25%.
- `ordering-narrow` runs with release 1.4's guard G, since with the floor
  its one-thread search passed five minutes. The ordering model takes a
  round as one step and does not check that a hit sent in time order is
  accepted (doc/ordering_model.rst).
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
- The switch's gates are left free to the repairs: three of the ten ORs come out as
  `or2_1` where the RTL has `or2_2`.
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
- every document above and `tools/README.rst` must parse without a docutils
  warning (`make check-docs`, in CI; its bad case is a table with an uneven row)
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
| `make ci` | the test command: bench, mutants and coverage, the flow through placement, the early sign-off run, floorplan, output-noise and pinout checks, the documents' parse, equivalence of the placed netlist, and the own checks' fault cases; CI runs it as `make -k -j 8 --output-sync=target ci` |
| `make signoff` | rebuilds every stage from a clean checkout to the filled GDS, signs off the routed chip at 137 MHz (whole) and at 150 MHz (timing, power, IR), runs the IR ECO from its 137 MHz power-virus map, signs off the ECO layout whole at both grades beside the metal-only rehearsal, judges every class of path (`make margins-levels`), and makes the scan-shift and four-state simulations, the clock report, the IR maps before and after, the BIST run, the BIST switch sweep and the views from the ECO layout; every step runs, and `build/signoff_steps.rpt` lists each step's verdict |
| `make eco` | the IR ECO on the routed layout, from the IR map of a whole sign-off run of it: the layout, its GDS and its clock report |
| `make eco-estimate` | the IR ECO's own analysis of its layout, from the routed chip's cell powers in sign-off's power run; each patched net must fall 2 uV or more (fault: `make eco-ir-margin-fault`, in CI); a step of `make signoff` of its own after `make eco` |
| `make final` | the routed, trimmed layout and its timing, one session for each mode and corner as sign-off reads it (`make -j 2 timing-report` alone) |
| `make views` | GDS, LEF abstract, Liberty at three corners, netlist, SPEF at three corners and the SDC of each mode (doc/handoff.rst) |
| `make bist-sim` | BIST on the delivered netlist with layout delays at three corners and both grades, with and without a planted memory fault; scan-input timing checks set aside and counted (faults: `make bist-sim-fault`, `make bist-sim-timing-fault`) |
| `make bist-switch-sweep` | BIST entry and exit on the delivered netlist with layout delays at three corners and both grades, swept over the phase of `clk_link` and with resets in the march and in each switch; every memory timing check judged (fault: `make bist-switch-sweep-fault BASE_LAYOUT=... BASE_VIEWS_DIR=...` on the netlist and views of release 1.2, commit 2423710) |
| `make switch-study SWITCH_START=...` | the metal-only switch study's stage on the delivered DEF of release 1.2 (commit 2423710), not in CI or `make signoff` (runs/30) |
| `make scan-sim` | the scan-shift run through all 8 chains with layout delays at three corners, judging every timing check (fault: `make scan-sim-timing-fault`) |
| `make rehearsal` | the metal-only rehearsal on a copy of the delivered layout and its sign-off (`frozen`, `equiv`) under `signoff/cagayan_metal.toml` |
| `make revision-fault` | the registers run on a copy of the RTL with wrong `REVISION` fields, which must fail (in CI) |
| `make bench` | the bench runs in Verilator (`make sim` in the simulator) |
| `make model` | the Murphi models (outside CI) |
| `make mutant-proofs` | the equivalence proofs of the event bridge's and the packer's survivors and of the window margin's stuck bit (`make window-margin-proof`), each with its broken case (outside CI) |
| `make mutant-102`, `make mutant-104` | the lateness or latency run on a copy of the RTL with that mutant, which must fail (in CI) |
| `make mutant-switch`, `make mutant-scan-reset` | the BIST run on a copy with queue 5's switch lacking its core side, and the `test_mode_exit` run on a copy with the core's scan reset inverted at its own clear mux; each must fail (in CI) |
| `make bench-depth12` | the two `inorder_lateness` runs, `late_start`, `backlog_drain`, `deep_backlog` and `tree_floor` on a build whose RTL and model take a window of 12, at both grades (in CI) |
| `make mutant-floor`, `make mutant-round` | the `lateness` run on a copy whose span floor compares one distance with bit 2 inverted, and the full-rate run on a copy that starts a guard round every cycle; each must fail on the RTL's own assertion (in CI) |
| `make mutant-reseed`, `make mutant-ahead` | the overload run on a copy whose queue blocks always take the last two rounds' minimum, and `late_start` on a copy whose windows skip the step test of an incoming hit; each must fail (in CI) |
| `make mutant-tree` | `tree_floor` on a copy whose span floor leaves out the merge tree's entries; it must fail on the hit that the guard should drop (in CI) |
| `make mutant-lap` | `deep_backlog` on a copy whose queue blocks are numbered without the pointers' wrap bit, as in release 1.6.1; it must fail on hits lost while the backlog drains (in CI) |
| `make wide-space-fault` | the own wide-line spacing deck on a drawn case of two wide lines too close on TopMetal2 and on Metal2, which must give exactly those two pairs (in CI, with the other own checks' fault cases) |
| `make bench-speed-grade`, `make mutants-speed-grade` | every bench run, and both mutants by hand, with clk_core at 6.667 ns (in CI); `make bench` and these fail a run that prints NOT RUN |
| `make reference-probe` | the bench runs with a probe in the sort core that counts queue reads meeting a new R (RTL only, outside CI) |
| `make eco-picture` | draws doc/layout.png from the ECO layout |
| `make clock-report` | `clk_core` insertion delay and skew at every corner, in functional and in BIST mode |
| `make pinout` | writes doc/pinout.rst from the layout |
| `make margins` | worst setup and hold end of each class of path from a sign-off run's timing reports (`MARGINS_LEVEL=cagayan`, `cagayan_eco`, `cagayan_150` or `cagayan_150_routed`) |
| `make margins-levels` | the four tables of a whole run, each 150 MHz class against +0.067 ns and the ECO layout against the routed chip at each grade, class by class, within 10 ps |

# Cagayan

Cagayan is a time-sorting hit concentrator for hybrid timing pixel modules.
Eight front-end column groups send 32-bit hits on 4-bit ports; the chip puts
every hit in time order across the groups and sends it to the board as 24-bit
records on a 16-bit DDR link with a forwarded clock, at 50 Mhit/s sustained.
It is one flat IHP SG13G2 chip of 2.64 mm square with 88 pads and ten
two-port SRAMs. One layout serves two speed grades of the core clock:
137 MHz, the specified one, and 150 MHz.

![Delivered chip after the IR ECO](doc/layout.png)

**Release 1.1 is commit a0e3597.** It lays the chip out against a 150 MHz
core clock (6.667 ns) and signs the same layout off at 137 MHz (levels
`cagayan`, the routed chip, and `cagayan_eco`, the delivered IR ECO layout)
and at 150 MHz (`cagayan_150`, the delivered layout), in one whole run of
one build (runs/28). All three levels end **SIGNOFF OPEN** on one row,
the top-layer count of the bond pads, a 'tool:' row (below): the routed
chip with 28 checks passed, each ECO level with 29 and its goals 9 of 9.
The release bars on the delivered layout fail on that row alone at both
grades. The chip is therefore not signed off, since only SIGNOFF PASS is. The RTL changed in three places for the faster
grade (register read-back, the queue's read data register, the BIST read
enable), none of them seen at the pins (runs/27). CI (`.ci/run`) passed on
a clean clone of 6333b37 in 1,472 s.

## Releases

A release is named by its commit; the repository carries no tags.

| Version | Commit | Routed chip (`cagayan`) | ECO layout (`cagayan_eco`, delivered) | 150 MHz grade (`cagayan_150`, delivered layout) | Release bars | Run record |
|---|---|---|---|---|---|---|
| 1.0 | c18c634 | SIGNOFF OPEN, 28 passed, open: routing | SIGNOFF OPEN, 29 passed, open: routing | - | ECO layout: SIGNOFF FAIL on routing alone, 30 passed | runs/23_release.rst |
| 1.0.1 | 229b0c4 | SIGNOFF OPEN, 29 passed with `record`, open: routing | SIGNOFF OPEN, 29 passed, open: routing (whole run with `--record`); ECO goals 9 of 9 | - | ECO layout: SIGNOFF FAIL on routing alone, 30 passed; goals 9 of 9, `record` passes | runs/24_release_1_0_1.rst |
| 1.0.2 | 64fc6c8 | bench only, layout of 1.0.1; bench, coverage, gatesim, mutants (29 of 30, control 19 of 20) and `record` pass | as 1.0.1, not run again | - | not run again | runs/25_release_1_0_2.rst |
| 1.1 | a0e3597 | SIGNOFF OPEN, 28 passed, open: routing | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | SIGNOFF OPEN, 29 passed, open: routing; ECO goals 9 of 9 | `--release` on the delivered layout at both grades: SIGNOFF FAIL on routing alone, 30 passed each; `record` and goals pass | runs/28_release_1_1.rst |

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
| BIST with layout delays at three corners | 7.299 ns | 6.667 ns |

At 6.667 ns three core periods make one link period to 1 ps, so the ordering
replays meet one clock phase for thousands of cycles (runs/26). The sweep
over clock phases comes from the 137 MHz level, whose ratio is not whole, on
the same RTL. Every bench run passes at 6.667 ns on this RTL (runs/27).

## Targets

Figures come from the whole run of release 1.1, `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of 8a1f2a7, with a0e3597 in place before the ECO levels started (runs/28),
unless named.

| Target | Limit | 137 MHz | 150 MHz | Run |
|---|---|---|---|---|
| Core clock, setup at slow, every mode | 0 (137), +0.067 ns in every class (150) | +0.114 ns (DDR lanes); core classes +0.853 ns or more (ECO layout) | +0.114 ns (DDR lanes); core classes +0.240 ns or more (ECO layout) | `slack`, `make margins-levels` |
| Hold at fast, every mode | 0 | +0.061 ns (DDR lanes), +0.094 ns (scan) | the same | as above |
| DDR output eye | 3 ns setup, 1.5 ns hold, 10 pF | +0.114 / +0.061 ns | the same (`clk_link` only) | as above |
| `clk_core` insertion | 3.5 ns | 2.775 / 1.835 / 1.306 ns (slow / typical / fast) | the same tree | `make clock-report`, runs/27 |
| `clk_core` skew | 0.6 ns | 0.502 / 0.361 / 0.272 ns over every `clk_core` sink in the functional mode | the same tree | as above; sign-off's own `clock_skew_ns` figure, 0.893 ns, is its widest spread over all modes, scan's among them, where `clk_core` reaches the link registers through their test clock mux (its scan port skew, 0.722 ns, is within its 1.2 ns bound) |
| Power at the virus | - | 74.16 mW | 76.61 mW | `power` |
| Static IR drop at the virus | 1.6% (2% at 1.25 times) | routed 2.165 mV (0.180%), ECO 2.153 mV (0.179%) | routed 2.334 mV (0.195%), ECO 2.320 mV (0.193%) | `ir`; `make eco-ir-picture` |
| ECO goals: drop below the routed chip's, no cell added, removed or resized, slack within 2 ps | - | 9 of 9: 2.153 mV (at most 2.16), 0 / 0 / 0 cells, +0.11405 / +0.060724 ns (at least 0.112 / 0.0587) | 9 of 9: 2.320 mV (at most 2.33), 0 / 0 / 0 cells, +0.11405 / +0.060724 ns (at least 0.112 / 0.0587) | `goals` |
| Latency, queue read to FIFO write | 9 core cycles | 8 | 8 | `bench` |
| Throughput | 50 Mhit/s | 66.6 Mhit/s backlogged; virus 50.0 Mhit/s | the same | `bench` |
| Size | about 31,000 instances | 32,570 placed (release 1.0.1: 33,110); 26,216 cells synthesized, sign-off's count (26,553) | the same | flow |
| Router DRC, antennas, kit DRC, LVS | none | 0 router markers, 0 antennas; kit DRC and LVS pass at both levels | the same layout; drc and lvs pass | `routing`, `antenna`, `drc`, `lvs` |

### Margins by class of path

Worst ends of the delivered ECO layout, setup at the slow corner and hold
at the fast one, over func, bist and scan (`make margins-levels`, runs/28).
The 150 MHz column is judged against +0.067 ns; the ECO layout is judged
against the routed chip at each grade, class by class.

| Class | Setup 150 MHz (ns) | Setup 137 MHz (ns) | Hold (ns) | 150 MHz baseline, release 1.0.2 RTL (runs/27) |
|---|---|---|---|---|
| Register read-back | +0.784 | +1.397 | +0.188 | +0.017 |
| DDR lanes (`clk_link`) | +0.114 | +0.114 | +0.061 | +0.079 |
| SRAM reads | +0.240 | +0.853 | +0.178 | -0.137 (bist) |
| Port receivers and queue writes | +0.316 | +0.929 | +0.181 | -0.061 |
| Merge tree, windows and coder | +0.497 | +1.110 | +0.181 | +0.280 |
| BIST controller | +0.629 | +1.242 | +0.177 | +0.444 |
| Reset recovery and removal | +0.742 | +1.066 | +0.306 | +0.780 |
| Input ports | +0.894 | +1.526 | +2.657 | +0.239 |
| Output FIFO, packer and link side | +1.591 | +2.204 | +0.159 | +1.603 |
| SRAM inputs | +1.708 | +2.321 | +0.129 | -0.061 (bist) |
| Clock gate enables | +2.265 | +2.878 | +0.544 | - |
| Scan mode (40 ns test clock) | +2.807 | +2.807 | +0.094 | +2.836 |
| Other outputs (`spi_miso`, BIST flags) | +3.484 | +4.729 | +1.916 | +3.762 |
| Synchronizers, bridges, resets | +3.499 | +4.112 | +0.152 | +3.933 |
| Crossings under one core period | +4.111 | +4.743 | no hold check | +4.721 |

Every class keeps more than +0.067 ns at 150 MHz; the core classes keep
+0.240 ns or more. The ECO layout equals the routed chip at each grade
within 2 ps in every class but the output FIFO and packer class, -8.0 ps
(open, below).

What the 150 MHz grade cost (runs/27): the read-back registers a one-hot
select of the 32 counters and takes one more core cycle (32 select
registers and one stage register, no multicycle path); the queue's
`rd_data` lost its load enable (one mux fewer per bit); each memory's
`B_REN` gained an AND with `bist_hold`; four BIST capture taps gained two
delay buffers each; the last repair aims at +0.15 ns. Routed cell area
659,641 um2 against 659,113 in release 1.0.1. The ECO lowers the drop less
than before (by 0.5 to 0.6%), since it now keeps the wires of every path
near its class's worst end and moves no clock cell.

## Closed and open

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
  signoff 1.6d in the 1.1 run and unchanged at all three levels. The check counts the 72 signal
  ports, which are the kit's bond pads on TopMetal2. No routed signal wire
  is above Metal5 (wire-length figures), which the floorplan check holds.
  Because of this row the release bars fail and no level is signed off.
- The ECO's class-by-class check (`make margins-levels`, 2 ps): the output
  FIFO and packer class loses 8.0 ps at both grades (+1.599 to +1.591 ns at
  150 MHz), on a path whose own wires the ECO leaves as they were; the
  coupling of the wires around it changed. Every other class is within
  2 ps, and the worst ends within 0.2 ps.
- The ECO now lowers the drop by only 0.5% (137 MHz) and 0.6% (150 MHz),
  below the routed chip's at every patch; more via stacks or clock-cell
  moves took timing margin.
- BIST with layout delays (`make bist-sim`, now at both grades): at
  7.299 ns the slow and fast planted-fault runs fail on one `$setup`
  timing check at `u_mbist.check`, whose scan input comes from the SPI
  shift register on the scan chain and toggles while BIST_RESULT is read
  out; the kit's model checks that pin whatever the scan enable is, and the
  script's report does not name the pin. Their verdicts are right and the
  other ten runs pass (runs/28). Because of it `make signoff` ends with
  exit 2; the views were made by hand on the same build. The four-state
  run uses a 137 MHz core clock only.
- `make margins-levels` fails on the output FIFO class's 8.0 ps (above).
- The 102 case catches its mutant at 7.299 and 6.667 ns, not at 5.5 or
  8.0 ns (runs/25).
- The bench's own weaknesses found in runs/26: the held-hit latency case does
  not catch a latency monitor that leaves the tree out of its empty test, the
  ordering replays do not sweep the clock phase at 3:1 (the 137 MHz level
  sweeps it on the same RTL), and the virus run's cycle limit would fail a
  correct design below about 4.8 ns.
- Survivors 16 and 105 stay in sign-off's draw at both grades, which cannot
  decide them; `make mutant-proofs` (outside CI) proves both equivalent and
  fails on its broken inputs. The draw found no other survivor on this RTL
  (29 of 30, control 19 of 20, at 137 and 150 MHz).
- Thin but met: DDR hold +0.061 ns at the fast corner, as in release 1.0.1.
- The latency run's 104 check rests on assumptions of the design that it
  states (runs/22): a design whose own rule counts the write one edge later
  cannot be told from the mutant, and it fails, not passes, if an
  assumption breaks.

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
| `make signoff` | rebuilds every stage from a clean checkout to the filled GDS, signs off the routed chip at 137 MHz (whole) and at 150 MHz (timing, power, IR), runs the IR ECO from its 137 MHz power-virus map, signs off the ECO layout whole at both grades, judges every class of path (`make margins-levels`), and makes the scan-shift and four-state simulations, the clock report, the IR maps before and after, the BIST run and the views from the ECO layout |
| `make eco` | the IR ECO on the routed layout, from the IR map of a whole sign-off run of it |
| `make final` | the routed, trimmed layout and its timing, one session for each mode and corner as sign-off reads it (`make -j 2 timing-report` alone) |
| `make views` | GDS, LEF abstract, Liberty at three corners, netlist, SPEF at three corners and the SDC of each mode (doc/handoff.rst) |
| `make bist-sim` | BIST on the delivered netlist with layout delays, with and without a planted memory fault |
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
| `make margins-levels` | the four tables of a whole run, each 150 MHz class against +0.067 ns and the ECO layout against the routed chip at each grade, class by class, within 2 ps |

# Cagayan

Cagayan is a time-sorting hit concentrator for hybrid timing pixel modules.
Eight front-end column groups send 32-bit hits on 4-bit ports; the chip puts
every hit in time order across the groups and sends it to the board as 24-bit
records on a 16-bit DDR link with a forwarded clock, at 50 Mhit/s sustained.
It is one flat IHP SG13G2 chip of 2.64 mm square with 88 pads, ten two-port
SRAMs and a 137 MHz core clock.

![Delivered chip after the IR ECO](doc/layout.png)

**Release 1.0.2 is commit 64fc6c8.** It changes the testbench only, so
that it can be held as it stands for a faster core clock (150 MHz, 6.667 ns):
the case for mutant 102 places itself from what it sees at the pins, the
latency run places its reads at 3:1 clocks, and CI runs the whole bench and
both mutants by hand at 7.299 and 6.667 ns (runs/25, runs/26). The layout and
its sign-off figures are those of release 1.0.1 (commit 229b0c4), whose
netlist, routed DEF and ECO DEF equal release 1.0's byte for byte. Both
levels end **SIGNOFF OPEN**, the routed chip with 28 checks passed and the IR
ECO layout, which is the delivered one, with 29; the only open row at either
level is the top-layer count of the bond pads, a 'tool:' row (below). The
chip is therefore not signed off, since only SIGNOFF PASS is. Commits after
64fc6c8 fill in the release's figures and change nothing else.

## Releases

A release is named by its commit; the repository carries no tags.

| Version | Commit | Routed chip (`cagayan`) | ECO layout (`cagayan_eco`, delivered) | Release bars on the ECO layout | Run record |
|---|---|---|---|---|---|
| 1.0 | c18c634 | SIGNOFF OPEN, 28 passed, open: routing | SIGNOFF OPEN, 29 passed, open: routing | SIGNOFF FAIL on routing alone, 30 passed | runs/23_release.rst |
| 1.0.1 | 229b0c4 | SIGNOFF OPEN, 29 passed with `record`, open: routing | SIGNOFF OPEN, 29 passed, open: routing (whole run with `--record`); ECO goals 9 of 9 | SIGNOFF FAIL on routing alone, 30 passed; goals 9 of 9, `record` passes | runs/24_release_1_0_1.rst |
| 1.0.2 | 64fc6c8 | bench only, layout of 1.0.1; bench, coverage, gatesim, mutants (29 of 30, control 19 of 20) and `record` pass | as 1.0.1, not run again | not run again | runs/25_release_1_0_2.rst |

## Targets

Figures come from the whole run of release 1.0.1: `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of e42910a (runs/24), which
judged the routed chip (level `cagayan`) and the ECO layout built from it
(level `cagayan_eco`, the delivered one). Its figures equal release 1.0's
(runs/23). Timing by mode and corner is sign-off's; the flow's timing agrees
with it (runs/16_timing_agreement.rst). The routed chip's clock report comes
from release 1.0's build, whose DEF is the same file.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup and hold, every mode, slow and fast | 137 MHz (7.299 ns) | setup +0.028 ns slow (func, bist), hold +0.059 ns fast, both layouts; by class below | 1.0.1 `slack`, both levels |
| DDR output eye, `out_data` and `out_valid` | 3 ns setup, 1.5 ns hold at the receiver, 10 pF | setup +0.099 ns slow, hold +0.059 ns fast, both layouts | 1.0.1 `slack`, `make margins` |
| `clk_core` insertion delay from its pad | 3.5 ns | 2.480 / 1.645 / 1.174 ns (slow / typ / fast); after the ECO 2.503 / 1.659 / 1.184 | `make clock-report`, 1.0 build (routed), 1.0.1 build (ECO) |
| `clk_core` skew | 0.6 ns | 0.307 / 0.231 / 0.179 ns; after the ECO 0.302 / 0.228 / 0.179 | as above |
| Static IR drop at the power-virus power (74.3 mW) | 1.6% (2% at 1.25 times) | before the ECO 2.113 mV (0.176%), after 1.965 mV (0.164%); every patch fell | 1.0.1 `ir`, both levels; `make eco-ir-picture` |
| IR ECO's own targets | drop below the routed chip's 2.113 / 2.083 mV; no cell added, removed or resized; slack within 2 ps | ECO goals 9 of 9 pass (1.965 mV, 0, 0, 0, +0.0276 / +0.0588 ns); the drop goal fails on the routed layout (2.113 mV) | 1.0.1 `goals`, ECO level |
| Latency, queue read to FIFO write | 9 core cycles | 8 | 1.0.1 `bench` |
| Throughput | 50 Mhit/s | 66.6 Mhit/s backlogged; virus 50.0 Mhit/s, every node swapping, 0.475 / 0.495 of tree / coder bits toggling a load | 1.0.1 `bench` |
| Starting utilization | 52%, or the pad ring's minimum | 43.2% placed, 44.9% routed (the ring sets the 2.64 mm die) | release flow |
| Size | about 31,000 instances | 33,110 placed at `WINDOW_DEPTH` 5 (31,143 at the freeze; the FIFO capture, span guard and lanes added the rest) | release flow |
| Router DRC, antennas, kit DRC, LVS | none | 0, 0; DRC and LVS pass at both levels | 1.0.1 `routing`, `antenna`, `drc`, `lvs` |
| Mutants, coverage, gate-level bench incl. BIST | the lock's bars | pass at both levels | 1.0.1 `mutants`, `coverage`, `gatesim` |
| Own scripts on the ECO layout | pass | scan shift (8 chains), four-state (21 outputs), BIST at three corners with SDF, views | 1.0.1 `make signoff` |

### Margins by class of path

Worst ends of the delivered ECO layout from sign-off's timing reports of the
1.0.1 whole run (`make margins`, runs/24): setup at the slow corner, hold at
the fast one, over the func and bist modes unless named.

| Class | Setup (ns) | Hold (ns) |
|---|---|---|
| Register read-back (SPI address to the counter read mux) | +0.028 | +0.217 |
| DDR lanes | +0.099 | +0.059 |
| SRAM reads (SRAM outputs and queue read registers) | +0.388 | +0.186 |
| SRAM inputs | +0.501 (bist) | +0.126 |
| Port receivers and queue writes | +0.740 | +0.184 |
| BIST controller | +0.817 | +0.169 |
| Merge tree, windows and coder | +0.855 | +0.179 |
| Output FIFO, packer and link side | +2.070 | +0.161 |
| Crossings under their 7.299 ns bound | +4.732 | no hold check |
| Reset recovery and removal | +1.177 | +0.361 |
| Scan mode, shift and capture (40 ns) | +0.294 | +0.102 |

The worst end of the chip is the register read-back mux
(`u_spi_port.reg_addr[2]` to `u_register_file.counter_value[5]`), whose
repair stopped at zero slack: the routing stage's last repair aims at zero
and left it at +0.028 ns, with a `nand4_1` and a `nor4_1` at 1.25 and
1.63 ns of slew holding 3.1 ns of the path. Four more read-back ends follow
at +0.07 to +0.48 ns. The DDR lanes are next; every other class has 0.39 ns
or more of setup. A faster core clock needs this mux restructured first.

## Closed and open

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

- `routing:top_layer` (both levels): 'tool:' row, tried again with signoff
  1.6d in the 1.0.1 run and unchanged. The check counts the 72 signal ports,
  which are the kit's bond pads on TopMetal2. No routed signal wire is above
  Metal5 (wire-length figures), which the floorplan check holds. Because of
  this row the release bars fail and neither level is signed off.
- The 102 case catches its mutant at 7.299 and 6.667 ns, not at 5.5 or
  8.0 ns: there H's read meets the new R, but Z's forced head, which also
  arrives on a link edge, lands one core cycle too late to show the lag
  (runs/25). At another speed grade it may need a finer observer.
- The bench's own weaknesses found in runs/26: the held-hit latency case does
  not catch a latency monitor that leaves the tree out of its empty test, the
  ordering replays do not sweep the clock phase at 3:1, and the virus run's
  cycle limit would fail a correct design below about 4.8 ns.
- Survivors 16 and 105 stay in sign-off's draw, which cannot decide them;
  `make mutant-proofs` (outside CI) proves both equivalent and fails on its
  broken inputs.
- Thin but met margins: the read-back mux at +0.028 ns setup and the DDR
  lanes at +0.059 ns hold (table above). The IR ECO took 0.24 ns from the
  core reference's end (+0.630 routed, +0.388 after; runs/24), in its data
  path among the nets it routed again; not traced further.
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
| `make signoff` | rebuilds every stage from a clean checkout to the filled GDS, signs off the routed chip, runs the IR ECO from its power-virus map, signs off the ECO layout, and makes the scan-shift and four-state simulations, the clock report, the IR maps before and after, the BIST run and the views from the ECO layout |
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
| `make margins` | worst setup and hold end of each class of path from a whole sign-off run's timing reports (`MARGINS_LEVEL=cagayan` or `cagayan_eco`) |

# Cagayan

Cagayan is a time-sorting hit concentrator for hybrid timing pixel modules.
Eight front-end column groups send 32-bit hits on 4-bit ports; the chip puts
every hit in time order across the groups and sends it to the board as 24-bit
records on a 16-bit DDR link with a forwarded clock, at 50 Mhit/s sustained.
It is one flat IHP SG13G2 chip of 2.64 mm square with 88 pads, ten two-port
SRAMs and a 137 MHz core clock.

![Delivered chip after the IR ECO](doc/layout.png)

**Release 1.0 is commit c18c634 (tag v1.0).** `make signoff` ran whole on a
clean checkout of b5691a8, which differs from c18c634 only in the figures
that run recorded (runs/23_release.rst). Both levels end **SIGNOFF OPEN**:
the routed chip with 28 checks passed and the IR ECO layout, which is the
delivered one, with 29. The only open row at either level is the top-layer
count of the bond pads, a 'tool:' row (below). The release bars on the ECO
layout (`signoff run signoff/cagayan_eco.toml --release`) give SIGNOFF FAIL
on that row alone, with 30 checks passed. The chip is therefore not signed
off, since only SIGNOFF PASS is. Commits after c18c634 add two bench checks,
a probe of the core reference, two mutant proofs and records, and change no
RTL or layout input.

## Targets

Figures come from the release run: `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of b5691a8 (runs/23_release.rst), which judged the routed chip
(level `cagayan`) and the ECO layout built from it (level `cagayan_eco`, the
delivered one). Timing by mode and corner is sign-off's. The flow's own final
timing (`make timing-report`) and clock report were run on the same build's
DEFs after the target. The flow's timing agrees with sign-off's
(runs/16_timing_agreement.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup and hold, every mode, slow and fast | 137 MHz (7.299 ns) | setup +0.028 ns slow (func, bist), hold +0.059 ns fast; ECO layout +0.028 / +0.059 ns | release `slack`, both levels |
| DDR output eye, `out_data` and `out_valid` | 3 ns setup, 1.5 ns hold at the receiver, 10 pF | setup +0.099 ns slow, hold +0.059 ns fast, both layouts | release `slack`; ends from `make timing-report` |
| `clk_core` insertion delay from its pad | 3.5 ns | 2.480 / 1.645 / 1.174 ns (slow / typ / fast); after the ECO 2.503 / 1.659 / 1.184 | `make clock-report`, release build |
| `clk_core` skew | 0.6 ns | 0.307 / 0.231 / 0.179 ns; after the ECO 0.302 / 0.228 / 0.179 | `make clock-report`, release build |
| Static IR drop at the power-virus power (74.3 mW) | 1.6% (2% at 1.25 times) | before the ECO 2.113 mV (0.176%), after 1.965 mV (0.164%); every patch fell | release `ir`, both levels; `make eco-ir-picture` |
| Latency, queue read to FIFO write | 9 core cycles | 8 | release `bench` |
| Throughput | 50 Mhit/s | 66.6 Mhit/s backlogged; virus 50.0 Mhit/s, every node swapping, 0.475 / 0.495 of tree / coder bits toggling a load | release `bench` |
| Starting utilization | 52%, or the pad ring's minimum | 43.2% placed, 44.9% routed (the ring sets the 2.64 mm die) | release flow |
| Size | about 31,000 instances | 33,110 placed at `WINDOW_DEPTH` 5 (31,143 at the freeze; the FIFO capture, span guard and lanes added the rest) | release flow |
| Router DRC, antennas, kit DRC, LVS | none | 0, 0; DRC and LVS pass at both levels | release `routing`, `antenna`, `drc`, `lvs` |
| Mutants, coverage, gate-level bench incl. BIST | the lock's bars | pass at both levels | release `mutants`, `coverage`, `gatesim` |
| Own scripts on the ECO layout | pass | scan shift (8 chains), four-state (21 outputs), BIST at three corners with SDF, views | release `make signoff` |

## Closed and open

Closed in this release (runs/14 to runs/23):

- Input pad slew and the pad timing: the pads' dummy Liberty, which defined
  every pad with a flat 1 ns delay, is no longer read; a Liberty of the corner
  cell alone stands in for it. Electrical and sdc pass.
- DDR output eye: each lane is locked in front of its pad and its delay line
  trimmed on the routed layout; a second pair delays `out_clk`'s rise
  (runs/20_output_lanes.rst, doc/plan.rst "Output eye").
- Flow timing agrees with sign-off to the picosecond (runs/16).
- BIST-mode FIFO crossing: capture registers at the FIFO's read pins (runs/15).
- Ordering span guard while B is invalid: guard reference and acknowledged
  idle flush in the specification, RTL, bench and model; all 12 model runs
  give their expected result (runs/14).
- Virus activity figures with bounds, mutant tests (runs/19), pinout with its
  CI check (doc/pinout.rst), views (`make views`, doc/handoff.rst), BIST on
  the final netlist with SDF (runs/18), the IR ECO stage with maps before and
  after on one scale (doc/ir_before.png, doc/ir_after.png, runs/17 and 21).
- RTL changed after the freeze at d5ee902, each for a report or a failing
  test: the FIFO read capture (sign-off's BIST crossing), the span guard and
  FORCED count (the model's counterexample run), the DDR lane trim cells and
  `out_clk` pairs (the release run's DDR ends).
- Whole sign-off of the ECO layout, the release bars and the own scripts on
  it, all in the release run (runs/23).
- Latency beyond 9 cycles: the specification ("Data flow") now states that
  the 9-cycle limit holds while every window holds a releasable hit, and
  that a hit waiting at a node for another group's read in flight can read
  9 to 13 cycles (runs/19).
- Mutants 16 and 105 are proved equivalent by `make mutant-proofs`
  (tb/formal, runs/22), and each proof fails on a broken input.

Open:

- `routing:top_layer` (both levels): 'tool:' row, tried again with signoff
  1.6d in the release run and unchanged. The check counts the 72 signal
  ports, which are the kit's bond pads on TopMetal2. No routed signal wire
  is above Metal5 (wire-length figures), which the floorplan check holds.
  Because of this row the release bars fail and neither level is signed off.
- Mutants that still survive sign-off's draw (both bars are met): 16 and
  105, which sign-off's own proof does not decide but `make mutant-proofs`
  proves equivalent. The release run's draw also left 102 and 104 (29 of 30,
  17 of 20). After the release, commit d686a5e added a full-FIFO case to the
  latency run that catches 104, and commit f525a1c a case at the end of the
  lateness run that catches 102, by hand and in the draw (control 19 of 20
  on commit 4f81839, runs/22). Both depend on exact core edges: the 104 case
  on the edge of the last write, the 102 case on a queue read and a new R
  meeting on one edge after a reset on a fixed link cycle. A change of one
  cycle in those paths will need them tuned again (`make reference-probe`
  shows whether the read and R still meet).
- Thin margins: core setup +0.028 ns and DDR hold +0.059 ns. Both are met.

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
| `make reference-probe` | the bench runs with a probe in the sort core that counts queue reads meeting a new R (outside CI) |
| `make mutant-102` | the lateness run on a copy of the RTL with mutant 102, which must fail (outside CI) |
| `make eco-picture` | draws doc/layout.png from the ECO layout |
| `make clock-report` | `clk_core` insertion delay and skew at every corner |
| `make pinout` | writes doc/pinout.rst from the layout |

# Cagayan

Cagayan is a time-sorting hit concentrator for hybrid timing pixel modules.
Eight front-end column groups send 32-bit hits on 4-bit ports; the chip puts
every hit in time order across the groups and sends it to the board as 24-bit
records on a 16-bit DDR link with a forwarded clock, at 50 Mhit/s sustained.
It is one flat IHP SG13G2 chip of 2.64 mm square with 88 pads, ten two-port
SRAMs and a 137 MHz core clock.

![Delivered chip after the IR ECO](doc/layout.png)

**Release 1.0, commit 491bec4 (tag v1.0).** The routed chip ends **SIGNOFF OPEN** in the release run: 27 checks pass
and the only open row is the top-layer count of the bond pads, a 'tool:'
row (below). It is therefore not signed off (only SIGNOFF PASS is). The IR
ECO layout, which is the delivered one, passed 14 of the checks in a
development run of the same build; its whole sign-off in the release run had
not finished when this commit was made, so the delivered layout is not
signed off either.

## Targets

Figures come from the release run: `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of 491bec4 (runs/21_release.rst), which judged the routed chip
(level `cagayan`) and the ECO layout built from it (level `cagayan_eco`, the
delivered one). Timing by mode and corner is sign-off's; the flow's own
final timing of the same layout (`make timing-report`, identical DEF) agrees
with it (runs/16_timing_agreement.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup and hold, every mode, slow and fast | 137 MHz (7.299 ns) | setup +0.028 ns slow (func, bist), hold +0.059 ns fast; ECO layout the same | release `slack`; ECO: development run |
| DDR output eye, `out_data` and `out_valid` | 3 ns setup, 1.5 ns hold at the receiver, 10 pF | setup +0.099 ns slow, hold +0.059 ns fast | `make timing-report`, release layout (same DEF) |
| `clk_core` insertion delay from its pad | 3.5 ns | 2.480 / 1.645 / 1.174 ns (slow / typ / fast); after the ECO 2.503 / 1.659 / 1.184 | `make clock-report` |
| `clk_core` skew | 0.6 ns | 0.307 / 0.231 / 0.179 ns; after the ECO 0.302 / 0.228 / 0.179 | `make clock-report` |
| Static IR drop at the power-virus power (74.3 mW) | 1.6% (2% at 1.25 times) | before the ECO 2.113 mV (0.176%), after 1.965 mV (0.164%) | release `ir`; ECO: development run |
| Latency, queue read to FIFO write | 9 core cycles | 8 | release `bench` |
| Throughput | 50 Mhit/s | 66.6 Mhit/s backlogged; virus 50.0 Mhit/s, every node swapping, 0.475 / 0.495 of tree / coder bits toggling a load | release `bench` |
| Starting utilization | 52%, or the pad ring's minimum | 43.2% placed, 44.9% routed (the ring sets the 2.64 mm die) | release flow |
| Size | about 31,000 instances | 33,110 placed at `WINDOW_DEPTH` 5 (31,143 at the freeze; the FIFO capture, span guard and lanes added the rest) | release flow |
| Router DRC, antennas, kit DRC, LVS | none | 0, 0; DRC and LVS pass | release `routing`, `antenna`, `drc`, `lvs` |
| Mutants, coverage, gate-level bench incl. BIST | the lock's bars | pass | release `mutants`, `coverage`, `gatesim` |

## Closed and open

Closed in this release (runs/14 to runs/21):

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

Open:

- `routing:top_layer` (both levels): 'tool:' row. The check counts the 72
  signal ports, which are the kit's bond pads on TopMetal2; no routed signal
  wire is above Metal5 (wire-length figures), which the floorplan check holds.
- The ECO layout's whole sign-off, and the release bars
  (`signoff run signoff/cagayan_eco.toml --release`), were not finished or
  run in this session; drc, lvs, routing, gatesim, rtl and crossings are
  unjudged on that layout.
- Mutants that still survive the draw: 16 (event bridge history reset,
  equivalent under the reset rules), 102, 104 and 105 (runs/19).
- A hit held at the root behind a late one can take 9 to 13 cycles of
  LATENCY (runs/19); the 9-cycle target is stated for a hit with every
  window releasable, which the bench's latency run meets at 8.
- Thin margins: core setup +0.028 ns and DDR hold +0.059 ns.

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
`make model` also needs Debian's `rumur`.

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
| `make clock-report` | `clk_core` insertion delay and skew at every corner |
| `make pinout` | writes doc/pinout.rst from the layout |

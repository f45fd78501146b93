# Cagayan

Cagayan is a time-sorting hit concentrator for hybrid timing pixel modules.
Eight front-end column groups send 32-bit hits on 4-bit ports; the chip puts
every hit in time order across the groups and sends it to the board as 24-bit
records on a 16-bit DDR link with a forwarded clock, at 50 Mhit/s sustained.
It is one flat IHP SG13G2 chip of 2.64 mm square with 88 pads, ten two-port
SRAMs and a 137 MHz core clock.

![Routed chip](doc/layout.png)

**Status: not signed off.** The RTL, bench, constraints and the flow to a
filled, sealed GDS are complete, and `make signoff` rebuilt every stage from a
clean checkout of commit d5ee902 and ran the sign-off command and the own
scripts end to end in 48 minutes (runs/13_release.rst). It printed SIGNOFF
FAIL, and every check that failed did so only on a pending row written before
the layout existed, except the four open items below. Those rows are removed
in this commit, so the next whole run should end in SIGNOFF OPEN; that run has
not been made. The scan-shift simulation (8 chains), the four-state reset
simulation (21 outputs known) and the IR picture passed.

## Targets

Figures come from the release run of commit d5ee902 (`make signoff` on a
clean checkout), except where the run column names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner, register to register | 137 MHz (7.299 ns), setup and hold at slow and fast, every mode | met in func, scan and bist; the misses are at the DDR outputs and one BIST crossing (below) | release, `slack` |
| DDR output eye, `out_data` and `out_valid` | 3 ns setup, 1.5 ns hold at the receiver, 10 pF | setup -0.314 ns (slow), hold -0.071 ns (fast): **open** | release, `slack` |
| `clk_core` insertion delay from its pad | 3.5 ns | 2.471 ns slow, 1.647 typical, 1.174 fast | release, `make clock-report` |
| `clk_core` skew | 0.6 ns | 0.178 ns slow, 0.137 typical, 0.101 fast | release, `make clock-report` |
| Static IR drop at the power-virus power | 1.6% (2% at 1.25 times) | 0.17% on VDD, 0.18% on VSS (2.1 mV at the typical corner) | release, `ir` |
| Latency, queue read to FIFO write | 9 core cycles | 8 (7 for a hit that passes straight through) | release, `bench` |
| Throughput, every queue backlogged | 50 Mhit/s | 66.6 Mhit/s; the power virus runs at 50.0 Mhit/s with 12.5% escapes | release, `bench` |
| Starting utilization | 52%, or the pad ring's minimum | 42.8% placed (the ring sets the core), 44.6% routed | release, `make clock-report` and floorplan check |
| Size | about 31,000 instances | 31,143 placed at `WINDOW_DEPTH` 5 | runs/01_window_depth.rst |
| Router DRC, antennas, kit DRC, LVS | none | 0 router markers, 0 antennas; kit DRC with extra rules clean (1,030 Pad.fR markers of the kit's own pads noted); LVS clean | release, `routing`, `antenna`, `drc`, `lvs` |
| Mutants, coverage, gate-level bench incl. BIST on the final netlist | 26 of 30 and 14 of 20; 90% lines and branches | pass, pass, pass | release, `mutants`, `coverage`, `gatesim` |

## Closed and open

Closed:

- Specification, interface, plan, integration notes and the review table,
  with both reviews' cases (`doc/design_review.rst`).
- RTL of every unit at full size, `WINDOW_DEPTH` 5. **RTL freeze** at commit
  d5ee902 (the release commit's RTL); later RTL changes need a reason from a
  report, a review or a failing test. One change since: the span guard keeps
  its own reference and the core acknowledges an idle flush, for the failing
  bench run `guard_stall` from the ordering model (runs/14_span_guard.rst).
  The layout has not been rebuilt with it.
- Bench: 17 runs, all passing in Verilator (about 10 s) and in the simulator
  (sign-off takes the first 12, and `review` also runs the five ordering cases);
  sign-off's bench, mutants (28 of 30 caught in the last full draw) and
  coverage pass. Gate-level runs of the synthesized netlist pass.
- Flow: synthesis, pad ring and floorplan by query, power grid, scan (8
  chains of 663 to 664 flip-flops), placement, the `clk_core` trunk and trees,
  routing with antenna repair, fill cells, seal ring and metal fill, GDS.
  Router DRC 0, antennas 0, LVS and equivalence of the routed netlist pass.
- CI (`make ci`) passes on a clean checkout in about 6 minutes.

Open (each in `signoff/pending` with its figure):

- DDR output eye: -0.314 ns setup at slow (low half-word) and -0.071 ns hold
  at fast (high half-word). Three designs of the output stage were tried
  (runs 08, 10 and 11); the four edge pairs add up to 0.16 to 0.33 ns of slack
  between them and move by up to 0.4 ns between layouts, so the eye is at the
  edge of closing and needs a further design step.
- BIST-mode crossing from the output FIFO's read data to the link-side packer,
  -0.231 ns at slow (run 11). Capture registers at the SRAM pins have been
  added since (runs/15_fifo_capture.rst); the layout has not been rebuilt
  with them.
- Input pad slew: sign-off holds the 66 input pad pins to the 0.2 ns limit of
  the pads' dummy library, which the corners read for the corner cells.
- Top routing layer: the check counts the 72 signal ports, which are the
  kit's bond pads on TopMetal2; no routed signal wire is above Metal5. This
  row's reason starts with 'tool:'.
- `record`: runs/signoff.csv is written by the first whole run with
  `--record`, which has not been made.

The power-virus IR map before any ECO is `doc/ir_virus.png`, made by
`make signoff` from the release run (62.4 mW; worst drop 2.07 mV, 0.17%, on
VDD near the FIFO tap, 2.14 mV, 0.18%, on VSS at a clock-gate tap delay). With
the drop a tenth of the limit, no hot spot needs straps; the IR-drop ECO on
the frozen database has not been started.

## Documents

- `doc/specification.rst`: function, ordering rules, resets, BIST, unit interfaces
- `doc/interface.rst`: pins, records, SPI and registers, where requests meet
- `doc/plan.rst`: die, floorplan, clocks, output eye, power, budgets
- `doc/design_review.rst`: review cases, their fixes and covering runs
- `doc/integration.rst`: what the board and the system must provide
- `doc/ordering_model.rst`: the Murphi models of the ordering rules
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that decided something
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
| `make ci` | the test command: bench and mutants, the flow through placement, the early sign-off run, floorplan and output-noise checks, equivalence of the placed netlist, and the own checks' fault cases |
| `make signoff` | rebuilds every stage from a clean checkout to the filled GDS, runs the sign-off command, the scan-shift and four-state simulations of the final netlist and the IR picture |
| `make bench` | the twelve bench runs in Verilator |
| `make bench-activity-fault` | the power-virus run on a pattern that must fail its activity bounds |
| `make model` | the Murphi models (outside CI) |
| `make clock-report` | `clk_core` insertion delay and skew at every corner |
| `make -j 2 timing-report` | the final layout's timing, one session for each mode and corner as sign-off reads it, with each DDR lane's slack by clock edge (also run by `make final`) |
| `make eco` | the power-virus IR ECO on the routed layout (it needs the IR map of a whole sign-off run on that layout), then its GDS and clock report; `make eco-signoff` and `make eco-ir-picture` judge it |

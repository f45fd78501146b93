# Cagayan

Cagayan is a time-sorting hit concentrator for hybrid timing pixel modules.
Eight front-end column groups send 32-bit hits on 4-bit ports; the chip puts
every hit in time order and sends it to the board as 24-bit records on a
16-bit DDR link with a forwarded clock, at 50 Mhit/s sustained. It is one flat
IHP SG13G2 chip with 88 pads, ten two-port SRAMs and a 137 MHz core clock.

Status: trial netlist in progress. Not signed off.

## Documents

- `doc/specification.rst`: function, ordering rules, resets, BIST, unit interfaces
- `doc/interface.rst`: pins, records, SPI and registers
- `doc/plan.rst`: floorplan, clocks, power, budgets
- `doc/design_review.rst`: review cases, fixes and covering runs
- `doc/integration.rst`: board-level notes
- `tools/README.rst`: the tools that run each step

## Tools needed

The sign-off command `signoff` judges the design; only SIGNOFF PASS is signed
off. Synthesis, place and route, simulation and equivalence use the tools
listed in `tools/README.rst`, with Verilator, OpenROAD, KLayout and the IHP
SG13G2 kit.

## Test command

```
make ci
```

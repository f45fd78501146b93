Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12 THREADS=4`` ran on a
clean checkout of commit 491bec4, from 19:05 on. Its routed and trimmed DEF
and netlist were byte for byte those of the development build of the same
commit, so the flow repeats exactly.

Routed chip (level ``cagayan``)
-------------------------------

The whole run ended::

    SIGNOFF OPEN cagayan (not signed off): 27 passed; open: routing;
    not applicable: lock, frozen, rebuilt, levels, faults, record

The only open item is ``routing:top_layer``, the 'tool:' row of the bond pads
on TopMetal2. Figures recorded in runs/signoff.csv: setup slack +0.028 ns
(func and bist, slow), hold slack +0.059 ns (fast), power 74.3 mW, IR drop
2.113 mV (0.176%), wire length 2.65 m. ``ir_picture`` passed.

IR ECO (level ``cagayan_eco``)
------------------------------

The ECO stage ran from that run's IR map in the release checkout and, with
the same inputs, in the development build (identical hot spots: four
patches, 499 additions, 42 clock cells moved, 968 nets routed again, 0
router markers, 0 antenna faults). The release's whole sign-off of the ECO
layout had passed its bench when this record was written and had not yet
reached its decks, so its verdict is not here. What was run on the ECO
layout of the development build (``signoff run signoff/cagayan_eco.toml
--only frozen,grid,antenna,placement,macros,power,ir,parasitics,slack,
electrical,clocks,corners,equiv,structure``): 14 of 14 checks passed,
setup +0.028 ns, hold +0.059 ns, IR 1.965 mV (0.164%). Not run on it: drc,
lvs, routing, gatesim, rtl, crossings, sdc, constrained, exceptions, goals.

.. list-table:: Hot spots before and after (make eco-ir-picture, one scale)
   :header-rows: 1

   * - Patch
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - hot1, centre trunk taps
     - 2.113 mV
     - 1.815 mV
     - 2.083 mV
     - 1.965 mV
   * - hot2, windows
     - 1.784 mV
     - 1.597 mV
     - 1.904 mV
     - 1.839 mV
   * - hot3, FIFO tap
     - 1.761 mV
     - 1.616 mV
     - 1.917 mV
     - 1.760 mV
   * - hot4, windows
     - 1.689 mV
     - 1.610 mV
     - 1.912 mV
     - 1.770 mV

.. list-table:: Clock and slack, routed chip against ECO layout
   :header-rows: 1

   * - Figure
     - Before ECO
     - After ECO
   * - ``clk_core`` insertion, slow / typical / fast
     - 2.480 / 1.645 / 1.174 ns
     - 2.503 / 1.659 / 1.184 ns
   * - ``clk_core`` skew, slow / typical / fast
     - 0.307 / 0.231 / 0.179 ns
     - 0.302 / 0.228 / 0.179 ns
   * - worst setup, slow (func, bist)
     - +0.028 ns
     - +0.028 ns
   * - worst hold, fast
     - +0.059 ns
     - +0.059 ns
   * - DDR setup slow / hold fast
     - +0.099 / +0.059 ns
     - +0.099 / +0.059 ns

Clock figures are ``make clock-report`` on the development build's final
and ECO layouts; the DDR figures are ``make timing-report`` on them.

Not run on the release commit: the scan-shift, four-state, BIST and views
steps on the ECO layout, which follow the ECO's sign-off in ``make signoff``,
and ``signoff run signoff/cagayan_eco.toml --release``.

SRAM clock switch: the metal-only study and the choice of base layers
=====================================================================

Release 1.2 ends ``make signoff`` on the BIST run with layout delays: at
150 MHz and the slow corner, entering BIST, the plain clock mux of each
queue SRAM's write port passes a 0.34 ns pulse to ``A_CLK`` (design review
P4). The select is a register on the rising edge of ``clk_core``, so it
reaches the muxes inside the high phase of ``clk_core`` and the mux passes
what is left of that phase; the same mux can cut a ``clk_link`` pulse at
entry and at exit. The fix is a glitch-free switch on the link-side clock
pin of all ten SRAMs. We first tried it as a metal-only change of the 1.2
layout from its spare cells, against the budget that a metal change must
keep (the 1.2 worst ends within 2 ps, every class at least +0.067 ns of
setup at 150 MHz, hold met, ``clk_core`` insertion at most 3.5 ns and skew
at most 0.6 ns over every sink, the switched SRAM pins included).

Structure tried in metal
------------------------

Each memory took one spare cluster, the nearest to its mux: a gating flop
on each clock, taken from the clock net that entered the mux, two NOR gates
and an AOI gate (``clk = (clk_link | link_parked) & (clk_core |
core_parked)``), the AOI driving the memory's clock pin; the mux stayed in
place with its inputs tied low. Each side parks high on its own rising
edge, so the pin sees no short pulse. The ten memories shared a request
register, a two-flop synchronizer in each direction and the controller's
wait, built next to the BIST controller and fed to the memories through the
select's own buffer tree (core side) and a new four-branch net (link side).
The RTL of the change passed every bench run at both grades (17 of 17 at
7.299 and at 6.667 ns, with BIST 2,583 to 2,586 core cycles).

The stage (``eco/clock_switch.tcl``, ``make switch-study``) ran on the
release 1.2 delivered layout, of which a clean build of 2423710 gave a
byte-identical DEF. It took 78 of the 1,620 spare gates and flops in 33 s
and routed 143 nets with no router marker and no antenna violation. The
clusters stand 41 to 113 um from the memories' muxes, and four clock nets
already had 7 or 8 loads, so their two memories needed a split buffer to
stay within the fanout limit of 8.

Figures
-------

Clock arrival at the switched pins, OpenROAD with its own extraction of
each layout, derates off (BIST mode for ``clk_core``, functional mode for
``clk_link``):

.. list-table::
   :header-rows: 1

   * - Pin, corner
     - 1.2 mux
     - Metal switch
     - Change
   * - queue ``A_CLK``, ``clk_core``, slow
     - 2.413 to 2.514 ns
     - 2.829 to 3.514 ns
     - +0.352 to +1.100 ns
   * - FIFO ``B_CLK``, ``clk_core``, slow
     - 2.578, 2.580 ns
     - 3.056, 3.127 ns
     - +0.478, +0.548 ns
   * - queue ``A_CLK``, ``clk_core``, fast
     - 1.119 to 1.149 ns
     - 1.271 to 1.542 ns
     - +0.142 to +0.422 ns
   * - queue ``A_CLK``, ``clk_link``, slow
     - 1.729 to 1.763 ns
     - 2.073 to 2.532 ns
     - +0.327 to +0.804 ns
   * - FIFO ``B_CLK``, ``clk_link``, fast
     - 1.013, 1.014 ns
     - 1.207, 1.233 ns
     - +0.194, +0.219 ns

The slew at the pins rose from 0.09 to 0.12 ns to 0.24 to 0.37 ns at the
slow corner, since a single-strength AOI gate now drives the pin from its
cluster.

.. list-table::
   :header-rows: 1

   * - Budget item
     - 1.2
     - Metal switch
     - Budget
   * - ``clk_core`` insertion, BIST mode, slow
     - 2.763 ns
     - 3.514 ns
     - 3.5 ns
   * - ``clk_core`` skew, BIST mode, slow
     - 0.494 ns
     - 1.370 ns
     - 0.6 ns
   * - ``clk_core`` skew, BIST mode, fast
     - 0.258 ns
     - 0.575 ns
     - 0.6 ns
   * - FIFO bank 0 read to the BIST capture, setup at 150 MHz, slow
     - +0.425 ns
     - +0.070 ns
     - +0.067 ns
   * - FIFO bank 1, the same
     - +0.448 ns
     - +0.159 ns
     - +0.067 ns

Hold at the memories' inputs did not bind: the worst hold of each memory's
port stayed on its BIST inputs, which the switch does not touch (+0.241 ns
at queue 0, fast corner, before and after).

Conclusion
----------

The metal switch breaks the skew budget by 0.77 ns and the insertion limit
at queue 0, and leaves the FIFO banks' BIST read at the edge of its class
margin. The cause is structural: the spare cells stand 41 to 113 um from the
pins, where the mux stood on them, so every switched clock leaves for a
cluster and comes back through two gates of single strength in place of one
mux, and a memory whose clock net was full also passes a split buffer. The
change is 0.35 to 0.58 ns at most pins, against 0.29 to 0.46 ns of room
under the 0.6 ns skew window. Moving the gates' clocks up the tree to win
that back would put each gating flop, which takes its clock from the
gate's input net, a gate delay (0.35 to 0.5 ns) ahead of its pin, so pin
and flop would both have to fall inside the window with each tap placed to
within about 0.1 ns at every corner. That was not tried.

The change therefore goes into the base layers as release 1.3, with the
same control and integrated clock gates in place of the NOR and AOI gates
(doc/plan.rst, "SRAM test clock switch"). The study's stage and settings
stay in ``eco/`` for a later look, and run only on a release 1.2 layout.

Cagayan implementation plan
===========================

Cagayan is built as one flat IHP SG13G2 chip with its pad ring, at one
sign-off level named ``cagayan``. There is no hardened partition: at about
31,000 instances and ten SRAMs a flat layout takes minutes, and one database
lets the clock trunk and the power-virus ECO work on the whole die. The
function is in the specification and the pins and registers in the interface
note. This note gives the sizes and margins that the floorplan, clocks and
power grid are built from.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Core clock at the slow corner (1.08 V, 125 C)
     - 137 MHz (7.299 ns), setup and hold met at slow and fast; the 150 MHz
       grade (6.667 ns) of the same layout, with 1% of its period (0.067 ns)
       of setup slack beyond the uncertainty in every class of path
   * - ``clk_core`` insertion delay from its pad
     - 3.5 ns at most
   * - ``clk_core`` skew
     - 0.6 ns at most
   * - Static IR drop, VDD and VSS
     - 2% at 1.25 times the power-virus power, so 1.6% at the virus's own
   * - Latency, queue read to output-FIFO write
     - 9 core cycles at most
   * - Throughput
     - 50 Mhit/s sustained
   * - Starting utilization
     - 52%, or lower where the pad ring sets the core

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
   * - ``clk_core``
     - pad at the SW corner
     - 7.299 ns (137 MHz), 6.667 ns (150 MHz grade)
     - 0.219 ns, 0.2 ns (3% of the period)
   * - ``clk_link``
     - pad on the north edge, west end
     - 20 ns
     - 0.6 ns
   * - ``out_clk``
     - generated on the ``out_clk`` port from ``clk_link``
     - 20 ns
     - 0.6 ns
   * - ``spi_sclk``
     - pad on the north edge
     - 100 ns
     - 3.0 ns

Hold uncertainty is 50 ps for every clock, and every cell and net carries a 5%
early and late derate. The three input clocks are asynchronous; every crossing
has a bound of one core period of the grade and no hold check.

One layout serves both grades. The constraints take the core period and its
setup uncertainty from two variables, which each sign-off level's
configuration sets (``cagayan`` and ``cagayan_eco`` at 137 MHz,
``cagayan_150`` at 150 MHz) and the flow sets to the faster grade, so that
placement, the clock tree and every repair work against 6.667 ns.

Modes are ``func``, ``scan`` (``test_mode`` = 1, one 25 MHz clock on
``clk_core`` through the test clock muxes) and ``bist`` (``bist_en`` = 1, the
SRAMs' link-side clock pins on ``clk_core``). ``bist`` keeps the functional
port budgets.

Pad ring and die
----------------

The pads are 80 um wide and 180 um deep, the corner cells 180 um square, and
each side adds 70 um of bond pad and 70 um of seal ring offset. The east edge
holds the most pads, 25, because the two ``IOVDD`` and two ``IOVSS`` pads sit
among the DDR outputs to give their switching current a short return path.
That edge sets the ring:

- pad row: 25 x 80 um = 2,000 um, plus two corners of 180 um, is 2,360 um;
- die: 2,360 + 2 x 140 = 2,640 um square (7.0 mm2);
- inside the pad ring: 2,640 - 2 x (140 + 180) = 2,000 um square, of which the
  core ring and its clearance take about 50 um on each side, so the core is
  about 1,900 um square (3.6 mm2).

The estimate for the logic is 31,000 instances, about 5,000 of them
flip-flops. At 69 um2 for a scan flip-flop and about 12 um2 for the rest, the
cells take about 0.65 mm2. The ten SRAMs are 702.83 x 136.97 um each, 0.963 mm2
together. A 52% outline would be (0.65 + 0.963) / 0.52 = 3.1 mm2, smaller than
the ring's core, so the ring sets the core and utilization starts near 45%.
The measured figure is in the README.

Floorplan
---------

The SRAMs have every signal pin on one long edge (Metal2) and their supplies
on Metal4. They keep R0 or MX, since a rotated macro would put its Metal2 pins
on a vertical edge, against the preferred direction, and they are a wall to
vertical routing. Pairs face their pin edges across an 80 um channel that holds
the interface logic of both; a 40 um halo is kept on the other sides.

- West column, at the top of the core near the west pads: queues 0 and 1 as one
  pair, queues 2 and 3 as another. The port receivers of groups 0 to 3 sit
  between their pads and the channels.
- South block, flush with the east end of the south edge: queues 4 to 7 in two
  rows around one shared channel; read data leaves through the gap between the
  two columns toward the center.
- East, above the south block at the height of the output pads: the output FIFO
  pair, with its write logic at the west end of its channel and the packer and
  DDR output toward the east pads.
- Center: windows, merge tree and delta coder, each on the line from its queues
  to the FIFO.
- North strip: SPI, register file and BIST controller.

Read data is captured in flip-flops placed under each SRAM's ``B_DOUT`` pins,
in the queues on ``clk_core`` and in the output FIFO on the B port's own clock
after its test clock switch. The FIFO's capture thus stays inside one clock in
every mode, and in BIST only a flip-flop's clock to output and the packer's
merge logic are left in the crossing to ``clk_link``.
The SRAM's clock to output is 5.25 ns at the slow corner at the least load
(5.5 ns with the 5% derate, 5.65 ns as loaded in the layout). At 150 MHz,
with 0.2 ns of uncertainty, that leaves about 0.8 ns for the wire and the
capture flip-flop's setup (0.4 ns for a scan flop). No logic stands between
the pin and the capture flip-flop: the queue's ``rd_data`` loads on every
edge, with no load enable, and each SRAM clock pin of a read port hangs one
buffer above its leaf, so that the SRAM is clocked before its capture
register. The BIST controller takes every SRAM's read data straight from the
pins into capture registers whose taps are delayed by two buffers after the
taps are balanced, since a FIFO bank's BIST read clock comes through its
test clock switch and their compare stage has more than 2.5 ns to spare. The
core-side gate of each FIFO bank's switch takes its clock up to three
buffers or inverters above its leaf, where the net has room and the
polarity is kept, so that the bank's read clock and capture come early
enough for the 150 MHz grade.

Timing budgets
--------------

The two paths that set the period are the SRAM read above and the merge node.
A node compares two 16-bit timestamps modulo 2^16 (a 16-bit subtraction),
selects one of two 35-bit items, writes its two-entry buffer and updates its
handshake, all in one cycle. At the slow corner a 16-bit carry chain takes
about 1.8 ns and the select and buffer write about 1.2 ns, which leaves more
than 2 ns of the 6.7 ns that remain after uncertainty and derate. The window
keeps its "R test passed" flags in registers, so the head's valid flag that the
node reads comes straight from a flip-flop.

Margins by class
~~~~~~~~~~~~~~~~

Sign-off's timing reports of the delivered ECO layout in the whole run of
release 1.1 (runs/28_release_1_1.rst, ``make margins-levels``) give these
worst ends, setup at the slow corner and hold at the fast one:

.. list-table::
   :header-rows: 1

   * - Class of path
     - Setup at 150 MHz (ns)
     - Setup at 137 MHz (ns)
     - Hold (ns)
   * - Register read-back
     - +0.784
     - +1.397
     - +0.188
   * - DDR lanes
     - +0.114
     - +0.114
     - +0.061
   * - SRAM reads, and the core reference from a queue read
     - +0.240
     - +0.853
     - +0.178
   * - Port receivers and queue writes
     - +0.316
     - +0.929
     - +0.181
   * - Merge tree, windows and coder
     - +0.497
     - +1.110
     - +0.181
   * - BIST controller
     - +0.629
     - +1.242
     - +0.177
   * - Reset recovery and removal
     - +0.742
     - +1.066
     - +0.306
   * - Output FIFO, packer and link side
     - +1.591
     - +2.204
     - +0.159
   * - SRAM inputs
     - +1.708
     - +2.321
     - +0.129
   * - Scan mode, shift and capture, 40 ns test clock
     - +2.807
     - +2.807
     - +0.094
   * - Crossings under one core period of the grade
     - +4.111
     - +4.743
     - none (no hold check)

The SRAM read, at 5.5 ns of the 6.667 ns period, is the tightest core path
at 150 MHz, as budgeted; the register read-back, which set the period in
release 1.0.1, is registered in three stages now (runs/27).

Clock tree
----------

``clk_core`` enters at the SW corner and must reach the center (about 1,300 um
away in each axis) and all ten SRAMs. A placed trunk of large buffers on
Metal4 and Metal5, at double width and spacing, runs from the pad toward the
core center, with taps to the west column, the south block, the FIFO channel,
the center and the north strip. Tree synthesis builds below the taps with
bounded skew and a fanout of at most 8, the kit's limit.

.. list-table:: Insertion budget
   :header-rows: 1

   * - Part
     - ns
   * - Pad
     - 0.3
   * - Trunk
     - 1.0
   * - Taps
     - 0.6
   * - Leaves
     - 0.8
   * - Clock gate
     - 0.3
   * - Total (limit 3.5)
     - 3.0

The skew budget is 0.4 ns against the limit of 0.6 ns, and 0.55 ns once the
BIST capture taps are delayed for the 150 MHz grade: the skew counts every
``clk_core`` sink, the SRAM clock pins and the delayed capture registers
among them, so the write-only clock pins of the FIFO banks stay on their
leaves. The skew is measured in functional mode and in BIST mode, where the
switched SRAM clock pins and the FIFO banks' read capture also take
``clk_core``. ``clk_link`` is
balanced so that its port registers on the west, south and east edges lie
within 0.6 ns of their mean arrival. The 18 DDR muxes hang on one ``clk_link``
leaf.

SRAM test clock switch
----------------------

In BIST the link-side clock pin of each SRAM (port A of a queue, port B of
an output FIFO bank) runs on ``clk_core``, so that the memory's own BIST
clock mux only ever switches between two copies of ``clk_core``. Release 1.2
switched that pin with a plain mux whose select, a register on ``clk_core``,
reaches the mux inside the high phase of ``clk_core``; the mux then passes
what is left of that phase, and it can cut a ``clk_link`` pulse too (design
review P4). Release 1.3 replaces it by a glitch-free switch
(``rtl/clock_switch.sv``).

Each memory has its own gate: an integrated clock gate (``sg13g2_slgcp_1``)
on its ``clk_link`` net and one on its ``clk_core`` net, and an OR of the two
gated clocks onto the pin. A gate's latch takes its enable only while its
clock is low, so the clock being left stops after its own falling edge, and
the new one starts with a whole pulse. The ten memories share one control
next to the BIST controller:

- ``link_request``, a core register, asks the link side to stop. It takes
  ``select or core_run`` only when the link side's answer equals it, so no
  request is in flight when the core side starts, however often the select
  moves.
- A two-flop synchronizer on ``clk_link`` carries it to the link gates'
  enable (``link_run`` is its inverse). A link register one edge later
  (``link_gate_closed``) marks that the gates' latches have taken it at the
  falling edge between, and a two-flop synchronizer on ``clk_core`` brings
  that back as the answer; a ``clk_link`` stopped high holds the answer.
- ``core_run``, a core register, starts the core side once the select, the
  request and the answer all stand, and stops it on the first edge after the
  select falls.

The select is the BIST request out of its synchronizer or the controller's
own select. The controller starts its sequence only once ``core_run`` is
high, so the memories' BIST enables change only while the core side runs
alone, and its select keeps the switch on ``clk_core`` until it has lowered
them. The memories' enables stay held (``bist_hold``, or the request or the
answer) from the request until the link side runs again, and the hit path
stays in reset on both sides until then (``hit_path_hold``, passed to the
link side by the reset controllers' hold handshake, specification
"Resets"). BIST takes 2,583 to 2,590 core cycles from the rise of
``bist_en``; the bench runs at both grades saw 2,583 to 2,586.

A reset of the core clears the select and the request at once; the core
side stops on its next edge and the link side starts after the request has
crossed, so the pins see no short pulse. The synchronizers and ``core_run``
have no reset, so that no gate's enable changes except on its own clock; a
link reset alone does not touch the switch. Both clocks must run for the
switch to move. With one stopped it waits, its pins static, the test does
not start and the hit path stays held.

In scan mode ``test_mode`` opens both gates of every switch. The
functional constraints hold ``core_run`` at 0 and the BIST constraints the
link request's synchronizer output at 1 (link side stopped), so that each
SRAM clock pin takes one clock in each mode; assertions in the RTL check
those cases in every bench run. The gates' enable checks are timed in the
mode where their enable is free: the link gates in ``func``, the core gates
in ``bist``. The two new crossings are two-flop synchronizers (listed in the
sign-off configuration); the memories' hold into the link-side enables is an
``other`` crossing, since it changes only while the memory's link clock is
stopped or the hit path is in reset.

The change was first tried in metal alone on the release 1.2 layout, from
its spare cells, and missed the clock budget by 0.77 ns of skew; runs/30
has the figures.

Output eye
----------

Data and ``out_valid`` change on both ``clk_link`` edges through a
clock-selected mux, and ``out_clk`` comes through a copy of that mux, so the
two are edge-aligned at the chip. The board needs each half-word delayed
against the ``out_clk`` edge that captures it, with 3 ns of setup and 1.5 ns
of hold inside a 10 ns half-period. Each lane therefore has four edges to
keep: the high half-word starts on the select's rising edge (setup, slow
corner) and ends on its falling edge (hold, fast corner), and the low
half-word the other way round. The window is narrow because every delay on
chip spreads by a factor of about 2.5 between the corners, and because the
setup uncertainty (0.6 ns), 5% derate on both 10 pF output pads (about
4.1 ns slow) and the ``clk_link`` input pad's falling edge, which is 0.6 ns
slower than its rising one at the slow corner, all come off it.

We weighed two launch structures:

- Registers on both edges, joined by an XOR in front of the pad. The clock
  path then ends at flip-flops, so the shared part of the ``clk_link`` tree
  gets reconvergence credit (0.11 ns at the slow corner, measured on the
  release layout), but the path gains a clock-to-output and an XOR, and the
  scan chains and the bench's view of the pins change.
- The present clock-selected mux. A clock used as data gets no credit, but
  the structure is proven in the bench, scan and equivalence, and its four
  edges can be moved separately: pairs of NAND and NOR gates in the select
  delay the rising edge more than the falling one, two such pairs in the
  ``out_clk`` lane hold back that clock's rise, and the common delay line
  moves all four.

We kept the mux. With the pads timed from their own tables, the release
layout already read +0.094 ns setup and -0.001 ns hold at its worst lanes,
so the 0.11 ns of credit was not what decided it; the scatter between lanes
(0.3 ns there) was. Each lane's cells (scan mux, delay line, DDR mux, select
pairs and hold gates, found from the pad through nets of one load) are now
set down in the rows in front of the pad and locked before global placement,
which brings the lanes within 0.05 ns of each other. After routing, a trim
stage reads each lane's four edges at the slow and fast corners, one corner a
session on a fresh extraction as sign-off reads them, and turns the delay
line's two half cells and three fine cells (one footprint) into each other to
centre the lane, at 0.090 ns slow and 0.037 ns fast a step. The margin left is
about 0.05 ns on each side, because a step moves setup 2.4 times as far as
hold. The constraints give ``clk_link`` an input transition of 0.3 ns or less
and the other inputs 1 ns or less, which the board must provide.

Power
-----

A core ring on TopMetal1 and TopMetal2 joins the twelve core supply pads.
Its two loops are 10 um wide and 5 um apart, the kit's space beside a
TopMetal2 line wider than 5 um over a run of more than 50 um (TM2.bR), and
the outer loop keeps 16 um from the pads' inner edge. The kit's deck
measures that rule, and its
Metal1 to Metal5 rules of the same form (M1.e, M1.f, Mn.e, Mn.f), against
each metal's own wide part with a shielded separation, in which the edge of
one wide line hides a second beside it, so two wide lines too close are
never reported; sign-off's ``drc`` therefore also runs the project's deck
``signoff/decks/wide_space.drc``, which measures the same separations
transparently with the kit's values (``make wide-space-fault`` draws a case
that the kit's deck passes and this deck fails).
TopMetal1 straps run north-south and TopMetal2 straps east-west over the core,
with via stacks to the Metal1 rails; Metal5 straps cross each SRAM's Metal4
supply pins. The drop limit of 2% at 1.25 times the virus power is 1.6% at the
virus's own power, because static drop is linear in current: 17 mV on the
1.08 V slow supply, or 19 mV at the 1.2 V typical corner that sign-off uses for
power. The virus puts its current at the center, farthest from the pads and
among the densest clock buffers. Hot spots from the first full sign-off are
lowered by an ECO on the frozen routed database (TopMetal straps and via
stacks down to the rails, and spread clock buffers), keeping every timing
target. The ECO's budget: worst setup and hold ends within 2 ps of the
routed chip, every class of path within 10 ps at each grade, and the clock
within its insertion and skew limits. The ECO leaves out every via stack
that would cut a wire of a path within 0.1 ns of its class's worst end at
either grade, or come within 1 um of one, in sign-off's timing of the routed
layout. It cuts no net whose pins reach more than 20 um beyond the patch,
since a cut net is routed again from end to end and moves the wires around
it far from the hot spot (in release 1.2 such reroutes took 16 ps from the
BIST controller's worst path, whose own wires were never touched). A clock
buffer of a hot spot moves only where every register it clocks, and every
register its driver clocks, lies 50 ps or more above its class's worst end,
as launch and as capture, at both grades, since a move shifts the clock at
all of them (runs/27, runs/29). It goes to a free site within 20 um and six
rows, outside every other patch and 8 um from the patch's other clock cells,
where the start map's drop is lower than at its old place on both nets; of
those, it takes the one whose worse net is lowest against the patch's worst.
In release 1.5's first ECO a buffer pushed a few rows away from the VSS spot
landed on the VDD spot's row and raised that patch's VDD drop by 12 uV.

Each patch gets new straps of both nets, because a net's straps in one patch
also lower its drop in the next. Its patched nets are those with a hot spot
in it, and only their drops must fall. The ECO's own estimate, a step of
``make signoff`` after the ECO, analyses its grid as sign-off does, from the
cells' power of sign-off's run on the routed chip, and each patched net must
fall by 2 uV or more; it builds nothing that sign-off reads. New metal adds coupling to the clock wires below it, so
sign-off's power of the ECO layout reads slightly higher and its drop at a
patch 1 to 2 uV above the estimate.

Fill uses plain fill cells. The earlier reason, that the kit's decap cells
break rule M1.b, did not hold on this layout: with every gap of the routed
release 1.1 layout filled with decap cells after detailed routing (108,656
``decap_8`` and 4,112 ``decap_4``, 1.41 mm2, about 3.9 nF), the kit's Metal1
rules found nothing on the whole chip, and no router wire on Metal1 came
within 0.18 um of a decap's Metal1; a wire planted 0.10 um from one does give
M1.b markers in the same deck. Placed before detailed routing, 1,330 decap
cells beside the clock buffers and over the virus's hot spot also routed
with no violation and moved worst setup and hold by 0.03 ns at most
(runs/29). We keep plain fill in release 1.2 because the deck's extra rules
and LVS have not been run on a chip with decap cells, and because sign-off
measures only static drop, which decap cells do not lower.

Test
----

Eight scan chains, balanced, are shifted at 25 MHz on ``clk_core`` through the
test clock muxes, chain N from ``portN_data[0]`` to ``out_data[N]``. Flip-flops
become scan flip-flops after the floorplan and are stitched by location after a
first global placement; no chain ends on a synchronizer's first stage. Clock
gates are ``sg13g2_slgcp_1``, enabled in shift. The memory BIST runs March C-
on all ten SRAMs at 137 MHz.

Spare cells and metal revisions
-------------------------------

A later fix of some tens of gates and a few registers should cost the masks
from Metal1 up and not a new base. We therefore place clusters of spare cells
on a 200 um grid over the core before the clock tree, so that every logic
cell has a cluster within 141 um at the grid's worst point. Where a grid
point falls on an SRAM or its halo, its cluster moves to the nearest free
rows, and more clusters go beside the farthest logic cells until each one is
within 135 um of a cluster after legalization. Each cluster holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Serves
   * - ``inv_1``, ``inv_4``, ``buf_2``
     - 2, 1, 1
     - polarity, a buffered or delayed copy of a net
   * - ``nand2_1``, ``nor2_1``
     - 2, 2
     - a gated enable or a new decode term
   * - ``a21oi_1``, ``o21ai_1``
     - 1, 1
     - AND-OR and OR-AND terms of a mux or a set/clear
   * - ``xor2_1``, ``xnor2_1``
     - 1, 1
     - a compare bit or a parity term
   * - ``mux2_1``
     - 1
     - a select or a hold loop
   * - ``dfrbpq_1``
     - 2
     - a register with reset
   * - ``tielo``, ``tiehi``
     - 4, 1
     - the cluster's tie-offs, and constants for a change

Every input is tied, low through the cluster's four tie-low cells (eight loads
each, the cells' fanout limit) and the flops' ``RESET_B`` high; every output
is open. The flops' clock pins are tied low, so the tree never sees them:
they cost no clock power, insertion or skew. A change that uses one joins its
clock pin to the nearest leaf net of the tree in metal, which adds one load
to that leaf. The spare flops are plain flops outside the scan chains, so
every functional flop stays on a chain. The spares themselves cannot be
tested (inputs tied, outputs open), and their faults are outside the scan
coverage.

The spares are created after global placement, locked and kept dont_touch by
every later stage, the IR ECO included, and fill goes round them. The flow
reports them apart from the design at each stage (``spares.rpt``).

The ``REVISION`` register (interface note) gives the base layers' revision
from the RTL and a 4-bit metal field from four tie pairs, each a tie-low and a
tie-high cell placed side by side beside the register read-back and locked.
Each bit's net is joined to its tie-low cell in this release. A flip joins
it to the tie-high cell a cell width away instead, which needs Metal1, Via1
and Metal2; where the new value goes through spare cells, the router takes
the nets up to whatever layer it needs (Metal5 in the rehearsal below).
``make rehearsal`` shows this on a copy of the delivered layout: it routes
bit 0 from its tie-high cell through the two small inverters of the nearest
cluster to its load, in metal and vias alone, and sign-off's ``frozen`` check
with the base layers kept and its ``equiv`` check against the RTL with the
metal field at 1 judge the result under ``signoff/cagayan_metal.toml``,
which stays for the next metal-only change.

Throughput and sizes
--------------------

- The output link carries 32 bits per 20 ns, 66.7 M records/s. A plain hit is
  one 24-bit record and an escaped hit two, so 50 Mhit/s holds while at most a
  third of the hits are escaped.
- The tree gives one hit per core cycle, 137 Mhit/s, so the core is never the
  limit.
- The output FIFO holds 512 records: 10 us of link time at 50 Mhit/s.
- Each queue holds 256 hits: 41 us of one group at its full 6.25 Mhit/s.
- The span guard keeps every held timestamp less than 2^15 ahead of its
  floor, which stays at least 2^14 behind R in the core. A hit read into a
  window then lies less than 2^15 - ``LATENESS`` ahead of R, where the R test
  is right, so ``LATENESS`` is at most 16,383 ticks. Before the guard's first
  answer after a flush, the R test also holds back a hit whose top six bits
  lie ahead of R's.

Clock trunk
===========

The plan asks for a placed trunk from the SW corner pad toward the core
centre, taps to the parts of the core, and the tree builder below the taps
only. These runs decide how the taps are fed and balanced. All of them start
from the placed chip of the same flow, and the figures are the slow corner
with estimated wires unless a row says otherwise.

Tree from the pads
------------------

Given the clock pad's net and the two test clock mux outputs, the tree
builder built clk_core to a depth of 109, with 11.8 to 16.3 ns of latency.
It leaves nets behind clock gates as they stand when it is given nets, so
the BIST capture gate drove its 320 flops and each register-file gate its
64 flops on one net each:

::

  [INFO CTS-0016]     Fanout distribution for the current clock = ... 64:8, 320:1..
  [INFO CTS-0901]  Latency 11807.1 - 16286.9 ps, skew 4479.8 ps, largest slew at a register 20969.3 ps

Trunk and taps
--------------

The trunk is a chain of sg13g2_buf_16 from the pad pin to the core centre,
no wire longer than 600 um, on Metal4 and Metal5 at twice the width and
spacing. From its end a chain of buffers runs to the middle of each part's
sinks: the two SRAM pairs of the west column, the south block, the FIFO
channel, the north strip and the centre. The tree builder then works below
the taps, below the clock gates and below the test clock muxes.

The builder balances each tap's tree, not the taps against each other, and
the taps came out between 1.45 and 2.87 ns in the first runs. Two things
set the latest:

- The BIST capture gate clocks 320 flops, 32 in front of each SRAM. Its tree
  alone took 1.1 to 1.25 ns. The gate now stands at the middle of its loads,
  out of the north region, with a tap of its own for each region it reaches.
  Its latest flop went from 2.87 to 2.46 ns.
- The west column's tap reached both SRAM channels and took 0.7 ns of tree.
  Each pair now has its own tap (0.29 and 0.27 ns of tree).

The builder keeps its leaves within the fanout limit of 8 but hung 15
leaves and two SRAM test clock muxes on the root of the lower west tap, and
setup repair later took tree buffers out. Nets over the limit now get one
more level before balancing (six in the final build), and every buffer
and inverter of the clock networks is kept from the repairs. Every tap whose
latest sink comes early then gets sg13g2_buf_4 delay buffers in front of
it, 0.12 to 0.13 ns each, in two passes, the second from the delay each
buffer actually gave in the first.

.. list-table:: Latest sink of each tap, slow corner, estimated wires, final build
   :header-rows: 1

   * - Tap
     - Before balancing (ns)
     - After (ns)
   * - west, upper pair
     - 2.07
     - 2.55
   * - west, lower pair
     - 1.77
     - 2.65
   * - south block
     - 1.98
     - 2.59
   * - FIFO channel
     - 1.58
     - 2.60
   * - north strip
     - 1.71
     - 2.59
   * - centre
     - 1.85
     - 2.58
   * - BIST capture gate, four region taps
     - 2.22 to 2.58
     - 2.54 to 2.64
   * - register-file gates
     - 2.06
     - 2.54
   * - SPI test clock mux, scan mode
     - 2.20
     - 2.59
   * - link test clock mux, scan mode
     - 3.11
     - 3.08

Test clock muxes
----------------

In scan mode clk_core reaches the link and SPI registers through their test
clock muxes. Fed from a west tap, the link registers came 1.5 ns after the
core's in scan mode, and scan hold repair met 6,010 failing ends. The muxes
now take clk_core from the pad by chains of their own. The link tree behind
its mux still takes 1.3 to 1.9 ns, so its scan-mode time is 2.8 to 3.2 ns.
Balancing every other tap to it would have put clk_core at 3.2 ns, so a late
mux tap is left late, and scan hold repair closes the crossings. Hold repair
of all three modes added about 1,280 buffers at this stage, most of them on
scan_en and on the scan-mode resets, whose tester inputs come with no delay.

A limit on the builder's own skew (-max_skew 0.2) changed nothing within a
tap and made the link tree slower (mux tap 3.19 ns against 2.80 ns), so the
flow passes none.

Result
------

The SRAM clock pins hang one level above their leaves (see the routing
record), so the earliest sinks are SRAM pins. Measured by the clock report
on the routed chip, with extracted wires and without derates:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew (ns)
   * - slow
     - 2.536
     - 0.285
   * - typical
     - 1.675
     - 0.202
   * - fast
     - 1.197
     - 0.159

The extraction takes sign-off's 20 ohm cuts, which added about 0.1 ns of
insertion at the slow corner against the platform's 2 ohm. The budget is
3.5 ns of insertion (plan 3.0) and 0.6 ns of skew (plan 0.4).
clk_link's 75 port registers (port receivers, out_ready and the DDR
half-word registers) lie within 0.106 ns of their mean at the slow corner
and 0.037 ns at the fast one. The 18 DDR mux selects share one branch of
three equal leaves.

Unchecked
---------

The clock report times at the RC of the rules file, one set for all
corners; sign-off's max and min RC are not used here. No register or SRAM
clock pin has an edge slower than 120 ps at the typical corner, against
sign-off's 150 ps; this was measured once by hand, not by the report. Six
SRAM clock pins behind a small leaf buffer had 178 ps before their net got
a strong driver. On the build before last, sign-off's clock check passed
all 27 of its items.

Cagayan specification
=====================

Cagayan is a time-sorting hit concentrator for hybrid timing pixel modules.
Eight front-end column groups send 32-bit hits on 4-bit ports. The chip
restores time order across all groups and sends the hits to the board as
24-bit records on a 16-bit DDR link with a forwarded clock, under ``out_ready``
backpressure. It sustains 50 Mhit/s. It is one flat IHP SG13G2 chip with 88
pads; the pins and registers are in the interface note, and the floorplan,
clocks and power are in the plan.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Function
   * - ``port_receiver`` x8
     - link
     - assembles a hit from eight nibbles
   * - ``reference_tracker``
     - link
     - keeps the chip-wide reference R, applies the span guard, detects idle
   * - ``hit_queue`` x8
     - link / core
     - 256 x 32 two-port SRAM; written on the link clock, read on the core clock
   * - ``reorder_window`` x8
     - core
     - ``WINDOW_DEPTH`` hits kept sorted; decides when its head may leave
   * - ``merge_node`` x7
     - core
     - three levels of compare-and-select over the eight window heads
   * - ``delta_coder``
     - core
     - turns the sorted hits into 24-bit records
   * - ``output_fifo``
     - core / link
     - two 256 x 32 SRAM banks holding 512 records, one record a word
   * - ``record_packer``
     - link
     - packs records into 32-bit link words, fills idle partial words
   * - ``output_link``
     - link
     - DDR launch, delay lines, forwarded clock
   * - ``spi_port``, ``register_file``
     - SPI / core
     - configuration, counters and status
   * - ``mbist``
     - core
     - March C- over all ten SRAMs

A hit that passes straight through takes 8 core cycles from the queue's SRAM
read to the output FIFO's SRAM write: capture of the read data (1), window
insert and core reference (2), R test (3), three merge levels (4 to 6), coder
(7), FIFO write (8). A hit that is already behind the core reference when it
is read passes the R test on insert and takes 7. The limit is 9. The
count is the number of core clock edges from the one at which the queue SRAM
samples the read to the one at which the FIFO SRAM samples the write. The
``LATENCY`` register records the largest such count for hits that enter an
otherwise empty core path.

The limit of 9 cycles applies while every window holds a releasable hit and
the output is not stalled, so that no merge node waits. A hit that enters an
empty path can still wait at a node whose other side is not clear, for
example while another group's queue read is in flight. ``LATENCY`` counts
that wait too. With two late hits on groups 0 and 3 sent one link cycle
apart, the first waits at the root for the second's read, and the register
read 9 to 13 cycles over the phases of the link clock (run record "Mutants
that survived the draw", section "Latency behind a write").

Time order
----------

Timestamps are 16 bits and wrap. Two timestamps ``a`` and ``b`` compare by the
sign of ``a - b`` taken modulo 2^16 as a signed 16-bit number, which is right
while they lie less than 2^15 apart. The rules below keep every pair of
timestamps that the core compares within that span.

Chip-wide reference R
~~~~~~~~~~~~~~~~~~~~~

All groups share one time base. R is the newest timestamp accepted on any
enabled group, kept on the link side. An accepted hit with timestamp ``t``
moves R to ``t`` when ``t - R`` is positive; of several hits accepted in one
link cycle the newest counts. R is invalid after reset, BIST and an idle flush,
and the next accepted hit loads it.

A front end may send a hit at most ``LATENESS`` ticks behind R. ``LATENESS`` is
0 to 16383 (2^14 - 1). A hit further behind is still sorted if the span guard
keeps it, but may come out late.

R reaches the core through a handshake whose request passes three core
flip-flops, one more than the queue pointers pass. A new value of R is
therefore seen in the core no earlier than every hit accepted before it is seen
in its queue. The handshake and the tracker's pipeline make the crossed value
trail the queues by up to about 20 core cycles, so the core keeps its own
reference: the newer of the crossed R and the timestamp of a hit just read from
a queue (one read a cycle, the lowest group). That hit was accepted, so R on
the link side is at least as new, and every hit accepted in the same or an
earlier link cycle is visible in its queue by the time the read data arrives.
All windows judge against this one core reference; the clear rule below needs
them to share it. A read that a full window holds back, for example behind a
stalled output, can reach the core on the same edge as a newer R, and the
newer of the two is taken then too.

Span guard
~~~~~~~~~~

Under long backpressure, or when an idle flush meets a stalled output, new hits
could move R more than 2^15 ticks away from hits still held in the chip, and
modular compares would then misorder them. The link side therefore keeps a
floor F, a timestamp that nothing held in the chip is older than: no accepted
hit before it is coded, not B and not R on either side. A completed hit with
timestamp ``t`` is accepted only if ``t - F``, taken modulo 2^16, is less than
2^15. Other hits are dropped and counted in ``DROPS[N]``. Every held timestamp
then lies in the span from F to F + 2^15 - 1, so every pair that the chip
compares lies less than 2^15 apart, whatever the input. F and the minimums
below are kept in steps of 1,024 ticks, rounded down, so a hit is placed
against F by its top six bits.

F is invalid after reset and BIST and during an idle flush. While it is
invalid, the newest of the hits that complete in one link cycle and can be
written (their queue is not full) sets F 2^14 below its own step, and every
hit of that cycle is judged against it. F then lies at least 2^14 behind R.

F rises in rounds. The link side starts a round by changing a request toggle
that crosses with R. When the core sees the new request it takes the smallest
of these, measured back from its R:

- R - 2^14;
- B;
- each window's head (the oldest hit of its window);
- each item held in the merge tree.

Distances are counted in steps of 1,024 ticks and rounded up, so the core
floor can only come out lower than the oldest. The core answers with it, in
the bundle that also carries the flush acknowledge, and adds two things for
each queue: a flag that is set when the queue has been idle (empty, with no
read in flight) at some cycle since the round before, and the block of its
oldest entry that has not yet entered its window.

Hits still in a queue are not in the core floor, so the link side keeps the
smallest timestamp it accepted since the request and the smallest of the
round before it. Each queue's entries also form blocks of 64, numbered with
the queue pointers' wrap bit: eight blocks over two laps of the write pointer,
so that a queue's at most 256 entries lie in at most five of them, each block
holding entries of one lap alone. For each block the link side keeps the
smallest step written into it in its lap. A block that the write pointer
enters again a lap later is another block and starts a minimum of its own,
while entries of the lap before may still be queued, so a kept minimum
stands only for entries written in the same lap, however full the queue is.
On each answer:

- a queue whose flag is set holds no entry older than the two rounds' hits,
  so each of its blocks that is still in use takes their minimum;
- for any other queue, the blocks from the one that holds its oldest entry
  not yet in its window to the one being written are candidates, and its
  other blocks are cleared;
- F becomes the larger of itself and the smallest of the core floor, the two
  rounds' minimums and the candidate blocks, and a new round starts.

F never moves back until it is cleared. A round takes at most 22 link cycles
in the bench runs, outside resets and BIST.

The request toggle passes one flip-flop more than the queue pointers, so
every hit accepted before the request is visible in its queue when the core
sees it. A queue is idle only once the last hit read from it is in its
window, and an entry counts as taken in only once it is in its window. The
floor therefore never passes a held hit, and the argument rests on flip-flop
counts alone, not on crossing latencies.

R - 2^14 keeps F at least 2^14 behind R in the core after the first answer.
A hit read into a window then lies less than 2^15 - ``LATENESS`` ahead of R,
the range in which the R test is right. Before the first answer, R in the
core can be a late hit read ahead of newer ones, so the R test also holds
back every hit whose top six bits lie 1 to 31 steps ahead of R's. With every
held timestamp and R between F and F + 2^15, that test alone is right.

What the guard keeps and drops:

- A hit at most 2^14 ticks behind R (the newest hit accepted, its own cycle
  included) is never dropped by the guard, before the first answer too.
- In steady flow of a stream in time order (the output takes every word and
  every queue is idle at least once a round) F trails R by at most the larger
  of 2^14 and ``LATENESS + s``, plus 3,072 ticks of rounding and the ticks by
  which R moves in 64 link cycles, where ``s`` is the largest step between
  successive hits. B trails R by at most ``LATENESS + s``, and a window's
  head by less than ``LATENESS``. A new hit lies at most ``s`` ahead of R,
  so while that sum plus ``s`` stays below 2^15 no hit is dropped, at any
  ``LATENESS`` from 0 to 16383.
- While a queue holds a backlog, for example behind a stalled output, F lies
  at most 3,072 ticks below the oldest of the following, as they stood 64 link
  cycles earlier: R - 2^14, the hits accepted in the two rounds before, every
  hit held in the chip, and, in a queue that has not been idle for a round,
  the up to 63 entries written before its oldest entry in the same block of
  the same lap, however full the queue. For
  a stream in time order whose successive hits on one group are at most
  ``s1`` apart, no hit is dropped while the span from the oldest hit that the
  chip held 64 link cycles earlier to the new hit, plus ``63 s1`` and 3,072,
  stays below 2^15 and the hit's queue is not full.
- A hit older than F is dropped.

Releasable heads
~~~~~~~~~~~~~~~~

A window's head (its oldest hit) is releasable when all of the following hold:

- R is valid in the core and ``R - head`` (signed, modulo 2^16) is at least
  ``LATENESS``, or an idle flush is in progress in the core (an invalid R
  outside a flush, after reset or BIST, releases nothing);
- the group's queue is empty and no queue read is in flight, or the window is
  full.

The second condition keeps a hit that is already in the queue, but not yet in
the window, from leaving after a younger head of its own group.

A full window whose queue holds a hit releases its head even when the first
condition fails. Every release from a full window whose queue holds a hit is a
forced release and is counted in ``FORCED[N]``, whether or not the head passes
the R test, because in both cases older hits still in the queue may leave after
it. A forced head can also be newer than hits of other groups that are within
``LATENESS`` of R and not yet releasable, and those hits then leave after it.
Every such hit is escaped as late and counted in ``LATE``.

A group is clear when its window has no releasable head, its queue is empty, no
read is in flight, and no forced release is pending. Everything a clear group
can still deliver is at least ``R - LATENESS``.

``GROUP_ENABLE`` acts only on the ports. A disabled group's window reads its
queue and releases its heads by the same rules as any other, so the hits it
held when its bit was cleared leave in time order.

Merge tree
~~~~~~~~~~

Each node has two children, each giving an item (hit and 3-bit group, 35 bits),
a valid flag and a clear flag. A node takes:

- the older of two valid items (either one when their timestamps are equal);
- a lone valid item when the other child is clear.

Otherwise it waits. A node's own clear flag is high when its output buffer is
empty and both children are clear; it is combinational, so no item is ever out
of sight of the clear flags. Each node has a two-entry output buffer and
registered ready, and takes one item per cycle. The root therefore gives one
hit per core cycle while the coder accepts. Taken together, the tree emits hits
in time order except for forced releases, late arrivals and flushes.

Idle flush
~~~~~~~~~~

When no hit has been accepted on any group for ``IDLE_TIMEOUT`` link cycles,
the link side makes R invalid and starts an idle flush by changing a request
toggle that crosses with R. From then until the flush is acknowledged, the link
side drops every completed hit (counted in ``DROPS[N]``) and keeps R invalid.

Counting the ``clk_link`` edge at which the last accepted hit completed as edge
0, a hit that completes at edge ``IDLE_TIMEOUT`` or earlier finds no flush and
restarts the count, and one that completes at edge ``IDLE_TIMEOUT`` + 1 is
dropped by the flush. An idle flush starts only while R is valid. The first
hit accepted after a reset or a flush makes R valid five edges after it
completes, so after such a hit alone the first dropped edge is
``IDLE_TIMEOUT`` + 1 or 6, whichever is later. With ``IDLE_TIMEOUT`` of 4 or
less the last hit can still be in the tracker's compare when the flush starts.
It then leaves with the flush without moving R.

The flush is in progress in the core from the arrival of the request until the
core acknowledges it. Every head is releasable, so the windows drain in order.
Once the windows, all eight queues and the tree are empty, the coder drops its
reference, and the acknowledge toggle changes on the same edge.
It crosses in the same bundle as the core floor, so every answer that the link
side takes after it was made from the drained path. The link side then clears
F. Hits that arrive after that wait for the new R as after a reset: the first
cycle with hits loads R and F, and the first hit coded after the flush is
escaped with subtype 0.

The acknowledgement is needed because F may be cleared only when no hit
accepted under it is still held. While the output is stalled the flush cannot
end, so every hit that arrives in that time is dropped.

Delta coder
~~~~~~~~~~~

For each hit the coder compares the timestamp ``t`` with its reference ``ref``
(the previous hit's timestamp):

- no reference: escape subtype 0 and a delta-0 record;
- ``t - ref`` signed negative: escape subtype 1 and a delta-0 record, counted
  as late;
- ``t - ref`` from 0 to 30: one delta record;
- otherwise: escape subtype 2 and a delta-0 record.

``ref`` becomes ``t`` in every case. An escape and its delta-0 record are
written to the two FIFO banks in the same cycle. The coder stalls while the
FIFO has fewer than two free entries.

Output FIFO and packer
~~~~~~~~~~~~~~~~~~~~~~

The FIFO holds 512 records, one record a word, with record ``k`` in bank
``k mod 2``. The coder sees room while each bank has at least two free words,
so under backpressure the level stops between 508 and 512. The packer reads up to two records a link cycle, keeps a bit buffer
and sends a word when it holds 32 bits and ``out_ready`` allows. It fills a
partial word after the FIFO has been empty for 16 link cycles. ``FIFO_PEAK``
records the largest level seen by the core side.

The FIFO's read latency is two link cycles. Records taken in cycle n are read
by the SRAMs at the end of that cycle, held in capture registers at the
``B_DOUT`` pins at the end of cycle n+1 and marked by ``rd_valid`` in cycle
n+2. The packer takes records only while its level after this cycle, plus the
records still on their way and the new ones, fits in its 16-byte buffer, so it
sends one word every link cycle while ``out_ready`` is high.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - queue and FIFO pointers
     - Gray code, two-flop synchronizers
   * - R, the flush request and the round request to the core; the core
       floor, the flush acknowledge and ``IDLE_TIMEOUT`` to the link side
     - value held in a register, request and acknowledge toggles through
       synchronizers (three flops for R)
   * - link events (hit, drop, framing) to the counters
     - toggle per event and group, two-flop synchronizer, edge detect
   * - ``GROUP_ENABLE`` to the link side
     - a two-flop synchronizer per bit
   * - SPI to core
     - address and data held in SPI-domain registers; the core acts on
       synchronized frame-phase flags
   * - core read data to SPI
     - held in a core register; loaded when a synchronized valid flag is seen
   * - resets, ``bist_en``
     - synchronizers in each domain

Resets
------

Each domain (core and link) has a reset controller. The hit path in a domain is
held in reset while its own reset, the other domain's reset (taken through a
synchronizer in this domain) or the BIST hold is active. Registers that feed a
crossing (the Gray pointers, and the R and floor bridges with their flush
toggles) have a pointer reset of their own. It asserts only while the other domain's
path is in reset, so a pointer never jumps while the far side reads it, and
neither side leaves reset before both sides have cleared these registers. A
domain's path and pointer resets release together, on a clock edge.

For the pad resets a delay gives this order: the pointer reset asserts 12 core
cycles, or 4 link cycles, after the path reset, when the other domain's path
is already in reset. This sets the minimum reset length: 3 link cycles to
reach the link side, 12 core cycles (88 ns) and 4 link cycles (80 ns) of
pointer delay, which with margin is 10 link cycles (200 ns).

The BIST hold has no minimum length, so the two controllers pass it on with a
four-phase handshake:

- The core holds its path and raises a request to the link side for every
  hold, however short, once the link side's answer to the previous request has
  gone.
- The link side holds its path while it sees the request, and answers once its
  pointer reset has asserted.
- The core's pointer reset asserts only once it sees the answer. The request
  falls once the hold has gone and the core's pointer reset has asserted.
- The core leaves reset on the next edge, and the link side once it sees the
  request fall.

Register-file counters never see a partial update: their event inputs come
from flip-flops that are cleared on core clock edges.

In scan mode the synchronizers are bypassed and every reset is ``rst_core_n``.

Memory BIST
-----------

``bist_en`` passes a two-flop synchronizer into the core. The BIST controller
then holds the hit path in reset, holds every SRAM's functional and BIST
memory enables low for 4 core cycles (more than one cycle of both clocks) on
each side of the change of ``BIST_EN``, and runs March C- with solid patterns:
up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0. Writes go through
port A's BIST pins and reads through port B's. In BIST the link-side clock pin
of each SRAM (A of a queue, B of a FIFO bank) is switched to ``clk_core`` by a
glitch-free test clock switch, and every BIST clock pin is on ``clk_core``, so
all BIST accesses are timed at the core clock. The switch stops the clock it
leaves after that clock's falling edge and starts the other only once the
first has stopped, each enable passing a two-flop synchronizer of its own
clock, and gives no short pulse at any phase of the two clocks or at any
reset. The link gates take the stop at a falling edge of ``clk_link``, and the
link side answers from a register on the next rising edge, so a ``clk_link``
stopped high before that falling edge holds the switch. Its select is the
synchronized ``bist_en`` or the controller's own select; the controller starts
only once every SRAM is on ``clk_core``, keeps its select high until it has
lowered ``BIST_EN``, and the memory enables stay held until the SRAMs are back
on ``clk_link``.

Power-virus workload
--------------------

The power figures and the IR map come from the bench's ``virus`` run. All
eight ports send at full rate with ``out_ready`` held high, for 300 frames of
one hit per group, which ends in under 20,000 core cycles. The groups are sent
in bit-reversed order, so every merge node takes from its two children in turn,
and the payload is AAAA or 5555 (hex) by bits 2 and 0 of the hit's place in
time order. No bit can change in every load at more than one merge level, so this
pattern spreads the changes over the three levels and the coder.

The run works out the switching from the records that leave in the 2,000 link
cycles in which the throughput is measured, and fails below the bounds in the
table. Each merge node passes the hits of its own groups in the order in which
they leave the chip, so the stream gives every node's sequence of takes and the
items that its buffer loads, and the coder's ``rec0``, ``rec1`` and
``ref_time`` after each hit. The bench does not look inside the design.

.. list-table::
   :header-rows: 1

   * - Figure
     - Counted as
     - Bound
   * - ``swap_share_<node>``
     - takes from the other child than the node's previous take, per take
     - at least 0.95 at each of the seven nodes
   * - ``tree_toggle_share``
     - bits of a 35-bit item that differ from the item the same node passed
       before it, per bit loaded
     - at least 0.45
   * - ``coder_toggle_share``
     - bits of ``rec0``, ``rec1`` and ``ref_time`` that change when a hit is
       accepted, per bit loaded
     - at least 0.45

Timestamps step by 3 in a frame, so few of their bits change. The shares are
counted per load. At 50 Mhit/s and 137 MHz a leaf node loads an item in about
one core cycle in eleven, so its share per core cycle is far lower.

Size
----

The reorder window depth ``WINDOW_DEPTH`` sets most of the area. The plan
allowed 4 to 12; the first syntheses placed 29,659 instances at depth 4,
31,143 at 5, 32,980 at 6 and 35,424 at 8, so the depth is 5, nearest to the
planned 31,000 instances. A window of 5 orders hits that arrive up to four
places out of order within their group, beyond which forced releases start.

Unit interfaces
---------------

Core-side hit path signals use ``clk_core``; link-side ones ``clk_link``.
Resets are active low (``_n``) and asynchronous at the flip-flop. An item is
``{hit[31:0], group[2:0]}``, so its timestamp is ``item[34:19]``.

``hit_queue`` (one per group)

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk_link``, ``link_rst_n``, ``link_ptr_rst_n``
     - in
     - link clock, path reset, pointer reset
   * - ``wr_valid``, ``wr_data[31:0]``
     - in
     - write one hit
   * - ``full``
     - out
     - link view, registered
   * - ``clk_core``, ``core_rst_n``, ``core_ptr_rst_n``
     - in
     - core clock and resets
   * - ``rd_en``
     - in
     - read one hit; only while ``empty`` is low
   * - ``rd_valid``, ``rd_data[31:0]``
     - out
     - the hit, captured at the edge after the SRAM read
   * - ``empty``
     - out
     - core view, registered
   * - ``idle``
     - out
     - core view: empty, no read pending and no hit captured
   * - ``bist_*``
     - in/out
     - BIST bundle, see ``sram_2p_256x32``

``reorder_window``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``q_empty``, ``q_rd_en``, ``q_rd_valid``, ``q_rd_data``
     - in/out
     - queue read side
   * - ``lateness[13:0]``
     - in
     - configuration
   * - ``r_time[15:0]``, ``r_valid``
     - in
     - R in the core
   * - ``flush``
     - in
     - idle flush in progress; every head is releasable
   * - ``head_valid``, ``head_item[34:0]``
     - out
     - releasable head
   * - ``head_pop``
     - in
     - the parent takes the head
   * - ``clear``, ``empty``
     - out
     - group clear; window and queue empty, nothing in flight
   * - ``head_held``
     - out
     - the window holds a hit (its head is in ``head_item``)
   * - ``forced_event``
     - out
     - one-cycle pulse per release from a full window with a queued hit

``merge_node``: ``a_valid``, ``a_item``, ``a_clear``, ``a_ready`` and the same
for ``b``; ``out_valid``, ``out_item``, ``out_clear``, ``out_ready``;
``held_valid[1:0]`` and ``held_time[31:0]`` (the two buffer entries, for the
span floor).

``span_floor``: R and B of the core, each window's ``head_held`` and head,
the tree's buffer entries, each queue's ``idle`` and the round request in;
``floor_time[15:0]``, ``floor_valid``, ``all_consumed`` and ``round_answer``
out, two core cycles after the snapshot.

``delta_coder``: ``in_valid``, ``in_item``, ``in_ready``; ``rec_valid[1:0]``,
``rec0[23:0]``, ``rec1[23:0]`` (``rec0`` is the earlier record);
``fifo_room`` (two entries free); ``path_empty`` and ``flush`` (to drop the
reference after a flush); ``ref_time``, ``ref_valid`` (B);
``late_event``, ``escape_event``.

``output_fifo``: core side ``wr_valid[1:0]``, ``wr_rec0``, ``wr_rec1``,
``room``, ``level[9:0]``; link side as the packer needs; BIST bundles for its
two banks.

``sram_2p_256x32`` wraps ``RM_IHPSG13_2P_256x32_c2_bm_bist`` with A_DLY and
B_DLY tied to 1 and the gates of the test clock switch on the link-side clock
pin (``link_run``, ``core_run`` and ``test_mode`` from the switch's shared
control). Its BIST bundle: ``bist_hold`` (forces both
functional memory enables low), ``bist_enable`` (both BIST_EN pins),
``bist_men``, ``bist_wen`` and ``bist_addr[7:0]``, ``bist_din[31:0]`` on port
A, ``bist_ren`` and ``bist_addr`` on port B, ``bist_dout[31:0]`` from B_DOUT.
Both BIST clock pins are on ``clk_core``. When the link-side port is B (the
output FIFO banks), ``b_dout`` comes from capture registers on the port's own
clock after the test clock switch, and ``bist_dout`` still comes straight
from B_DOUT.

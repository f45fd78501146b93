Cagayan interface
=================

This note gives what is seen at the chip's pins and registers. It is the
reference for the testbench and for the board. Timing figures for the pins are
in the SDC and in the integration notes.

Pins
----

Every signal passes a pad of the IHP SG13G2 I/O library. Inputs use
``sg13g2_IOPadIn``; outputs use ``sg13g2_IOPadOut30mA``. The board must drive
every input with edges of 1 ns or less (10% to 90%), and ``clk_link`` with
edges of 0.3 ns or less, and must load no output with more than 10 pF. The
timing at the pins holds only under these conditions.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - (own)
     - south, SW corner
     - core clock, 137 MHz (150 MHz grade: 150 MHz)
   * - ``clk_link``
     - in
     - (own)
     - north, west end
     - link clock, 50 MHz, also forwarded as ``out_clk``
   * - ``port0_data[3:0]`` .. ``port7_data[3:0]``
     - in
     - ``clk_link``
     - west (0-3), south (4-7)
     - hit nibbles; ``portN_data[0]`` is scan input N in scan mode
   * - ``port0_strobe`` .. ``port7_strobe``
     - in
     - ``clk_link``
     - west (0-3), south (4-7)
     - first nibble of a hit
   * - ``out_data[15:0]``
     - out
     - ``out_clk``, both edges
     - east
     - link half-words; ``out_data[N]`` is scan output N in scan mode
   * - ``out_valid``
     - out
     - ``out_clk``, both edges
     - east
     - the half-word carries a link word
   * - ``out_clk``
     - out
     - forwarded ``clk_link``
     - east, middle of the output group
     - capture clock for the board
   * - ``out_ready``
     - in
     - ``clk_link``
     - east
     - the board accepts words
   * - ``spi_sclk``
     - in
     - (own)
     - north
     - SPI clock, 10 MHz at most
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - north
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - north
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - north
     - SPI data out
   * - ``rst_core_n``
     - in
     - asynchronous
     - north
     - core reset, active low
   * - ``rst_link_n``
     - in
     - asynchronous
     - north
     - link reset, active low
   * - ``test_mode``
     - in
     - static
     - north
     - scan mode
   * - ``scan_en``
     - in
     - ``clk_core`` in scan mode
     - north
     - scan shift enable
   * - ``bist_en``
     - in
     - asynchronous
     - north
     - memory BIST request
   * - ``bist_done``
     - out
     - ``clk_core``
     - north
     - BIST finished
   * - ``bist_fail``
     - out
     - ``clk_core``
     - north
     - BIST found a fault

The supply pads are six ``VDD`` and six ``VSS`` for the core (two on each of
the west, south and east edges, six on the north edge), and two ``IOVDD`` and
two ``IOVSS`` for the pad ring, all four on the east edge beside the output
group.

Hits
----

A hit is 32 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:16
     - timestamp, in front-end ticks, modulo 2^16
   * - 15:6
     - pixel address
   * - 5:0
     - time over threshold (ToT)

A front end sends a hit as eight nibbles on ``portN_data[3:0]``, most
significant nibble first, one nibble per ``clk_link`` rising edge. The strobe is
high with the first nibble and low with the other seven. A new hit may start on
the edge after the eighth nibble, so a group sends at most one hit per eight
link cycles.

- A strobe that comes before the eighth nibble of a hit ends that hit, which
  is discarded and counted as a framing error. The strobe's nibble starts a new
  hit.
- Nibbles with no strobe after a complete hit are ignored.
- A group whose ``GROUP_ENABLE`` bit is low ignores its port entirely and
  counts nothing. A hit is taken only if its group is enabled from its strobe
  to its eighth nibble; otherwise it is ignored and not counted. Hits that
  the group accepted before its bit was cleared are still delivered, in time
  order with the other groups' hits.
- While the link side is in reset (``rst_link_n`` low, ``rst_core_n`` low or
  BIST active), every port ignores its strobes and counts nothing.

A completed hit is accepted, dropped or counted as a framing error:

- accepted: written to the group's queue and counted in ``HITS[N]``;
- dropped, counted in ``DROPS[N]``: the queue is full, an idle flush has
  started and not yet ended, or the span guard rejects the hit.

The span guard keeps a floor F that no timestamp held in the chip is older
than, and rejects a hit whose timestamp ``t`` gives ``t - F``, modulo 2^16, of
2^15 or more: a hit older than F or 2^15 ticks or more ahead of it. F always
lies at least 2^14 ticks behind R. After a reset, BIST or an idle flush, the
newest hit of the first link cycle with hits sets F 2^14 below it, rounded
down to 1,024 ticks. F then rises as the chip drains, in rounds of at most 22
link cycles in the bench runs, to the oldest timestamp still held, queued hits
included, less up to 3,072 ticks of rounding. For a queue that holds a
backlog, however full, the up to 63 hits written before its oldest queued hit
in the same 64-entry block, in the same lap of the queue, count too. The
specification ("Span guard") gives the rule in full. So:

- a hit at most 2^14 ticks behind R (of several hits in one link cycle the
  newest counts) is never rejected;
- while ``out_ready`` lets every word go, a front end that sends its hits in
  time order loses none at any ``LATENESS`` from 0 to 16383, as long as the
  larger of 2^14 and ``LATENESS + s``, plus ``s``, 3,072 and the ticks by
  which R moves in 64 link cycles, stays below 2^15 (``s`` is the largest
  step between successive hits);
- once the output has stalled and a backlog drains, hits sent in time order
  are still all kept as long as the span from the oldest hit that the chip
  held 64 link cycles earlier to the new hit, plus ``63 s1`` and 3,072 ticks,
  stays below 2^15 and the group's queue is not full, where ``s1`` is the
  largest step between successive hits of one group.

Output link
-----------

The chip sends link words of 32 bits, one per ``clk_link`` cycle at most.
While ``out_clk`` is high, ``out_data`` carries word bits 31:16, and while it is
low, bits 15:0 of the same word. ``out_valid`` is high in both halves of a word
and low in both halves of an idle cycle; ``out_data`` is zero when
``out_valid`` is low. The board captures the high half with the falling edge of
``out_clk`` and the low half with the following rising edge. Each data output
is delayed on chip against ``out_clk`` so that both edges fall inside the data
eye (3 ns setup, 1.5 ns hold at the receiver, 10 pF per pin).

``out_ready`` is sampled on the rising edge of ``clk_link``. A word is started
only in a cycle that follows an edge at which ``out_ready`` was high, so after
``out_ready`` is seen low at most one more word is sent. Words resume in the
cycle after ``out_ready`` is seen high again. ``out_ready`` high at rising
edge k allows the word shown from edge k+1 to edge k+2.

Records are packed into words most significant bit first and run on across
word boundaries. A record may start at bit 31, 23, 15 or 7 of a word.

.. list-table:: Records, 24 bits
   :header-rows: 1

   * - Record
     - 23:19
     - 18:16
     - 15:0
   * - delta
     - time step ``d`` (0 to 30)
     - group
     - pixel address (15:6), ToT (5:0)
   * - escape
     - 31
     - subtype
     - full timestamp
   * - fill
     - 31
     - 7
     - all ones, up to the end of the word

A delta record gives a hit whose timestamp is the previous hit's timestamp plus
``d``. An escape record gives a timestamp and is always followed, in the same
stream, by a delta record with ``d`` = 0 that carries the hit's group, pixel and
ToT. Escape subtypes:

.. list-table::
   :header-rows: 1

   * - Subtype
     - Cause
   * - 0
     - first hit after a reset, an idle flush or BIST
   * - 1
     - late hit: older than the previous hit sent (counted in ``LATE``)
   * - 2
     - step of more than 30 ticks
   * - 7
     - fill, not a hit

A fill occupies all bits from a record boundary to the end of its word, so
only its first 8 bits are fixed; the decoder skips to the next word. The chip
fills a partial word once the output FIFO has been empty for 16 ``clk_link``
cycles. The filled word is sent when ``out_ready`` next allows it, even if
records have arrived in the meantime.

The link carries 32 bits a cycle, or 66.7 M records/s. A plain hit takes one
record and an escaped hit two, so 50 Mhit/s holds while at most a third of the
hits are escaped.

Order
-----

Hits leave in time order of their timestamps, compared modulo 2^16, with these
exceptions, each of which the chip counts:

- a hit that arrives more than ``LATENESS`` ticks behind the newest timestamp
  received may leave after later hits and is then escaped as late;
- a forced release (a full window with a hit waiting in its queue) may put the
  released hit ahead of older hits still in that queue, which then leave late;
- a forced release may also put the released hit ahead of older hits of any
  other group that are within ``LATENESS`` of the newest timestamp at the time,
  which then leave late as well.

Every late hit is escaped with subtype 1 and counted in ``LATE``, and every
forced release is counted in ``FORCED[N]`` of its group, whether or not R would
have let the head go on its own. Under a backlog a group's window is full with
hits queued most of the time, so ``FORCED[N]`` then counts most of its
releases.

Hits with equal timestamps leave in any order, within one group too.

After an idle flush starts, hits are dropped until the chip has drained, which
cannot happen while ``out_ready`` stays low. A front end that resumes sending
after a silence should therefore expect the first hits to be dropped (counted
in ``DROPS[N]``) if the board is not taking words.

SPI
---

The SPI port is a mode 0 slave: ``spi_mosi`` is sampled on the rising edge of
``spi_sclk``. ``spi_miso`` changes shortly after a rising edge, so each bit is
valid from the rising edge before the one at which the master samples it until
just after that edge; a mode 0 master that samples on the rising edge reads it
as usual. A frame is 32 bits,
most significant first, with ``spi_cs_n`` low throughout.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1 for a write, 0 for a read
   * - 30:24
     - register address
   * - 23:16
     - ignored (turnaround)
   * - 15:0
     - write data; for a read, the register's value is on ``spi_miso``

``spi_miso`` is low except in bits 15:0 of a read frame. A write takes effect
after its 32nd bit and at the latest eight core cycles after ``spi_cs_n``
rises, and only if the frame had all 32 bits. Bits after the 32nd are
ignored. A read returns the value the register held at a core cycle after bit
24 and before bit 16 was shifted out. ``spi_cs_n`` must rise at least 50 ns
after the last rising edge of ``spi_sclk`` and stay high for at least 200 ns.
While ``spi_cs_n`` is high the frame logic is cleared, so a frame cut short has
no effect.

While the core is in reset, a read returns zeros and a write has no effect.
A frame whose first eight bits (write bit and address) end while the core is
in reset is ignored as a whole, even if the core leaves reset before bit 16.
A frame is also ignored if the core is reset after its first eight bits.
Registers keep their values through ``rst_link_n`` and BIST; ``rst_core_n``
sets them to their reset values.

Registers
---------

All registers are 16 bits; unused bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``CHIP_ID``
     - RO
     - 0xCA61
     - chip identifier
   * - 0x01
     - ``GROUP_ENABLE``
     - RW
     - 0x00FF
     - bit N enables group N
   * - 0x02
     - ``LATENESS``
     - RW
     - 0x0040
     - 13:0, largest lateness of a hit in ticks (0 to 16383)
   * - 0x03
     - ``IDLE_TIMEOUT``
     - RW
     - 0x0400
     - link cycles without a hit before an idle flush; 0 disables it
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``bist_done``, bit 1 ``bist_fail``, bit 2 BIST active, from the
       start of the test until its exit after ``bist_en`` falls, bit 3 hit
       path in reset
   * - 0x05
     - ``BIST_RESULT``
     - RO
     - 0
     - bit K set: SRAM K failed (0-7 queues, 8-9 output FIFO banks)
   * - 0x06
     - ``LATENCY``
     - RC
     - 0
     - 7:0, largest queue-read to FIFO-write latency in core cycles;
       saturates at 255
   * - 0x07
     - ``FIFO_PEAK``
     - RC
     - 0
     - 9:0, largest output FIFO level in records
   * - 0x08
     - ``LATE``
     - RC
     - 0
     - hits escaped as late
   * - 0x09
     - ``ESCAPES``
     - RC
     - 0
     - escape records of subtypes 0 to 2
   * - 0x0A
     - ``REVISION``
     - RO
     - 0x1700
     - 15:8 base-layer revision, 3:0 metal revision
   * - 0x10 + N
     - ``HITS[N]``
     - RC
     - 0
     - hits accepted on group N
   * - 0x18 + N
     - ``DROPS[N]``
     - RC
     - 0
     - hits dropped on group N
   * - 0x20 + N
     - ``FRAMING[N]``
     - RC
     - 0
     - framing errors on group N
   * - 0x28 + N
     - ``FORCED[N]``
     - RC
     - 0
     - releases of window N while full with a hit in its queue

RC registers are read-only and cleared by any write. Counters saturate at
0xFFFF. An address not listed reads as zero and ignores writes.

``REVISION`` tells which masks a part was made with. The base field (bits
15:8) belongs to the base layers and is set in the RTL for each new set of
them. Each bit of the metal field (bits 3:0) comes from a metal-programmable
tie pair, a tie-low and a tie-high cell placed side by side, and the bit's net
is joined to one of the two in metal. A metal-only revision moves those joints
and increments the metal field, while the base field stays. Bits 7:4 read as
zero. Releases 1.3, 1.4, 1.5, 1.6 and 1.7 read 0x1300, 0x1400, 0x1500,
0x1600 and 0x1700. Releases 1.6.1 and 1.7.1 keep the base layers of
releases 1.6 and 1.7 and change only metal and via layers, before any part
was made with the release before, and read 0x1600 and 0x1700 as well.

Where two requests meet on one register:

- a write that clears a counter and an event in the same core cycle leave the
  counter at 1, so no event is lost;
- a read and an event in the same cycle return the value either before or
  after the event (the order is free);
- ``LATENCY`` and ``FIFO_PEAK`` cleared in the cycle of a new figure hold the
  new figure.

Resets
------

``rst_core_n`` and ``rst_link_n`` are asynchronous inputs. Each is taken into
every clock domain by a synchronizer, and either of them empties the whole hit
path: port receivers, queues, windows, merge tree, coder, output FIFO, packer
and output link. Hits in flight are lost. The first hit afterwards is escaped
(subtype 0) and starts a new link word.

.. list-table::
   :header-rows: 1

   * - Reset
     - Hit path
     - Registers
     - SPI frame logic
   * - ``rst_core_n`` low
     - cleared
     - reset values
     - unaffected; reads give zeros
   * - ``rst_link_n`` low
     - cleared
     - kept
     - unaffected
   * - ``spi_cs_n`` high
     - unaffected
     - unaffected
     - cleared
   * - ``bist_en`` high
     - held cleared
     - kept
     - unaffected

A reset must be held low for at least 10 ``clk_link`` cycles (200 ns) with
both clocks running; both may be low together, in any order. The hit path
leaves reset within 4 cycles of each clock after the later of the two rises.
The ports accept a hit whose strobe is on the fifth ``clk_link`` rising edge
after the later release, or on any later edge. While any
part of the hit path is in reset, strobes are ignored and ``out_valid`` is low.

Memory BIST
-----------

Raising ``bist_en`` holds the hit path in reset, moves the link-side clock
pins of all ten SRAMs from ``clk_link`` to ``clk_core`` and then starts a
March C- test of the SRAMs at the core clock. ``bist_done`` rises when the
test ends, with ``bist_fail`` high if any SRAM failed; ``BIST_RESULT`` names
the failing ones. From the rise of ``bist_en`` the test takes 2,583 to 2,590
core cycles (about 19 us), the spread coming from the phase of the two
clocks at the clock switch. Both outputs fall when ``bist_en`` falls; the
SRAMs then return to ``clk_link`` and the hit path restarts from reset.
For a result, ``bist_en`` must stay high until ``bist_done`` rises; it must
then stay low for at least 10 ``clk_link`` cycles. Both clocks must run while the SRAMs change clock; with
either stopped the switch waits, its clock pins static, and the test does
not start. A core reset abandons the test. If ``bist_en`` is still high, the
test starts again once the core leaves reset.

After a whole test the ports accept hits from the 13th ``clk_link`` edge after
the fall of ``bist_en``. A pulse on ``bist_en`` that ends before the switch has
reached ``clk_core`` can still restart the hit path, empty, and the ports then
accept hits from the 16th edge after its fall. Both hold at either speed grade.

Scan
----

With ``test_mode`` high, ``clk_link`` and ``spi_sclk`` logic is clocked from
``clk_core``, every reset comes from ``rst_core_n``, and eight scan chains run
from ``portN_data[0]`` to ``out_data[N]``, shifted while ``scan_en`` is high at
up to 25 MHz. ``test_mode`` is low in use.
Lowering ``test_mode`` does not reset the chip, and the registers keep their
values, which after a scan test are the last captured state, so a board must
apply both resets after a scan test.

Cagayan integration notes
=========================

These notes are for the board and the system that use Cagayan. The pins and
registers are in the interface note and the pad positions in the pinout. The
timing below is what the constraints assume, so a board that departs from it
is outside what was signed off.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Board requirement
   * - ``clk_core``
     - 137 MHz at most (7.299 ns); 150 MHz at most (6.667 ns) for the
       150 MHz grade
     - any phase to the other clocks
   * - ``clk_link``
     - 50 MHz at most (20 ns)
     - input transition 0.3 ns or less, duty cycle 50% at the pin
   * - ``spi_sclk``
     - 10 MHz at most (100 ns)
     - runs only while ``spi_cs_n`` is low

The three clocks are asynchronous to each other. The sharp ``clk_link`` edge
matters because the output eye is only a few hundred picoseconds wider than
the receiver needs (see the plan, "Output eye"). A slower edge adds duty-cycle
distortion in the input pad.

Board drive and load
--------------------

Every input is a 3.3 V pad and every output a 30 mA pad of the IHP SG13G2 I/O
library. The constraints model the board as follows, and the board must
provide it:

- every input is driven with edges of 1 ns or less, from 10% to 90% of the
  swing;
- ``clk_link`` is driven with edges of 0.3 ns or less;
- every output, ``out_clk`` included, drives 10 pF at most.

Front-end ports
---------------

``portN_data`` and ``portN_strobe`` are sampled on the rising edge of
``clk_link``. They must be valid from 12 ns after a rising edge of ``clk_link``
at the chip's pin until 2 ns after the next one. A front end sends at most one
hit every eight link cycles.

Output link
-----------

``out_data[15:0]`` and ``out_valid`` change on both edges of ``clk_link``, and
``out_clk`` is ``clk_link`` forwarded through a matching path. Each data
output is delayed on chip against ``out_clk``, so the board captures with
``out_clk`` directly:

- word bits 31:16 on the falling edge of ``out_clk``;
- word bits 15:0 on the following rising edge;
- with 3 ns of setup and 1.5 ns of hold at the receiver, which is the eye
  that the constraints check at every corner.

Keep the 17 lines of ``out_data`` and ``out_valid`` matched in length to
``out_clk``, because any skew between them on the board comes off the same
eye. ``out_ready`` is sampled on the rising edge of ``clk_link`` with the same
window as the ports. After it is seen low, at most one more word is sent.

SPI
---

Mode 0, 10 MHz at most. The master changes ``spi_mosi`` and ``spi_cs_n`` no
earlier than the falling edge of ``spi_sclk`` and no later than 40 ns after
it. ``spi_miso`` changes after each rising edge and is valid 40 ns before the
next one, where the master samples it. Keep ``spi_cs_n`` high for 200 ns
between frames and raise it at least 50 ns after the last rising edge of
``spi_sclk``.

Resets and start-up
-------------------

``rst_core_n``, ``rst_link_n`` and ``bist_en`` are asynchronous and may change
at any time. Each passes a synchronizer before the logic uses it.

1. Apply both clocks and hold ``rst_core_n`` and ``rst_link_n`` low for at
   least 10 ``clk_link`` cycles (200 ns) with both clocks running. The two may
   be low together and in any order.
2. Release them in any order. The hit path leaves reset within 4 cycles of
   each clock after the later release. The ports accept a hit whose strobe
   is on the fifth ``clk_link`` rising edge after the later release, or on
   any later edge.
3. Configure ``GROUP_ENABLE``, ``LATENESS`` and ``IDLE_TIMEOUT`` over SPI. The
   defaults enable every group with a lateness of 64 ticks.

``rst_link_n`` alone restarts the hit path and keeps the configuration and the
counters, which suits recovering the link without losing the statistics.
While the core is in reset an SPI read returns zeros and a write has no
effect.

Memory BIST
-----------

1. With both clocks running, raise ``bist_en``. The hit path is held in
   reset, and hits in flight are lost. The SRAMs' link-side clock pins move
   to ``clk_core`` through a glitch-free switch, which takes a few cycles of
   each clock, and the test starts once they are there.
2. Wait for ``bist_done``, which rises 2,583 to 2,590 core cycles later
   (18.9 us at 137 MHz, 17.3 us at 150 MHz). Keep ``bist_en`` high until
   then.
3. Read ``bist_fail``, or ``BIST_RESULT`` over SPI, whose bit K names a
   failing SRAM (0 to 7 for the queues, 8 and 9 for the output FIFO banks).
   ``bist_done`` and ``bist_fail`` are held until ``bist_en`` falls, and the
   constraints give them two core cycles to settle at the pin.
4. Lower ``bist_en`` and keep it low for at least 10 ``clk_link`` cycles. Both
   outputs fall, the SRAMs return to ``clk_link``, and the stream restarts
   with an escaped hit once they have.

Both clocks must keep running from the rise of ``bist_en`` until step 4 has
ended. The switch stops the clock it leaves after a falling edge and starts
the other only once the first has stopped, whatever the phase of the two
clocks, and a reset of either domain or both during BIST or during a change
leaves no short pulse on the SRAMs' clock pins. A stopped clock does not
break this: the switch waits with the pins static, and the test does not
start or the hit path does not restart until the clock runs again. A
``bist_en`` pulse shorter than the switch's entry is allowed; the switch then
turns back.

Registers keep their values through BIST. The test was run on the routed
netlist with the layout's delays at each corner, on good memories and with a
stuck read bit (see the final-netlist BIST run record).

Scan test
---------

``test_mode`` and ``scan_en`` are tied low in use. For scan test:

- ``test_mode`` is held high. Every clock then comes from ``clk_core``, every
  reset from ``rst_core_n``, and ``clk_link`` and ``spi_sclk`` are not used.
- ``clk_core`` runs at 25 MHz at most (40 ns).
- The eight chains enter on ``portN_data[0]`` and leave on ``out_data[N]``,
  and shift while ``scan_en`` is high.
- The tester drives every input and strobes every output on ``clk_core`` and
  keeps 40% of the period (16 ns) outside the chip each way. ``scan_en`` and
  ``rst_core_n`` change once per pattern, 4 ns after the clock edge at most.
- Inputs have the same 1 ns edges and outputs the same 10 pF as in use,
  except ``clk_core``, whose edges must be 0.3 ns or less. The input pad is
  slower on a falling edge, by 1.2 ns at the slow corner with 1 ns edges,
  and the falling-edge registers that launch the outputs would otherwise be
  clocked too late against the others.
- 48 flip-flops, the output FIFO's read capture, are not in the chains,
  since their clock passes the SRAMs' test clock switch. ``test_mode`` opens
  both gates of that switch, so the SRAMs' link-side pins then carry
  ``clk_core`` as every other clock pin does.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Nominal
     - Timed from
   * - ``VDD``, ``VSS``
     - 6 and 6, on all four edges
     - 1.2 V
     - 1.08 V to 1.32 V
   * - ``IOVDD``, ``IOVSS``
     - 2 and 2, on the east edge among the output pads
     - 3.3 V
     - 3.0 V to 3.6 V

The corners run from -40 C (fast) to 125 C (slow). The core pads are the core's
only supply entry, and each must be bonded. ``IOVDD`` and ``IOVSS`` return
the output switching current, so bond both pairs with the shortest wires the
package allows. The power-virus load drew 74.3 mW at the typical corner in
the release 1.0.1 run, with a static drop of 1.965 mV (0.164%) at the worst
point of the delivered layout.

Hand-off views
--------------

The layout's views for the package and system teams (GDS, abstract, timing
models, parasitics, SDF and the SDC of each mode) are built by ``make views``
and described in the hand-off views note. The pad positions are in the
pinout, which CI keeps equal to the layout.

Open items
----------

The whole run of release 1.0.1 (runs/24_release_1_0_1.rst), whose layout is
that of release 1.0, left these open:

- Both the routed chip and the delivered ECO layout end SIGNOFF OPEN on one
  row: the sign-off command counts the 72 bond pads on TopMetal2 as signal
  routing above Metal5. No routed signal wire lies above Metal5. The release
  bars fail on that row alone.
- Margins by class of path, at the corners of the kit, on the delivered
  layout of release 1.1: at 150 MHz every core class keeps +0.240 ns of
  setup or more (SRAM reads), at 137 MHz +0.853 ns or more; the DDR lanes
  keep +0.114 ns of setup and +0.061 ns of hold at either grade, and every
  class's hold is +0.061 ns or more (README, "Margins by class of path").
  The output eye therefore has little room for a board that departs from
  the edges above.

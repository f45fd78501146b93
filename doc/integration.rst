Cagayan integration notes
=========================

These notes are for the board and the system that use Cagayan. The pins and
registers are in the interface note; the timing below is what the constraints
assume, so a board that departs from it is outside what was signed off.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Board requirement
   * - ``clk_core``
     - 137 MHz at most
     - any phase to the other clocks
   * - ``clk_link``
     - 50 MHz at most
     - input transition 0.3 ns or less, duty cycle 50% at the pin
   * - ``spi_sclk``
     - 10 MHz at most
     - runs only while ``spi_cs_n`` is low

The sharp ``clk_link`` edge matters because the output eye is only a few
hundred picoseconds wider than the receiver needs (see the plan, "Output eye").
A slower edge adds duty-cycle distortion in the input pad.

Front-end ports
---------------

``portN_data`` and ``portN_strobe`` are sampled on the rising edge of
``clk_link``. They must be valid from 12 ns after a rising edge of ``clk_link``
at the chip's pin until 2 ns after the next one. A front end sends at most one
hit every eight link cycles.

Output link
-----------

- ``out_data[15:0]``, ``out_valid`` and ``out_clk`` each drive 10 pF at most.
- The receiver captures with ``out_clk``: word bits 31:16 on its falling edge
  and bits 15:0 on the next rising edge, with 3 ns setup and 1.5 ns hold.
- ``out_ready`` is sampled on the rising edge of ``clk_link`` with the same
  window as the ports. After it is seen low, at most one more word is sent.
- Keep the trace lengths of the 18 output lines and ``out_clk`` matched.

SPI
---

Mode 0, 10 MHz at most. ``spi_mosi`` and ``spi_cs_n`` are sampled within 40%
of the period after the driving edge. ``spi_miso`` changes after each rising
edge and is valid 40 ns before the next one, which is where the master samples
it. Keep ``spi_cs_n`` high for 200 ns between frames and raise it at
least 50 ns after the last rising edge of ``spi_sclk``.

Resets and start-up
-------------------

1. Apply both clocks and hold ``rst_core_n`` and ``rst_link_n`` low for at
   least 200 ns.
2. Release them in any order. The ports accept hits 5 link cycles after the
   later release.
3. Configure ``GROUP_ENABLE``, ``LATENESS`` and ``IDLE_TIMEOUT`` over SPI. The
   defaults enable every group with a lateness of 64 ticks.

``rst_link_n`` alone restarts the hit path and keeps the configuration and the
counters, which suits recovering the link without losing the statistics.

Memory BIST
-----------

Raise ``bist_en`` with the clocks running, wait for ``bist_done`` (2,575 core cycles,
about 19 us), read ``bist_fail`` or ``BIST_RESULT``, then lower
``bist_en``. Hits in flight when BIST starts are lost, and the stream restarts
with an escaped hit.

Supplies
--------

Six ``VDD`` and six ``VSS`` pads feed the core and are its only supply entry;
each must be bonded. ``IOVDD`` (3.3 V) and ``IOVSS`` are on the east edge,
among the output pads, and return the output switching current; bond both
pairs with the shortest wires the package allows.

Test
----

``test_mode`` and ``scan_en`` are tied low in use. In scan mode all logic runs
on ``clk_core`` at up to 25 MHz, and the eight chains enter on
``portN_data[0]`` and leave on ``out_data[N]``.

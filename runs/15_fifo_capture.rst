Output FIFO read capture
========================

The release sign-off missed setup in BIST mode at the slow corner by
-0.231 ns on 77 ends, all from the output FIFO banks' ``B_DOUT`` pins to the
link-side packer's buffer. In BIST the B port of each FIFO bank is switched to
``clk_core`` by its test clock mux, while the packer stays on ``clk_link``. The
read data path was then a crossing bounded to 7.299 ns by the clock-crossing
``set_max_delay``, and the SRAM's clock to output alone took most of it::

   u_output_fifo.u_bank0.u_memory/B_CLK -> B_DOUT[6]    5.6377
   u_packer.buffer[38]$_DFF_PN1_/D                       7.1726 arrival
   max_delay 7.299, library setup -0.357                 6.9420 required
                                                        -0.2306 slack (VIOLATED)

The queues already captured their read data in flip-flops at the pins, but
the FIFO fed ``B_DOUT`` through the packer's merge logic.

Fix
---

We added capture registers at ``B_DOUT`` inside the SRAM wrapper, for the
banks whose link-side port is B, clocked by the port's own clock after the test
clock mux. The SRAM-to-register path is thus inside one clock in every mode
(``clk_link`` in use, ``clk_core`` in BIST and scan), and the BIST crossing to
the packer starts at a flip-flop. The BIST controller still takes ``B_DOUT``
directly, so the march and its compare are unchanged and it still reads all
ten SRAMs.

The capture adds one link cycle of read latency. The FIFO now marks records
valid two cycles after the take, and the packer counts the records still on
their way when it decides to take more. With the 12-byte buffer this would
have left the link idle one cycle in four, so the buffer grows to 16 bytes,
which keeps one word a link cycle while ``out_ready`` is high. The static BIST
crossing in the sign-off configuration now names the capture registers and the
packer's count of records in flight.

Results
-------

The layout has not been rebuilt, so the sign-off slack after the change is not
measured. Before layout we timed the synthesized netlist in BIST mode at the
slow corner with the BIST constraints, ideal clocks and no wires (a script in
the build folder, not committed), before and after the change:

.. list-table::
   :header-rows: 1

   * - Path, BIST, slow, synthesized netlist
     - Before
     - After
   * - ``B_DOUT`` to ``u_packer.buffer`` (crossing, 7.299 ns)
     - +0.68 ns (layout: -0.231 ns)
     - no such path
   * - FIFO capture register to ``u_packer.buffer`` (crossing)
     - none
     - +5.76 ns
   * - ``B_CLK`` to the FIFO capture register (``clk_core``)
     - none
     - +1.35 ns
   * - ``B_DOUT`` to ``u_mbist.captured`` (``clk_core``, for comparison)
     - +1.35 ns
     - +1.35 ns

The new ``clk_core`` path has the same slack before layout as the BIST
controller's own capture of the same pins, which met at every corner in the
release layout. Placement sets down the flip-flops on every ``B_DOUT`` net in
front of their pin before global placement, so the new registers will sit next
to the FIFO banks. We expect the crossing to pass with several nanoseconds to
spare. The layout timing is left to the next full build, and the pending row
for this crossing stays until then.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench`` (Verilator, 12 runs)
     - pass; ``mhits_per_s`` 66.60 and ``latency_cycles`` 8 unchanged
   * - ``make sim`` (the simulator, 12 runs)
     - pass
   * - largest pin latency, bench runs ``latency``, ``virus``, ``fullrate``
     - 73, 79, 109 link cycles (72, 78, 108 before), one link cycle more
   * - sign-off ``design``, ``bench``, ``mutants``, ``coverage``
     - pass (mutants 28 of 30 and 17 of 20 caught)
   * - ``make synth THREADS=3``
     - 26,135 cells, 5,396 registers (26,751 and 5,276 in the last full build)

The synthesis counts are cells before placement, while the size target counts
placed instances, so the placed count has not been measured.

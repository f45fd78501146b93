Ends that the layout could not close
====================================

After the first routed build, every register-to-register path met, and the
misses left were at ports and at one register-file path (runs 07 and 08, and
the sign-off timing of the build before the last). Each was traced to its
cause, and the fix went into the RTL or the constraints.

.. list-table::
   :header-rows: 1

   * - End
     - Miss
     - Cause
     - Fix
   * - ``spi_miso``, func
     - -0.15 to -0.27 ns, slow
     - launched on the falling edge, so the 10 ns between the master's two
       40% windows carried the clock pad, the tree and a 10 pF output pad
     - launched on the rising edge; each bit is held a whole period
   * - ``spi_miso``, scan
     - -1.34 ns, slow
     - the same half-period path at 25 MHz with the tester's 16 ns budgets
     - as above
   * - ``rst_core_n`` and ``scan_en`` to falling-edge registers, scan
     - -0.62 ns recovery, slow
     - half a test period less the 16 ns tester budget for the reset bypass
       and the scan enable tree
     - both change once per pattern; the tester sets them 4 ns after the edge
   * - ``reg_addr`` to ``reg_rdata``, func
     - -0.30 ns, slow, six ends
     - one select from a 7-bit address over every register, with 1.3 ns
       edges on the gates that the address fans out to
     - the read takes two core cycles, counter select and other registers
       first
   * - DDR half-word registers against the wrong ``out_clk`` edge
     - about -0.5 ns, slow (placement)
     - each register was timed against both edges, while a half-word reaches
       the pins only while the DDR mux selects it
     - false paths to the edge that does not capture it; the select arc is
       still timed against both edges
   * - output FIFO ``B_DOUT`` to the packer, bist
     - -0.19 ns, slow, 69 ends
     - in BIST the FIFO's read port runs on ``clk_core``, so the read data
       path into the link-side packer is a crossing bounded to 7.299 ns,
       5.4 ns of it the SRAM's clock to output
     - not fixed; listed in the pending list (capture registers at the
       SRAM pins would close it)

The bench (12 runs) passes after each RTL change. The figures after the fixes
are those of the release run named in the README.

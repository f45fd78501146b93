Output eye
==========

The DDR delay line's stage count (DATA_DELAY_STAGES of the output link,
8 as built) is to be set from routed timing with real clocks. We timed the
routed chip one corner a session, with extracted wires, the functional
constraints and the forwarded clock as the constraints define it. A
half-word is launched by the clk_link edge that turns its DDR mux: the high
half (bits 31:16) on the rising edge, captured by the board on the falling
edge of out_clk, and the low half on the falling edge, captured on the next
rising edge.

With 8 stages
-------------

.. list-table::
   :header-rows: 1

   * - Half-word
     - Launching edge
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - high
     - clk_link rising
     - +1.025
     - -0.303 at out_data[2]
   * - low
     - clk_link falling
     - -0.266 at out_data[15]
     - +0.015

.. list-table:: Arrival at the pins after the launching edge
   :header-rows: 1

   * - Corner
     - Data, high half (ns)
     - Data, low half (ns)
     - out_clk, rising (ns)
     - out_clk, falling (ns)
   * - slow, late
     - 12.27 to 12.58
     - 12.99 to 13.33
     - 6.66
     - 7.98
   * - fast, early
     - 4.56 to 4.68
     - 5.03 to 5.14
     - 2.99
     - 3.46

The data thus trail out_clk by 5.0 to 5.9 ns at the slow corner and 1.6 to
1.7 ns at the fast one. The pins of one corner spread by 0.3 ns (slow) and
0.1 ns (fast), and the 18 mux selects share one clock branch, so the spread
comes from the wires and the pads. At the slow corner the low half leaves
0.7 ns after the high half, since the clk_link input pad takes that much
longer on a falling edge, and the rising out_clk edge that captures it
reaches its pin 1.32 ns before the falling one. The high half therefore
keeps 1.0 ns of setup that the low half lacks, and at the fast corner the
low half keeps 0.3 ns of hold that the high half lacks.

Stage count
-----------

A stage takes 0.640 ns at the slow corner (0.62 to 0.73) and 0.262 ns at
the fast one (0.255 to 0.296), a ratio of 2.44. Each stage more gives hold
0.262 ns at the fast corner and takes 0.640 ns of setup at the slow one.

.. list-table:: Worst slack by stage count, from the measured stage delays
   :header-rows: 1

   * - Stages
     - Setup, low half, slow (ns)
     - Hold, high half, fast (ns)
   * - 6
     - +1.014
     - -0.827
   * - 7
     - +0.374
     - -0.565
   * - 8
     - -0.266
     - -0.303
   * - 9
     - -0.906
     - -0.041
   * - 10
     - -1.546
     - +0.221

No count opens both. Setup at the slow corner needs 0.27 ns less line delay
and hold at the fast corner 0.3 ns more, so the line must lose about 0.57 ns
of spread between its slow and fast delays: about 4.85 ns slow against
2.4 ns fast, a ratio near 2.0 in place of 2.44. The clock tree cannot help, since
out_clk and the data turn on the same leaf and every change of the tree
moves both. We left the count at 8, the nearest to a balanced miss, and the
output link needs a new line, for example trim cells of smaller spread in
place of part of the sg13g2_dlygate4sd3_1 chain, or a launch that gives the
two halves delays of their own, since their margins differ by 1.3 ns of
setup at the slow corner and 0.3 ns of hold at the fast one.

Unchecked
---------

The stage-count rows are computed from the measured stage delays, not from
layouts with 6, 7, 9 or 10 stages; the wire of one stage changes little.
Sign-off's max and min RC would widen both misses a little; on the build
before last it read the worst DDR hold at -0.055 ns by its own handling of
the forwarded clock, against -0.295 ns here, and its output setup at the slow
corner passed.

Output eye with skewed selects
==============================

The routed chip missed the output eye at both corners, and a delay line
common to both half-words could not open it. We changed the output stage so
that the rising and falling edges of clk_link reach the pins with delays of
their own, and gave the DDR selects a clock trunk of their own. All four
edge pairs met at both corners on the trial layout, by 16 ps at worst. A
second build of the committed sources misses the low half's setup at the
slow corner by 21 ps, so the eye is open only to within the scatter between
layouts.

We timed every layout one corner a session, on the routed DEF and the
extracted SPEF with wire capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one, as sign-off reads it, under the functional
constraints as committed. Each figure below is the worst of the 17 outputs.

.. list-table:: Edge pairs
   :header-rows: 1

   * - Check
     - Launch
     - Capture
     - Corner that binds
   * - high half setup
     - clk_link rising
     - out_clk falling
     - slow
   * - high half hold
     - clk_link rising
     - out_clk rising
     - fast
   * - low half setup
     - clk_link falling
     - out_clk rising
     - slow
   * - low half hold
     - clk_link falling
     - out_clk falling
     - fast

Diagnosis
---------

Three things in the paths closed the eye. The clk_link input pad is much
slower on a falling edge, so the low phase is short at the pins::

   0.220    0.220 ^ u_pad_clk_link/p2c (sg13g2_IOPadIn)      slow, rising
   0.998   10.998 v u_pad_clk_link/p2c (sg13g2_IOPadIn)      slow, falling

The low half is launched by the falling edge and captured by the rising one,
so it lost these 0.78 ns of setup, and the high half gained them. Second,
the DDR leaf hung on a leaf of the link clock tree, 1.6 to 1.7 ns behind the
clock mux at the slow corner. That delay is shared by data and out_clk, and
sign-off derates it late on one and early on the other with no
reconvergence credit. Third, the output pads fall 0.58 ns faster than they
rise at the fast corner (1.458 against 2.037 ns), so both holds are set by
falling data against an out_clk that rises or falls through the slower pad
edge. At the slow corner the delay line's slower falls make up for the
pads' slower rises, so the two data edges there are within 0.07 ns.

With the line alone the four slacks trade in pairs. A stage gives 0.26 ns of
hold at the fast corner and takes 0.61 ns of setup at the slow one, so the
low half's setup and the high half's hold cannot both be met. We also looked
for delay cells that spread less between the corners, timing chains of ten
cells from the Liberty files.

.. list-table:: Slow to fast delay ratio, ten-cell chains
   :header-rows: 1

   * - Cell
     - Ratio
   * - sg13g2_dlygate4sd3_1
     - 2.28 to 2.36
   * - sg13g2_dlygate4sd2_1
     - 2.28 to 2.31
   * - sg13g2_dlygate4sd1_1
     - 2.38 to 2.39
   * - sg13g2_buf_1, sg13g2_buf_4
     - 2.24 to 2.28
   * - sg13g2_inv_1
     - 2.15
   * - sg13g2_mux2_1
     - 2.41

No cell spreads much less than the delay cells, so a line of other cells
would have gained at most a few tens of picoseconds.

Change
------

- Each lane's select passes a chain of NAND and NOR pairs behind a copy
  of the clock (rise_delay). Only one input of each cell switches, so a
  rising edge takes the series stack of both cells and a falling edge the
  parallel one, and timing sees exactly one arc for each edge. Three
  four-input pairs and one two-input pair delay the rising select by
  1.62 ns and the falling one by 0.55 ns at the slow corner (0.58 and
  0.20 ns at the fast one). The high half thus appears about 1.07 ns later
  against the low half at the slow corner.
- A two-input pair in front of out_clk holds back its rising edge a little,
  which moves the capture of the low half later.
- The data line is six full and two half stages, about 0.6 ns shorter than
  before at the slow corner.
- The DDR selects hang on a trunk of four buffers from the clock mux,
  joined beside the tree's root after the tree is built, so the shared
  delay from the pad to the DDR leaf is 1.33 ns (slow, rising) in place of
  2.32 ns.
- The half-word registers reach their multiplexers through multiplexer
  stages (six for the low half, one for the high half). The register to
  pin hold was already -0.21 ns at the fast corner before the change, hidden
  behind the select paths. The delay cells first tried there were taken out
  as buffers by the repair at placement, while a multiplexer is kept.

Trials
------

Each trial was routed through the full flow. A and B used an AND of the
clock and a delayed copy, built as a multiplexer. Timing takes both arcs of
such a gate for both edges, so the early rising edge and the late falling
edge come through the wrong input, and the skew is lost without two false
paths on the gate's pins. The same holds in the clock path of out_clk,
where no exception applies. C used pairs with all inputs tied, whose arcs
spread widely between the fastest and the slowest pin. Trial E, between D
and F, failed global routing with crowded edges beside the DDR leaves and
was not timed.

.. list-table:: Worst slack of the select paths, routed (ns)
   :header-rows: 1

   * - Trial
     - Output stage
     - High setup, slow
     - High hold, fast
     - Low setup, slow
     - Low hold, fast
   * - before
     - 8 stages, DDR leaf on the tree
     - +1.017
     - -0.304
     - -0.348
     - +0.011
   * - A
     - AND gate select, no exception
     - +0.083
     - -0.507
     - -1.331
     - -0.219
   * - B
     - A with the DDR trunk
     - +0.179
     - -0.477
     - -1.313
     - -0.190
   * - B'
     - B timed with two false paths
     - +0.179
     - -0.071
     - -0.144
     - -0.190
   * - C
     - two tied-input pairs, one on out_clk
     - -0.245
     - -0.205
     - +0.197
     - -0.195
   * - D
     - four single-input pairs, one on out_clk
     - +0.021
     - -0.097
     - +0.525
     - -0.007
   * - F
     - three and a short pair, none on out_clk
     - -0.280
     - +0.246
     - -0.697
     - +0.175
   * - H (built)
     - three and a short pair, a short pair on out_clk
     - +0.195
     - +0.052
     - +0.016
     - +0.070

.. list-table:: Built design against the start, all paths to the DDR outputs (ns)
   :header-rows: 1

   * - Check
     - Before, slow
     - Before, fast
     - After, slow
     - After, fast
   * - high half setup
     - +1.017
     - +4.023
     - +0.195
     - +3.713
   * - high half hold
     - +2.006
     - -0.304
     - +2.845
     - +0.052
   * - low half setup
     - -0.348
     - +3.371
     - +0.016
     - +3.493
   * - low half hold
     - +2.132
     - +0.011
     - +2.250
     - +0.070
   * - low register to pin, hold
     - +2.212
     - -0.210
     - +3.151
     - +0.248
   * - high register to pin, hold
     - +2.526
     - +0.181
     - +2.787
     - +0.330

The flow's own reports on the same layout show no failing DDR output in any
mode, and the functional hold at the fast corner is +0.046 ns.

Second build
------------

We then built the committed sources through the whole flow once more. The
netlist is that of trial H, and the placement and the repairs differ.

.. list-table:: Committed sources, routed (ns)
   :header-rows: 1

   * - Check
     - Slow
     - Fast
   * - high half setup
     - +0.143
     - +3.691
   * - high half hold
     - +2.698
     - +0.002
   * - low half setup
     - -0.021
     - +3.485
   * - low half hold
     - +2.141
     - +0.032
   * - low register to pin, hold
     - +2.855
     - +0.180
   * - high register to pin, hold
     - +2.596
     - +0.300

The four binding slacks add up to 0.156 ns here and to 0.333 ns on trial H.
Retuning the skew and the line moves slack between the four and adds
little to their sum, so no count of pairs and stages can give every pair
much more than a quarter of it, 39 ps on this layout. The scatter between
layouts is larger than that.

Unchecked
---------

- The low half's setup at the slow corner keeps 16 ps on trial H and
  misses by 21 ps on the second build, short of the 30 ps we aimed for.
  The select slacks moved by up to 0.4 ns between placement and routing
  (trial D), and the worst lane changed from trial to trial.
- Sign-off was not run on this layout.
- Trial H was built with the SPI port as it stood before its output moved
  to the rising edge, because that commit and the flow's early SPI clock
  were still apart when the trials ran.
- Taking the DDR selects from the clk_link pad ahead of the test clock mux
  would remove about 0.3 ns of shared delay and the mux's own 0.07 ns of
  duty-cycle distortion, worth about 0.1 ns of the low half's setup. That
  needs a second link clock input on the output link and was not tried.

Output lanes at their pads, and their trim
==========================================

The release run of d5ee902 missed the DDR eye by 0.314 ns of setup at the
slow corner and 0.071 ns of hold at the fast one. Three designs of the output
stage had been tried before (runs 08, 10 and 11). This fourth attempt
changed three things, each measured on its own.

Pad timing
----------

Sign-off read the pads' dummy library after the timed one, and the library
read last defines a cell, so every pad had a flat 1 ns delay and a 0.2 ns
slew limit. The timed tables give about 4.1 ns into 10 pF at the slow corner.
Timed alone (our own session on the release layout, one corner a session),
the worst ends became:

.. list-table::
   :header-rows: 1

   * - Release layout
     - Setup, slow
     - Hold, fast
   * - Dummy pad library last (release run)
     - -0.314 ns (``out_data[15]``)
     - -0.071 ns (``out_data[3]``)
   * - Timed pad library only
     - +0.094 ns (``out_data[15]``)
     - -0.001 ns (``out_data[3]``)

The lanes of that layout spread over 0.32 ns of setup (0.094 to 0.411 ns)
because the placer put them in the packer's region, up to 840 um from the end
pads.

Locked lanes
------------

``flow/output_stage.tcl`` finds each lane from its pad through nets of one
load (28 cells for a data lane, 5 for ``out_clk``) and sets it down in the
rows in front of the pad, locked, before global placement. On the first such
layout (commit 2ff901e) the 17 lanes lay within 0.05 ns of each other at
every edge, but the low half-word lacked setup everywhere::

    port high_setup low_setup low_hold high_hold     (slow: setup, fast: hold)
    out_data[1]  0.012 -0.130 | 0.194 0.118
    out_data[12] 0.066 -0.099 | 0.181 0.112

Probing the routed layout with the select pairs bypassed one at a time
(OpenROAD netlist edits, not committed) gave each element's effect on the
four edges. A short pair moves the low half's setup by 0.14 ns at the slow
corner for 0.05 ns of hold at the fast one, a better rate than any delay
cell. A second short pair on ``out_clk`` was therefore added, and the delay
line was given five trimmable cells (two half and three fine, one
footprint).

Trim
----

The trim stage reads each lane's four edges one corner a session on a fresh
extraction and turns trim cells into each other where that raises the
lane's smaller margin. The first trim used the cells' table delays
(0.079 and 0.041 ns a step) and turned two lanes one step; they measured
0.090 and 0.037 ns, which are now the settings.

.. list-table:: Worst DDR ends, flow's final timing read as sign-off reads it
   :header-rows: 1

   * - Layout
     - Setup, slow
     - Hold, fast
     - Steps taken
   * - fd8991e, locked lanes, two clock pairs, trimmed
     - +0.044 ns
     - +0.071 ns
     - 2 lanes, one step each
   * - dd559db, with the ordering and FIFO capture RTL
     - +0.097 ns
     - +0.067 ns
     - none

The margin left is about 0.05 to 0.1 ns on each side. It cannot be widened
much with these elements, because every delay on the chip spreads by 2.4 to
3.6 times between the corners while the window is fixed, and because both
10 pF pads are derated by 5% each way. Registers launching on both edges
would add 0.11 ns of reconvergence credit (measured on the release layout);
the plan's "Output eye" section gives why the mux was kept.

What was not run here: a whole sign-off of these layouts; the release run
in the README is the first.

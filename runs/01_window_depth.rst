Window depth
============

The reorder window depth is chosen at the first synthesis so that the placed
chip comes nearest 31,000 instances. We count every instance of the placed
netlist: cells, scan flops, repair buffers, tie cells, the scan enable tree,
the ten SRAMs, 88 pads and four corners.

The first synthesis ran at the default depth of 8 with the scratch
constraints, and the placed chip had 35,424 instances. Synthesis at depths 5
to 7 and placement with the same flow gave the rest of the first sweep.

.. list-table::
   :header-rows: 1

   * - Depth
     - Synthesized cells
     - Placed instances, first sweep
     - Placed instances, final flow
   * - 4
     - 23,642
     - not run
     - 29,659
   * - 5
     - 24,113
     - 30,812
     - 31,358
   * - 6
     - 25,532
     - 32,476
     - 32,980
   * - 7
     - 27,185
     - 33,396
     - not run
   * - 8
     - 29,059
     - 35,424
     - 36,466

Each step of depth adds about 1,600 synthesized cells, and placement adds
about 6,000 more at every depth, most of them tie cells for the SRAMs'
constant pins, repair buffers and the 770 buffers of the scan enable tree.

We chose a depth of 5. It came nearest in the first sweep (188 under) and is
still nearest with the final flow and the RTL as it stands now (358 over).
The Makefile passes it to synthesis as ``WINDOW_DEPTH``; the RTL default is
left to its owner. The final-flow column was synthesized from later RTL, which
explains why its counts lie above the first sweep's.

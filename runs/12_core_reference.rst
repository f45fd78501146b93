Core reference and latency
==========================

The first bench runs on the whole chip read ``LATENCY`` 25 and 19 core
cycles for the first hit after reset and for an escaped hit, against the
limit of 9. A probe in the core unit bench showed the crossed reference R
reaching the windows 14 to 20 core cycles after the queue's empty flag fell.
R is loaded three link cycles after the queue write, and the handshake that
carries it waits for the previous acknowledge, so a head that needed the new
R waited for it.

A first fix judged each window against the newest timestamp that window had
read. The core unit bench then failed ``tree output out of order`` at depth 8
and 5 with R delays of 9 and 20 cycles: a window with a smaller local
reference held an older head as unreleasable while another window released a
younger one, which breaks the clear rule, since that rule needs every window
to judge against the same R.

The fix kept is one core reference for all windows, the newer of the crossed R
and the timestamp of one hit just read (the lowest group with read data). The
hit read was accepted, so R on the link side is at least as new, and every hit
accepted in the same or an earlier link cycle is visible in its queue before
the read data arrives. The three compares run side by side, one adder deep.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - core unit bench, depths 4, 5, 8, 12, R delay 3 to 20 cycles
     - order errors with the per-window reference
     - pass, pass-through 7 cycles on every group
   * - chip bench ``latency``
     - 25 (first hit), 19 (escaped)
     - 8
   * - sign-off ``bench`` (17 items)
     - latency goal failed
     - 17 of 17, ``bench_latency_cycles`` 8

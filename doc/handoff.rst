Hand-off views
==============

The package, board and system teams get Cagayan as a set of views of the
delivered layout. ``make views`` builds them into ``build/views/``, and none
of them is committed. The delivered layout is named by ``HANDOFF_LAYOUT``
(a path without its ending, for example ``build/final/cagayan``). It defaults
to the ECO layout ``build/eco/cagayan`` once that exists, and to the final
layout otherwise. Every view is made from that one layout, so the views always
belong together. The GDS is taken from beside the layout's DEF, or for a
layout other than the final one from its GDS stage (``make gds
GDS_LAYOUT=build/eco/cagayan`` writes ``build/gds/eco/cagayan.gds``), unless
``HANDOFF_GDS`` names it.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Holds
   * - ``cagayan.gds``
     - the filled and sealed chip, a copy of the delivered GDS
   * - ``cagayan.v``
     - the delivered netlist, with pads, bond pads and SRAMs as instances
   * - ``cagayan.lef``
     - abstract of the die (2640 um square). Every port is a pin, and each
       of the 88 bond pads is a 70 um port on TopMetal2. The core supplies
       also carry their TopMetal1 and TopMetal2 straps. Every layer in use
       is blocked over the die.
   * - ``cagayan_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of the chip as one Liberty cell (library
       ``cagayan_<corner>``), in the functional mode
   * - ``cagayan_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of every routed net
   * - ``cagayan_slow.sdf``, ``_typical.sdf``, ``_fast.sdf``
     - cell and wire delays for netlist simulation
   * - ``cagayan_func.sdc``, ``_scan.sdc``, ``_bist.sdc``
     - constraints of each mode, flat, with propagated clocks

The corners are those of sign-off.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells and SRAM
     - Pads
     - Wire capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V and 3.0 V, 125 C
     - 1.12 times
   * - typical
     - 1.2 V, 25 C
     - 1.2 V and 3.3 V, 25 C
     - 1.0 times
   * - fast
     - 1.32 V, -40 C (SRAM at -55 C)
     - 1.32 V and 3.6 V, -40 C
     - 0.88 times

How they are made
-----------------

- The routed chip is extracted once with the kit's OpenRCX rules and the cut
  resistances of the routing settings. The rules have a single model, so each
  corner's SPEF is that extraction with its capacitance unit scaled, as
  sign-off scales its own.
- Each corner's timing model and SDF come from a session that loads only
  that corner's libraries and reads back its own SPEF. With several corners
  in one session, a generated clock's latency and a model's clock-to-output
  mix the libraries of two corners.
- The timing models are written from the functional constraints
  (``cagayan.sdc`` with the scan data pin exceptions). These give every input
  a transition and no driving cell, so no driver's delay is counted into the
  model's arcs.
- Each mode's SDC is read alone and written back by the tool. Its exception
  on the scan flip-flops names their library by a wildcard, so the file
  serves every corner.

Points for the user of the views:

- The timing models leave out exceptions written with ``-to`` or
  ``-through`` (the tool warns LPN-0006). The per-edge false paths of the DDR
  outputs and the two-cycle budget of ``bist_done`` and ``bist_fail`` are
  therefore missing, and the models are tighter than sign-off on those
  outputs. The mode SDCs carry the exceptions in full.
- The views carry the flow's own extraction and timing, not sign-off's. On
  the final layout of the release run (commit d5ee902) the corner sessions
  read the functional mode's worst setup slack as +0.028 ns at the slow
  corner and its worst hold slack as -0.012 ns at the fast one, both at DDR
  outputs, where sign-off read -0.314 and -0.071 ns and the flow's routed
  reports +0.060 and -0.026 ns (the release run record). The output eye
  must therefore be judged from sign-off's figures, not from the models.
- The layout gives the west edge's ``VDD`` and ``VSS`` bond pads no port
  shape of their own, unlike the other ten core supply pads. The abstract
  adds them, so that it shows all 88 pads.

Checks
------

``make views`` ends with ``scripts/check_views.py``, which fails unless every
view is there and reads back:

- the GDS has the single top cell ``cagayan``;
- the netlist has module ``cagayan`` with every port of the layout;
- the abstract has one pin for each of the 76 ports, 88 bond-pad ports and
  the die's size, and a fresh session reads it;
- each Liberty file is read by a fresh session and its cell has a pin for each
  of the 72 signal ports;
- each SPEF names the design and has its corner's capacitance scale;
- each SDF names the design and its parentheses balance;
- each SDC creates ``clk_core`` and propagates every clock.

``make views-fault``, which CI runs, shows that an abstract without the port
of one bond pad fails.

BIST on the delivered netlist
-----------------------------

``make bist-sim`` runs the memory BIST on the delivered netlist with the
kit's cell, pad and SRAM models and each corner's SDF (maximum delays at the
slow and typical corners, minimum at the fast one). Each corner runs twice:

- on good memories, where ``bist_done`` must rise after 2,575 core cycles
  with ``bist_fail`` low and ``BIST_RESULT`` zero;
- with bit 5 of SRAM 3's port B read data stuck at 0, where ``bist_fail``
  must be high and ``BIST_RESULT`` must read 0x0008.

In both runs ``bist_done`` and ``bist_fail`` must fall again with ``bist_en``.
A run with any other answer fails the target. Before these runs,
``bist-sim-fault`` shows that the check fails a run that expects good
memories when bit 17 of SRAM 6's read data is stuck at 1 without its
knowledge. Timing checks are reported but
leave the flip-flops alone. Violations before the resets rise and at the
first stage of a synchronizer are expected, and any other violation fails the
run. The results of the first run are in the final-netlist BIST run record.

Ordering model
==============

We check the time-order protocol of the specification ("Time order" and its
subsections) against the promise of the interface note ("Order") with two
Murphi models, explored exhaustively by the rumur model checker. The first
follows hits as messages from the ports to the coder. The second steps the
merge tree cycle by cycle. Both run at the smallest sizes at which requests
collide, with 4-bit timestamps in which 8 stands for 2^15 and 4 for 2^14.

The message-level model's span guard is the floor F of the specification
("Span guard"). A hit is accepted when it lies less than 2^15 above F, and
the first hit after a reset or flush sets F 2^14 below itself. A round is one
step of the model: F rises to the oldest of R - 2^14, B, every hit in the
queues, reads, windows and merge tree, and R on its way, and never moves
back. The crossings of a round, the link side's minima and queue blocks kept
while it runs and the steps of 1,024 ticks are left out, since they only keep
F lower, and so is the in-order promise itself: the model does not check that
a hit sent in time order is accepted, which the bench runs
``inorder_lateness``, ``late_start`` and ``backlog_drain`` do. With the floor the link side reads only whether B is valid. Release
1.4's guard with its own reference G (below) stays as the run
``ordering-guard``.

The models are in ``model/`` and run with ``make model`` (or ``make -C
model``). Each run has a five-minute limit and an expected result: either no
error, or a named counterexample that the run must find. The target fails if
any run misses its result, and the whole set takes about 20 minutes. Rumur
comes from Debian's ``rumur`` package, and the generated verifiers are compiled
with ``-O2 -mcx16``.

Message-level model
-------------------

The message-level model holds three groups, each with a queue of two hits, a
read in flight and a window of two hits, an atomic merge of the window heads,
one item between the merge and the coder, and an output FIFO of two records.
``LATENESS`` is 1, and at most three hits are in the chip at once (four in one
run, noted below).

It covers:

- front ends that send a hit at any step short of 2^15 ahead of the newest
  one, or up to ``LATENESS`` behind it, and late senders that lag by more,
  marked on the hit
- R on the link side, its request and hold register, and R in the core, which
  arrives only after every queue write it covers is visible
- queue writes that the core sees after any delay, the queue read and the
  sorted window insert
- the releasable rule, forced release and the clear status as the
  specification writes them, with the merge taking a head when every other
  group is clear or shows a head that is not older
- the coder's reference B and its crossing to the link side after any delay
- the span guard's floor F and its rounds at any time while R is valid in the
  core and no flush runs
- the idle timeout at any time, the flush and its acknowledgement, the coder
  dropping B after the drain, and a silence long enough for timestamps to
  wrap
- a stalled output, since records leave the FIFO only when the link takes
  them, and sparse groups, since any group may stay silent

The properties are:

- A hit leaves after a newer one only if it was sent late, or was in the queue
  when its window made a forced release. The newest hit that sets the order is
  taken from normal releases only, which allows for the specification's
  exceptions for forced releases and flushes.
- No hit is lost or duplicated.
- Every held timestamp and every valid R and B lie on one arc shorter than
  2^15, so every modular compare is right. This is checked with and without
  the late senders' hits.
- No held hit and no valid B lies below F.
- From every state, once the inputs stop, the chip drains completely (hits,
  records, R and B) under a fixed order of events, which also rules out
  deadlock.

Two timing facts from the specification are modelled. An R request starts on
the edge after R changes, and R reaches the core before the window can insert
the hit whose write started the request (three flops against two, plus the
read and capture cycle). A group sends at most one hit while an R update is on
its way, because a hit takes eight link cycles and the handshake round trip
about four.

Pipeline model
--------------

The pipeline model has four leaves under two level-1 nodes and the root, or
three leaves with the root over one node and one leaf. Every node has a
two-entry output buffer, ready from its registered count and the
combinational clear flag. Each leaf is a window of two hits with a one-entry
queue and a read in flight, releasing and reporting clear by the
specification's rules against R in the core. In every cycle a hit may become
visible in one queue, R may move up to the newest hit, and the coder may or may
not take the root's item. At most three items are held (five in the
throughput and forced-release runs).

The properties are the output order, no loss or duplication (a sequence bit
per leaf and a count), one item per cycle at the root once every leaf has held
a releasable head for two cycles with the coder ready, and a complete drain
after the inputs stop and the idle flush releases every head.

Forced releases are left out of the main runs (a queue takes a hit only while
its window has room), because their effect on order is the subject of a run of
their own.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - Expected
     - Result
     - States
     - Time
   * - ``ordering-written``
     - as written, with the floor
     - no error
     - no error
     - 1,259,578
     - 76 s
   * - ``ordering-floor-tree``
     - as written, a round that leaves out the merge tree
     - hit below the floor
     - found
     - 71,886
     - 12 s
   * - ``ordering-guard``
     - release 1.4's guard with its own reference G
     - no error
     - no error
     - 128,274
     - 7 s
   * - ``ordering-stall``
     - guard and flush before G, hits one at a time while B is invalid and
       the FIFO has room
     - span broken
     - found
     - 35
     - 0 s
   * - ``ordering-open``
     - guard and flush before G
     - span broken
     - found
     - 30
     - 0 s
   * - ``ordering-late``
     - as written, late senders, no idle flush
     - no error
     - no error
     - 1,565,298
     - 42 s
   * - ``ordering-narrow``
     - guard G, forced counted only when the R test fails, four hits
     - late hit not excused
     - found
     - 232,872
     - 27 s
   * - ``ordering-interface``
     - as written, a forced release excuses only its own group's queued hits
     - late hit not excused
     - found
     - 54,463
     - 10 s
   * - ``merge-tree``
     - four leaves
     - no error
     - no error
     - 1,193,936
     - 163 s
   * - ``merge-tree-throughput``
     - three leaves, five items, R follows the newest hit
     - no error
     - no error
     - 1,986,592
     - 132 s
   * - ``merge-tree-throughput-cover``
     - as above, stops at the first full run
     - full run reached
     - found
     - 8,650
     - 1 s
   * - ``merge-tree-registered``
     - three leaves, registered node clear
     - item out of order
     - found
     - 55,374
     - 14 s
   * - ``merge-tree-registered-balanced``
     - four leaves, registered node clear, no drain check
     - no error
     - no error
     - 1,205,869
     - 133 s
   * - ``merge-tree-forced``
     - three leaves, five items, forced releases
     - item out of order
     - found
     - 609,645
     - 134 s

``ordering-narrow`` runs with G: with the floor and four hits its search on
one thread had not found its counterexample after five minutes, and the
reading it rules out concerns forced releases, not the guard.

The runs without an idle flush leave out the drain check, since a hit may then
wait for R for ever. The registered-clear runs leave it out too, which keeps
their traces at the level of single cycles. The counterexample runs search on
one thread so that their traces repeat, and the traces found are kept in
``model/counterexamples/``. The other runs use four (``MODEL_THREADS`` sets
the number), which gives the same counts when no error is found. The figures
above come from one ``make model`` on 45fd795, in which all fourteen runs
passed, beside a whole sign-off run. The throughput
cover shows that the throughput check is reached, not only vacuously true.

What the models leave out
-------------------------

- Eight groups, windows of 8 and queues of 256. The message model holds at
  most three hits (four in ``ordering-narrow``), and the tree model at most
  three items (five in the throughput and forced-release runs), with a window
  of two. Scenarios
  that need more hits in flight at once are not covered.
- The message model merges atomically. Items that leave their windows early
  into node buffers are covered only by the pipeline model, which in turn has
  no crossings and no late senders.
- In the pipeline model at most one queue sees a new hit in a cycle, and R
  may move in any cycle up to the newest hit, without the crossing's lag.
- The late-sender run has no idle flush, and late senders lag by less than
  2^14. A hit that lags by 2^14 or more and comes first after a flush sets R
  and the guard's reference on its own, and no rule on the chip can place it.
- Drops by a full queue, framing errors, disabled groups, reset in mid-run and
  BIST are not modelled. A disabled group would act as a group that never
  sends.
- The coder's record count is kept only to fill the FIFO. Record contents, the
  packer and the link are not checked.
- The drain is checked under one fixed order of events, which proves that a
  drain exists from every state, not that every order drains.

Findings
--------

Span guard while B is invalid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the guard of the frozen RTL, which judged hits against B and accepted
every hit while B was invalid, nothing bounded how far R moved from a hit
still held. After reset the model accepts, before the core codes anything, a
hit at T, one at T - 1 and one at T + 2^15 - 2^12. R moves to the last, and
T - 1 then lies 2^15 behind it (``ordering-open``). On the chip the first hit
after reset is coded within a few cycles, so this needs a burst that the front
ends do not send.

The same gap is real after an idle flush that meets a stalled output
(``ordering-stall``). The flush drains the last hits into a full FIFO, the
coder drops B, and hits keep arriving while ``out_ready`` stays low. They pass
the open guard as time runs on, and once they span 2^15 ticks the windows and
the merge compare them the wrong way round.

The change below is adopted in the specification ("Span guard" and "Idle
flush"), the RTL and the bench's reference model, and ``ordering-written``
checks it:

- The link side keeps its own guard reference G. A valid B that arrives and
  is newer than G replaces it, so a late hit never moves the guard back. While
  G is invalid, the first accepted hit loads it. A hit is accepted when G is
  invalid or ``t - G``, signed modulo 2^16, is at least -2^14 and below
  2^13.
- An idle flush lasts in the core from its receipt of the invalid R until it
  acknowledges it, which it does once the windows, queues and tree are empty
  and B, now invalid, has reached the link side. From the idle timeout until
  the acknowledgement the link side drops completed hits (counted in
  ``DROPS``), and at the acknowledgement it clears G. Outside a flush an
  invalid R does not make heads releasable.

The acknowledgement is needed because G may only be cleared when no hit taken
under the old reference is still held. A variant that reopened the guard as
soon as the link side saw R and B both invalid broke the span again, because
hits taken before the drain had finished were still held when the guard
accepted hits far from them.

Which releases count as forced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification counts a release as forced when the window is full, its
queue holds a hit and the R test fails. A full window whose queue holds a hit
can also release its head after R has moved far enough, and older hits of that
queue then leave late with nothing counted in ``FORCED[N]``
(``ordering-narrow``). The interface describes a forced release as "a full
window with a hit waiting in its queue", so we read every such release as
forced. The models, the specification, the RTL and the bench's reference
model now count it that way.

Forced releases reach other groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A forced head can be newer than hits of other groups that are less than
``LATENESS`` behind R and not yet releasable. Those hits leave after it, late
(``ordering-interface``). In the tree the forced hit also waits in a node
buffer in front of older hits of its neighbour group that become releasable
behind it, and the root lets hits of the other subtree pass that are older than
the forced one but newer than those (``merge-tree-forced``). The chip counts
all of these in ``LATE``, but the interface ("Order") says only that a forced
release may put the released hit ahead of older hits still in its own queue.
The interface now lists this as a third exception: hits of any group that are
within ``LATENESS`` of R at the time may then leave late.

Registered clear
~~~~~~~~~~~~~~~~

With the node's clear flag taken from a flop, a node whose child has just
become non-clear still reports clear for one cycle. In the three-leaf tree the
root then takes a hit of its own leaf ahead of an older hit that has just
become releasable under the other node (``merge-tree-registered``). In the
balanced four-leaf tree both inputs of every node pass the same number of
buffers, so a hit that becomes releasable reaches the root's compare no later
than its rival, and that run shows no error
(``merge-tree-registered-balanced``, without the drain check). The chip's tree
is balanced, but we keep the combinational flag of the specification, which
has no such case in any run and does not depend on the shape of the tree.

Decisions
---------

Where the specification is silent, the models take these choices:

- Every release from a full window whose queue holds a hit is forced and
  counted, whether or not the R test holds.
- Equal timestamps leave in either order between groups, and in arrival order
  within a window.
- A hit is late when it lags the newest accepted timestamp by more than
  ``LATENESS``, even while R itself is invalid after an idle timeout.
- Order is not checked across a flush that has dropped B, since the next hit
  starts a new reference, nor across a silence of 2^15 ticks or more.
- The idle timeout may come at any time after the last accepted hit, because
  ``IDLE_TIMEOUT`` may be as small as 1.

Testbench scenarios
-------------------

Each counterexample is replayed by a bench run at the chip's defaults
(``LATENESS`` = 64, windows of five hits). Timestamps are in ticks, and T is
the run's starting value. Every run passes on the RTL with the guard and flush
changes, and ``guard_stall`` and ``forced_count`` fail on the frozen RTL
(run record "Span guard after a stalled flush").

S1, guard open after a stalled flush (``ordering-stall``, bench run
``guard_stall``):

#. Set ``IDLE_TIMEOUT`` = 16 and hold ``out_ready`` low. Send 600 hits on port
   0 at one-tick steps, so that the output FIFO fills while the newest hits
   wait in the tree, the window and the queue.
#. The idle flush starts 16 link cycles after the last hit. Let ``out_ready``
   take one word at a time until every held hit has been coded, then hold it
   low. The path drains and B becomes invalid.
#. With ``out_ready`` still low, send T on port 1, T + 6,000 on port 2,
   T + 24,000 on port 3 and T + 36,000 on port 4, all in one link cycle, so
   that R reaches T + 36,000 before the core has coded any of them.
#. Raise ``out_ready``. As written, T loads G, T and T + 6,000 leave in that
   order, and the other two are dropped (one each in ``DROPS[3]`` and
   ``DROPS[4]``). With the frozen guard all four are accepted, the core
   reference stays at T, and T + 36,000 leaves first.

S2, uncounted late hit under backpressure (``ordering-narrow``, bench run
``forced_count``):

#. With ``out_ready`` low, send 560 hits at one-tick steps up to T - 141 on
   port 1, which fill the output FIFO and the tree's buffers on group 0's
   path, so that the merge cannot take a head of group 0.
#. Send five hits at T on port 0 and then T - 10 on port 0. The window is full
   and its queue holds a hit, but the release waits for room.
#. Send T + 70 on port 1, so that R - T reaches ``LATENESS``.
#. Raise ``out_ready``. T leaves before T - 10, which is escaped as late, and
   ``FORCED[0]`` reads 1. The narrow reading leaves it at 0.

S3, forced release ahead of another group (``ordering-interface``, bench run
``forced_other``):

#. Send five hits at T on port 0, then T - 1 on port 0. The window of group 0
   is full with a hit queued and R - T is below ``LATENESS``, so T is released
   by force.
#. Send T - 5 on port 1, which lies within ``LATENESS`` of R.
#. After the idle flush the order is T, then T - 5 escaped as late, T - 1 and
   the other hits at T. ``FORCED[0]`` and ``LATE`` read 1. T - 1 was in group
   0's queue, but T - 5 is excused only by the third exception of the
   interface.

S4, forced hit in a node buffer (``merge-tree-forced``, bench run
``forced_node``):

#. With ``out_ready`` low, send 560 hits up to T - 241 on port 2, which fill
   the FIFO and the buffers above the level-1 node over groups 0 and 1. Send
   T - 10 on port 1 and T - 5 on port 4.
#. Send five hits at T and then T + 1 on port 0. T is released by force into
   the node's buffer.
#. Send T + 60 on port 2, so that T - 10 and T - 5 become releasable. T - 10
   enters the same node buffer behind T.
#. Raise ``out_ready``. The chip sends T - 5, then T, then T - 10 escaped as
   late, with ``FORCED[0]`` at 1. T - 10 was never in group 0's queue.

S5, registered clear (``merge-tree-registered``, bench run ``merge_clear``):
in the three-leaf model hits 0, 2 and 1 become visible on leaves 0, 1 and 2 in
cycles 1, 2 and 3, and R moves from 0 to 2 at the edge that ends cycle 5. In
cycle 6 the root takes 1 from leaf 2, because the node over leaves 0 and 1
still shows the clear flag it registered in cycle 5, and the node takes 0. The
chip's tree is balanced and its clear flag combinational, so the bench run
sends T, T + 2 and T + 1 on ports 0, 1 and 4 with ``LATENESS`` = 1, one to
three link cycles apart in eight repeats, and checks that they leave in time
order.

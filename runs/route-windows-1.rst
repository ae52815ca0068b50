route-windows-1: the detailed router on windows of the global-routed design
=============================================================================

The detailed route of the whole design takes hours an iteration on this
machine (run route-12: 3 h 14 min for iteration 0 on 8 threads), so the
questions below were put to windows of it. ``runs/route_window_trial.tcl``
(a scratch script, not part of the flow) reads chain-7's global-route
database (commit 9c7079c's stages), removes every instance that does not lie
wholly inside the window and every net left with fewer than two pins, routes
the rest globally again with the flow's layer adjustments (M2 0.5, M3 0.3, M4
to M7 0.15) unless a trial sets others, and runs the detailed router with its
markers written after every iteration, iteration 0 included. Each trial ran
on 4 threads beside other jobs (route-13 on 14 threads from 02:52), so the
times compare only between trials that ran side by side.

Windows: W1, 110 to 165 um by 60 to 97 um (response and request link buffers
and P2 and R2 elements in the middle band), 6,051 instances and 6,102 nets;
W2, 40 to 95 um by 10 to 47 um (response ingress and P1 in the south band),
6,355 instances and 6,570 nets. Each is 4.0% of the die.

Results
-------

Violations after each iteration, with the router's own time (wall and CPU)
and the process's peak:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - iteration 0
     - iteration 1
     - iteration 2
     - iteration 3
   * - w1base
     - none
     - 2,475 (12 min 53 s, 50 CPU min, 5.4 GB)
     - 445 (20 min 32 s, 81 CPU min, 5.9 GB)
     - 370 (18 min 40 s, 58 CPU min)
     - 1 (16 min 02 s, 40 CPU min); 1 again in iterations 4 and 5, stopped
   * - w2base
     - none
     - 2,773 (15 min 18 s, 59 CPU min, 4.9 GB)
     - 608 (22 min 30 s, 87 CPU min, 5.5 GB)
     - stopped
     -
   * - w1nom3
     - the grid's M3 straps and their M2 to M3 vias removed in the window
       (17,724 shapes)
     - 2,379 (13 min 01 s, 51 CPU min, 5.5 GB)
     - stopped
     -
     -
   * - w1adj
     - global-route adjustments M2 0.65 and M3 0.5 (those of trial
       grt-layers-1)
     - 2,082 (13 min 15 s, 52 CPU min, 5.4 GB)
     - 298 (26 min 52 s, 78 CPU min, 6.0 GB)
     - stopped
     -
   * - w1m6
     - signals and clocks up to M6 (no M7)
     - 943 at 60%, with 4,424 MB (w1base: 880 at 60% with 4,455 MB); stopped
     -
     -
     -

The mix of markers in a window's iteration 0 is the mix of the whole
design's (route-12): in w1base, M2 end-of-line keep-out 627 of 2,475 (25%;
route-12 18,906 of 79,572, 24%), M2 to recheck 425, M3 to recheck 239, M1
spacing 205, M2 shorts 115. Scaled by area, a window's count in iteration 0
(2,475 and 2,773) is 78% to 87% of the whole design's per unit area, the rest
being the nets that leave the window, which the trial removes.

The M2 end-of-line keep-out markers of w1base's iteration 0 lie over
multi-input cells (AO222 132, AO221 111, OA22 84, OR3 63, OAI22 60 of 627),
between two wires of signal nets (612 of 627), at M2 track heights inside the
rows; the M2 markers to recheck lie over SDFH (184 of 425) and OAI22 (109).
These are the first pass's wire ends among dense pins, and the router's later
iterations clear them: W1 went from 2,475 to 1 in four iterations. The one
marker that stayed in iterations 3 to 5 is an M3 short between a signal net
and VDD, 3 nm wide (132.21, 75.87 um). There the grid's via stack from a VDD
M5 strap (x 132.192 to 132.312 um) down to the M2 rail carries an M3 patch
of 90 by 34 nm (x 132.207 to 132.297 um), which the signal's M3 touches at its
west edge. Such stacks stand on every rail under every M5 strap, so the whole
design may keep a few dozen of these; the router's later iterations were not
run long enough on a window to show whether it clears them.

What the trials show
--------------------

- The M3 straps are not the cause: without them W1 left 2,379 violations
  against 2,475, in the same time and memory.
- Routing up to M6 only saves no memory (4,424 against 4,455 MB at 60%), so
  the router's memory does not follow its number of layers.
- The adjustments of grt-layers-1 leave 16% fewer violations after iteration
  0 and 33% fewer after iteration 1, at the same cost an iteration. They cost
  setup and hold on the whole design at global route (run grt-7), which is
  why the flow does not use them.
- The router needs four iterations on W1, and each of its first four costs
  about as much as the first: iterations 0 to 2 reroute every net, and by
  iteration 3 the markers are still spread over nearly every worker. On the
  whole design, that is about four times the time of iteration 0.

Taking up a stopped route
-------------------------

A route that stops cannot be taken up where it stopped. When the router
starts on a database that already has wires, it runs its first three
iterations in its incremental mode (only nets without wires) and then its
repair iterations. Trial w1it0 routed W1 for iteration 0 alone (2,475
violations, the same count as w1base's iteration 0 on 4 threads) and wrote
the database; the router on that database then stopped with:

.. code-block:: text

   [ERROR DRT-1231] Pin register_file.u_error_log.pending\[19\].record_tag\[4\]$_DFFE_PP_/D does not have access point
   [ERROR DRT-1231] Pin response_link\[4\].link.buffer.entry\[5\].data\[46\]$_DFF_P_/D does not have access point

with its own pin access, with ``-no_pin_access``, and with both steps in one
session. With the wires of those two pins' nets removed it went on to 80% of
its first iteration and stopped on a third:

.. code-block:: text

   [ERROR DRT-1231] Pin response_link\[5\].link.buffer.entry\[4\].data\[70\]$_DFF_P_/D does not have access point

Each of the three is the D pin of an SDFHx1 that crosses the edge of a
worker (the gcell lines at multiples of 7, the first iterations' offset 0)
with its one access point on the other side. One signal pin in five (121,748
of 604,601 on chain-7's database, counted by a scratch query) crosses an edge
of some worker of the first three iterations (offsets 0, -2 and -5), so
removing the wires of every such net ahead of time would reroute a large part
of the design, and
finding them one stop at a time costs a restart each. The route stage
The three nets had markers after iteration 0. Trial w1rip therefore removed
the wires of every net that the marker report of w1it0's iteration 0 names
(1,046 of 6,102 nets) and started the router again on the rest (3 threads):
it ran through its first iteration without DRT-1231, but that iteration,
which routes only the nets without wires, took 53 CPU minutes (w1base's
iteration 0: 50) and left 2,545 violations (2,475 before). So most of an
iteration's time goes to setting up each worker over its whole window, not to
the nets it routes, and starting again costs as much as going on. The trial
was stopped there. The route stage therefore still routes in one run, and
writes no database after each iteration (route-13 wrote them; they serve only
for reading a stopped route).

Not tried: other windows than W1 and W2 for the changes, iterations past 1
with the adjustments of grt-layers-1, and the trials alone on the machine.

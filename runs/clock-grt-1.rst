clock-grt-1: the clock tree on placement and on global-route parasitics
======================================================================

The setup reading of chain-7's global route put the worst paths at cluster
inputs into request-ingress entries whose clock is far from the mean arrival.
These readings, all on chain-7's databases (commit 9c7079c's stages), ask
where the clock's placement estimate and its global route part. Nothing here
changed the flow.

Port registers and clock slew
-----------------------------

``scripts/clock_report.py`` (the project's own clock check, one corner a
session) on chain-7's ``grt.odb``, as committed (placement parasitics, clock
wires estimated as M5), and in a scratch copy with ``estimate_parasitics
-global_routing`` in place of ``-placement``:

.. list-table::
   :header-rows: 1

   * - parasitics
     - corner
     - clk arrival (min, mean, max)
     - port registers from the mean
     - clock slew at the sinks
   * - placement
     - SS
     - 416.1, 453.2, 484.1 ps
     - -37.1 to +31.0 ps, 11,304 registers, none outside 42 ps
     - 51.9 ps
   * - placement
     - FF
     - 259.9, 278.3, 296.4 ps
     - -18.4 to +18.1 ps, none outside
     - 39.1 ps
   * - global route
     - SS
     - 445.0, 487.4, 555.2 ps
     - -42.4 to +67.8 ps, 119 outside 42 ps
     - 130.5 ps
   * - global route
     - FF
     - 281.9, 303.5, 364.0 ps
     - -21.6 to +52.7 ps, 96 outside
     - 123.4 ps

The registers outside the window are whole gate groups: at SS 46 in
request ingress 2's entry 0, 31 in its entry 7 and 22 in request ingress 5's
entry 4; at FF entries 7 of ingress 2 and 4, 3 and 1 of ingress 5. They lie
late, not early. The worst slew is at an R1 output-queue slot of element 1.

Why the two part
----------------

- Traced from the register up (scratch query, SS, global-route parasitics),
  request ingress 2's entry 0 gate has two of the balance's BUFx2 cells
  ahead of it, put there because the placement estimate showed it early; on
  the global route its trunk net ``clknet_4_7__leaf_clk`` (6 pins, a box of
  34.8 by 22.7 um) takes 46 ps, with 64 um of M4 and 75 um of M5 guides, so
  the group ends late.
- The leaf net of R1 element 1's queue 2 slot 1 gate (7 registers over 48.3
  by 4.9 um) has guides of 100.9 um on M3 and 42.8 um on M2: the global
  router routes a clock net that reaches register pins on the signal layers
  (M2 to M7), and only the nets above the leaves on M4 to M7. Of 5,729
  clock nets, 3,087 have guides on M2 or M3 beyond pin access
  (``runs/clock_grt_guides.py``); over all clock nets the guides sum to
  52.7 mm on M2 and 72.2 mm on M3 against 58.6 mm on M4 and 22.0 mm on M5.
- Over all clock nets the global route adds little capacitance to the
  placement estimate (``runs/clock_grt_caps.py``, SS): median ratio 1.05 on
  the 3,112 leaf nets (90th percentile 1.09) and 1.09 on the 2,610 others
  (1.22). The outliers, up to 2.2 on leaves and 4.7 above them, are the
  nets above: R1 element 1's output-queue slots, request ingress 2's entry
  0 and a few trunk nets near them. So the spread at global route comes from
  a few detoured nets, and from the leaves' M2 and M3 resistance (36 to
  46 ohm/um in the platform's table against 19 on M5), not from the tree as
  a whole.
- Leaf nets are long for the kit: median 22.0 um of half-perimeter, 90th
  percentile 33.5 um, 1,838 of 3,112 over 20 um (``leafnets``, a scratch
  query on ``grt.odb``). A tree stage with ``-sink_clustering_size 16
  -sink_clustering_max_diameter 15`` on chain-7's placed database (scratch
  run ctsx, stopped after the tree) left the tree as it was: 527 clock nets
  with an average sink wire of 21.8 um in both, and 3,890 buffers against
  4,028, since a gate's own net of a few registers is not clustered again.

Next
----

The balance of the repair stage works on placement parasitics, so it cannot
see these outliers. What would: a second balance on global-route
parasitics inside the global-route stage, which also takes delay cells out
of groups that ended late, with the slew mending of
``scripts/clock_balance.py`` on the detoured nets. Not yet written.

Trial: a balance on global-route parasitics
-------------------------------------------

``runs/clock_grt_balance_trial.py`` (scratch) on chain-7's ``grt.odb``, at SS
on global-route parasitics: groups later than 12 ps lose the balance's delay
cells, earlier ones get BUFx2 cells (made in odb: ``insert_buffer`` stopped
with SIGFPE in the legaliser's ``pointOffMacro`` inside the incremental
global route), then legalisation and the incremental global route, three
rounds, 7 min 42 s. Round 0 removed 18 delay cells and added 144, round 1
removed 7 and added 68, round 2 added 9. The project's clock check on the
result: port registers -14.4 to +36.5 ps at SS and -11.7 to +26.0 ps at FF
(before: -42.4 to +67.8 and -21.6 to +52.7), none outside 42 ps; clk skew
63.8 ps at SS and 53.4 ps at FF (110.3 and 82.1); clock slew still 130.3 ps
at SS, since the slew mending was not run. Timing of the result without any
new repair (SS setup, SS and FF hold, global-route parasitics): setup
-125.7 ps, TNS -25,722.9 ps, 1,195 endpoints, hold -23.4 ps (262), against
-37.6 ps (61) and -1.0 ps (1) on the same database before, because the
setup and hold repairs had been made for the old arrivals. So the balance
belongs ahead of the global-route stage's repairs, not after them. Not yet
in the flow.

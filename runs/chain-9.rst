chain-9: the mended RTL from an empty build folder, and the balance in single steps with useful skew
=====================================================================================================

Chain-9 ran the flow from an empty build folder on the RTL of commit 2534b4e
(the tag RAM ports pass to the BIST only in its march, and every core reset
lasts at least two cycles), with the stages of commit 9bc61f4, on 8 threads
(``make synth floorplan gpl place cts repair grt`` one after another, in a
checkout of its own). The machine was new, with 15 cores, and ran the stages
well faster than the machine of chain-8: the stages up to the repair took
53 min, against 1 h 50 min to the global route on chain-6.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - reading
   * - synthesis
     - 5 min 36 s
     - 1.1 GB
     -
   * - floorplan, grid and scan
     - 1 min 28 s
     - 2.6 GB
     -
   * - global placement
     - 22 min 31 s
     - 2.2 GB
     -
   * - placement
     - 5 min 23 s
     - 1.5 GB
     - -1.4 ps (ideal clocks), 25,021 um2, 51%
   * - tree
     - 10 min 4 s
     - 3.7 GB
     - -82.7 ps, hold -64.4 ps, 26,453 um2, 54%
   * - repair
     - 8 min 27 s
     - 3.9 GB
     - -60.0 ps (TNS -29,104 ps), hold +5.0 ps
   * - global-route stage (previous balance)
     - 1 h 0 min 7 s
     - 6.1 GB
     - overflow 0, 2,002,850 um, M2 at 64.6%; -37.2 ps (TNS -5,359.3 ps,
       404 endpoints), hold +5.0 ps

The global-route stage then ran again from the same global route
(``grt_routed.odb``) with the balance of commit fa8308f, beside the route of
another database, and its ``grt_balanced.odb`` and ``grt.odb`` took the place
of the first run's in chain-9's build folder, with the stage key of commit
fa8308f written for them (the script that ran differed from the committed one
in its leading comment only). The first run's databases and logs are kept
beside them. The route stage runs on that ``grt.odb``.

The balance in single steps, and useful skew
--------------------------------------------

In grt-8 the balance overshot: its second round added 105 delay cells and
left 170 port registers outside the window, and it stopped after three rounds
with groups 13.9 to 17.7 ps early. Its drivers' slew upsizing came after it
and moved groups again. The balance now upsizes first, then takes one step a
group in each round (one delay cell out, one move up the tree, or one cell
in) for up to six rounds, the last of which only adds delay. Last, a gate
group that captures a setup miss worse than -5 ps gets one delay cell when
its own paths out keep 5 ps after giving a cell's 18 ps and its hold slack at
SS is over 28 ps. Groups with port registers are left out of this step.

.. list-table::
   :header-rows: 1

   * - reading (SS, global-route parasitics)
     - previous balance
     - single steps and useful skew
   * - port registers before the balance
     - -25.7 to +37.5 ps, none outside 42 ps
     - -27.3 to +38.0 ps (after the slew step), none outside
   * - delay cells out / in, groups moved up, by round
     - 7/92/0, 3/38/0, 5/14/0
     - 20/95/0, 7/43/0, 15/19/0, 6/8/0, 7/6/0, 0/7/0
   * - port registers after the balance
     - -23.0 to +29.3 ps
     - -14.3 to +35.9 ps
   * - capture groups given useful skew
     - none
     - 65, then 39 (R1 queue slots the most, up to -136.6 ps setup at the
       capture with 389 ps to spare on the paths out)
   * - before the repairs
     - -145.1 ps, TNS -90,502 ps, 1,667 endpoints; hold -15.7 ps
     - -129.9 ps, TNS -53,031 ps, 1,429; hold -22.5 ps
   * - after setup repair round 1
     - -43.5 ps, TNS -4,802.5 ps, 363 (1,364 resized, 113 inserted)
     - -15.6 ps, TNS -129.8 ps, 17 (742 resized, 55 inserted)
   * - after hold repair, legalisation and incremental route, round 1
     - -49.4 ps, TNS -6,653.9 ps, 450; hold +4.5 ps (496 hold buffers)
     - -25.3 ps, TNS -950.6 ps, 156; hold +4.6 ps (518 hold buffers)
   * - after setup repair round 2
     - -37.1 ps, TNS -5,008.1 ps, 386
     - -20.4 ps, TNS -297.0 ps, 30
   * - end of stage
     - -37.2 ps, TNS -5,359.3 ps, 404; hold +5.0 ps; 26,928 um2, 55%
     - -21.2 ps, TNS -372.8 ps, 51; hold +5.0 ps; 26,916 um2, 55%
   * - stage time
     - 1 h 0 min
     - global route 6 min (shared), balance 9 min 13 s, repairs 37 min 47 s

The balance still does not settle to no change: from its third round on, a
few groups went in and out by one cell each round. Its last round added
delay only, and the port registers stayed inside the window.

On the final ``grt.odb`` the project's clock check (``scripts/clock_report.py``
in a scratch copy that estimates global-route parasitics instead of placement
ones, one corner a session) reads:

.. list-table::
   :header-rows: 1

   * - corner
     - clk insertion (min, mean, max)
     - port registers from the mean
     - clock slew at most
   * - SS
     - 490.1, 512.4, 568.9 ps
     - -17.1 to +32.2 ps, none outside 42 ps
     - 62.3 ps
   * - TT
     - 366.1, 382.9, 429.9 ps
     - -13.5 to +29.6 ps, none outside
     - 58.4 ps (limit 60 ps)
   * - FF
     - 295.2, 310.0, 352.1 ps
     - -11.4 to +28.5 ps, none outside
     - 56.9 ps

The worst slew at every corner is at request ingress 2's entry 6, behind a
BUFx16f that has no larger size. These are global-route estimates, not
sign-off's extraction.

Worst path at the end of the stage
----------------------------------

Request ingress 6's ``allocate_tag[0]`` (clock 509.8 ps) through the R1
arbitration to request ingress 5's ``entry_valid[7]`` (clock 435.9 ps at the
early derate, 22.6 ps of it given back as common path), -21.2 ps. The
capture registers belong to a group with port registers, which the useful
skew leaves alone. Before the repairs the worst path began at request
ingress 7's ``bist_hold``, which synthesis has merged with the other seven
ingresses' copies, so one register drives all eight slices; the repairs
buffered it off the worst paths. The RTL keeps a copy in each slice, and the
merge is not prevented in synthesis.

Route (run route-16)
--------------------

``make route`` in chain-9's build folder, on the ``grt.odb`` above, with the
route stage of commit 386dd17 (the router one step at a time on workers of 14
global-route cells, 14 threads), alone on the machine but for the runs of
the second global-route stage at its start. It is the first complete route
of the design: 0 violations after step 11 of 58, in 2 h 30 min 20 s, with a
router peak of 25,421.67 MB (26.0 GB held by the process). The steps after
the route's end are not run, since the stage stops at 0 violations.

.. list-table::
   :header-rows: 1

   * - step (size, offset, maze iterations, costs, rip-up)
     - violations after it
     - time
   * - 0 (14, 0, full rip-up)
     - 54,222
     - 43 min 10 s (9 h 34 min of CPU)
   * - 1 (14, -4, full rip-up)
     - 13,586
     - 54 min 8 s
   * - 2 (14, 0, around violations)
     - 921
     - 30 min 15 s
   * - 3 (14, -2)
     - 133
     - 12 min 25 s
   * - 4 (14, -4)
     - 40
     - 5 min 24 s
   * - 5 to 8 (14, -6 to -12)
     - 12, 12, 3, 3
     - 2 min 28 s together
   * - 9 (3, -1, full rip-up near what is left)
     - 4
     - 3 s
   * - 10 and 11 (14, 0 and -2, doubled costs)
     - 4, 0
     - 7 s together

Wire length 1,638,465 um, 2,058,205 vias. Route-15 (chain-8's database,
scratch, on the slower machine) had left 54,754 violations after step 0 in
1 h 55 min with the same peak.

ECO (run eco-1)
---------------

The ECO stage (``make eco``, ``flow/eco.py`` then ``flow/eco.tcl``) ran on
route-16's database with extracted parasitics. A scratch copy of ``flow/eco.py``
with the clock balance's target at the mean instead of 15 ps past it ran
beside it on a copy of the same database (``eco.py`` alone, 8 min 14 s).

.. list-table::
   :header-rows: 1

   * - reading (extracted, SS setup, worst of SS and FF hold)
     - the stage as committed (target 15 ps past the mean)
     - scratch (target at the mean)
   * - routed database, before the ECO
     - -33.0 ps, TNS -2,345.8 ps; hold -0.2 ps
     - the same
   * - clock balance
     - 684 delay cells (437 gate groups and 143 ungated groups early);
       gate groups -10.0 to +34.4 ps from the new mean
     - 175 delay cells (115 and 36 groups); gate groups -12.4 to +46.9 ps
   * - after the balance
     - -38.8 ps, TNS -8,201.5 ps; hold -7.6 ps
     - -27.0 ps, TNS -1,379.6 ps; hold -5.4 ps
   * - after hold repair
     - 365 hold buffers; hold +5.0 ps
     - 344 hold buffers; hold +5.0 ps
   * - after setup repair
     - -1.2 ps, TNS -1.3 ps (90 cells resized)
     - +0.2 ps, TNS 0 (27 cells resized)
   * - to route again
     - 1,128 cells new, moved or resized, 2,256 nets
     - 547 cells, 1,140 nets

The balance of the stage ahead of the route raises every group to 15 ps past
the mean, which on this tree put a delay cell on most groups and undid much
of the global-route stage's useful skew. ``flow/eco.py`` is also in the
repair stage's key, so changing it reruns every stage from the repair on;
the scratch result is not adopted yet.

The ECO's detailed route (``flow/eco.tcl``) runs the router's own schedule,
not the route stage's: its first iteration sets up every worker of the die,
and after 15 min it stood at 20% with a router memory of 45.6 GB and the
machine at 43 GB of 47 used, as the first iterations of the router's own
schedule did in route-12 and route-13. It was stopped there, so there is no
``eco.odb``. The sign-off run that followed took its final database straight
from route-16 (``FINAL_FROM=route``).

Not done
--------

- The global-route stage with the new balance ran from the first run's
  global route, not by ``make grt`` from the repair database.
- The slew that the balance reads in its own session at its start (105.5 ps
  at three registers of R1 element 1's queue 2 slot 1) is not what a fresh
  session reads on the balanced database (21 ps on the same net); the
  incremental routes in between rerouted that net. Upsizing its driver did
  not change the in-session reading.

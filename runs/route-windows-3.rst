route-windows-3: the router's worker size and schedule on a window
====================================================================

The profile of route-windows-2 put two thirds of the router's time in setting
up its workers. A worker routes 7 x 7 global-route cells (0.57 um each here,
so 4.0 um square) and loads its fixed shapes and wires over 2 um more on every
side (the router's safety distance, 2,000 database units, which is 2 um at
this kit's 1,000 units per um), so it loads four times the area that it
routes. Larger workers load less around what they route. The router's own
schedule also rips up every wire in its first three iterations, and only then
turns to the violations alone; a worker without a violation is skipped from
the second iteration on.

These trials ran ``runs/route_window_trial.tcl`` (scratch, not the flow) on
window W1 (110 to 165 um by 60 to 97 um, 6,051 instances, 6,102 nets) of
chain-8's global-route database (commit f9812ae's stages, with the grid's
sparse V1 cuts and the legalisation padding), on 4 threads each, beside
the global-route stage of run grt-8 and each other, so wall times compare
only roughly and CPU times better. The new variable ``CPF_TRIAL_STEPS`` of
the script runs the router one step at a time (its ``-single_step_dr`` mode
and ``drt::detailed_route_step_drt``), with each step's size, offset, maze
iterations, costs, rip-up mode and guide following given.

.. list-table::
   :header-rows: 1

   * - trial
     - steps
     - violations after each step
     - CPU time of each step
     - router's peak
   * - c8base, c8base_full
     - the router's own schedule (size 7; iterations 0 to 2 rip up
       everything, then around violations)
     - 2,270; 428; 355; 9; 0
     - 46 min 20 s; 76 min 22 s; 45 min 20 s; 29 min 12 s; 32 s (197 min
       in all, 51 min 32 s wall)
     - 4,374.28 MB
   * - c8s14, c8s14_full
     - size 14: two steps that rip up everything (offsets 0 and -4), then
       steps around violations with the costs of the router's iteration 3
       (offsets 0, -2, ..., -12), then with those of its iteration 10
     - 1,541; 465; 59; 3; 3; 0 (the router's "stubborn tiles" step, taken
       when a step leaves the count unchanged); every later step skipped
     - 38 min 00 s; 51 min 53 s; 32 min 53 s; 8 min 44 s; 49 s; 40 min
       12 s (173 min in all, 51 min 39 s wall)
     - 4,018.26 MB in the first five steps, 5,735.27 MB in the stubborn
       step
   * - c8s21
     - size 21: two steps that rip up everything (offsets 0 and -6)
     - 1,315; 440
     - 33 min 32 s; 54 min 25 s
     - 4,743.85 MB

Readings
--------

- Workers of 14 cells cost 25% less CPU over the first two steps (90 against
  122 minutes) and leave fewer violations after the first (1,541 against
  2,270) and about as many after the second (465 against 428).
- Leaving out the third rip-up of everything does not slow convergence on
  this window: the first step around violations took 465 to 59, where the
  router's third full rip-up took 428 to 355.
- To a clean window the new schedule cost 12% less CPU (173 against 197
  minutes). Most of the rest of the gain went to one "stubborn tiles" step
  (40 minutes, 5.7 GB), which the router's flow chooses when a step leaves
  the count as it was; the router's own schedule needed no such step here.
- Workers of 21 cells cost as much as 14 over two steps (88 against 90 CPU
  minutes), with a higher peak and fewer workers to share among the threads.
- Scaled by the whole design's first iteration on 14 threads (chain-8: 23 h
  24 min of CPU for 75,686 violations), the router's own schedule needs about
  100 CPU hours to a clean route and the new one about 88, so a complete
  route still takes about six hours on this machine.

The route stage (``flow/route.tcl``) takes the size-14 schedule, in rounds of
seven steps around the violations with the router's growing costs, each
round closed by one step of small workers that rip up everything near what
is left. No run of the whole design has used it yet.

Not tried: sizes between 7 and 14, the new schedule on other windows, and
the whole design.

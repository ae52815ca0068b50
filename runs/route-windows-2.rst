route-windows-2: where the detailed router's time and memory go, on window W1
===========================================================================

The trials of route-windows-1 showed that each of the router's iterations
costs about as much as the first, and that most of it goes to setting up each
worker. These trials read where, on the same window W1 (110 to 165 um by 60 to
97 um of chain-7's global-route database, 6,051 instances, 6,102 nets), with
``runs/route_window_trial.tcl`` (a scratch script, not part of the flow) on 4
threads. They ran beside the synthesis, placement and tree stages of chain-8
(8 threads), so their times compare with each other and with route-windows-1
only roughly; the violation counts do not depend on the load.

What the router loads
---------------------

The router's own count of fixed shapes on chain-7's whole database (route-13,
DRT-0033) is dominated by two layers: 5,046,331 shapes on V1 and 3,604,817 on
M1, against 246,786 on M2 and 115,137 on M3. The M1 shapes are the cells'
pins and obstructions. The V1 shapes are the grid's: pdngen joins the M1 and
M2 rails, which overlap along every row, with one via array per rail, each a
single row of 18 nm cuts 36 nm apart (``via1_2_271080_18_1_7530_36_36``, 7,530
cuts on a full-width rail; 1,765 arrays over the die, read from the database).

Profile
-------

Trial prof1 (W1, variant base, iteration 0 only) was sampled with ``perf``
for 180 s at 199 Hz, and for 25 s with call graphs (4,900 samples), during
iteration 0. Of the router's samples in the call-graph run, 68% lay in
``FlexDRWorker::init`` (33% in ``initMazeCost_fixedObj``, the costs of fixed
shapes, and 27% in ``initMazeCost_connFig``, the costs of wires already
routed around the worker) and 32% in ``route_queue``, the search itself.
``frLayer::getMinSpacingValue``, the spacing table lookup that both cost
steps call for each shape, took 20% of all samples on its own. Only these two
samples were taken; the split varies with the worker.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - iteration 0
     - iteration 1
   * - prof1
     - none (the perf samples were taken during it)
     - 2,475 violations, 10 min 09 s, 39 CPU min 38 s, router's peak
       5,401 MB
     - not run
   * - nov1
     - every M1 to M2 via array of the grid removed (all 1,765, over the whole
       die)
     - 2,475 violations, 8 min 52 s, 34 CPU min 44 s, router's peak
       3,891.54 MB (-28%)
     - not run (a second copy to iteration 1 was stopped to free the cores)
   * - pad1
     - the window's cells legalised again with one site of padding on each
       side (``set_placement_padding -global -left 1 -right 1``, then
       ``detailed_placement``; 5,914 cells, 425.9 um of displacement in all)
     - 2,086 violations (-16%), 9 min 35 s, 37 CPU min 19 s, peak 5,602 MB
     - 408 violations (w1base in route-windows-1: 445), 14 min 56 s, 58 CPU
       min 48 s (w1base, beside route-13: 80 CPU min 48 s), peak 5,856 MB.
       At 60% of the iteration 1,184 against w1base's 1,456 (-19%)

What the trials show
--------------------

- The grid's V1 arrays cause no violation (the same 2,475 without them) but
  take more than a quarter of the router's memory on this window and about a
  tenth of its time. The grid now puts one cut every 0.54 um between the two
  rails (``add_pdn_connect -layers {M1 M2} -cut_pitch {0.54 0.54}`` in
  ``flow/pdn.tcl``): 502 cuts on a full-width rail instead of 7,530, read back
  from chain-8's grid (``via1_2_271080_18_1_502_540_540``). The two rails stay
  tied every 20 sites; the drop through them is to be read in the IR check of
  the next full run.
- One free site on each side of every cell, which global placement already
  keeps (``-pad_left 1 -pad_right 1``) and the legaliser used to drop, leaves
  16% fewer violations after the first iteration and 8% fewer after the
  second. The flow's legalisation now keeps it in every stage.
- Neither change shortens an iteration much: the cost lies in each worker's
  setup over the cells' own M1 shapes and the wires around it.

Not tried: the changes together on one window, other windows, iterations past
1, and the whole design (that is the next full chain, chain-8).

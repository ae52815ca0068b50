Runs
====

Each row is one run of the flow, with the commit whose RTL and scripts it
used. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 25 ps
of setup uncertainty; through placement with ideal clocks and placement
parasitics, after the tree with propagated clocks, and at global route with
global-route parasitics, so these are the flow's estimates, not sign-off's.
Hold is the worst of SS and FF with 10 ps of uncertainty. Area is the cell
area without the RAMs' share, as report_design_area gives it.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and scripts
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - hold
     - GPL overflow tiles
     - DRC
     - cell area (um2), utilization
   * - place-1
     - c750e1e (12/3/4 sizing)
     - detailed placement
     - -189.4 (clk); -4,198.7 (presetn bound)
     - -204,277
     - many
     - not run
     - not recorded
     - not run
     - 29,597, 52%
   * - place-2
     - c750e1e with the 2/8/6 sizing and ingress fixes, uncommitted
     - detailed placement
     - -5.9
     - -5.9
     - 1
     - not run
     - not recorded
     - not run
     - 24,741, 51%
   * - place-3
     - 5c29735
     - detailed placement
     - -102.9
     - -635.8
     - 8
     - not run
     - 656 (0.42%)
     - not run
     - 24,932, 51%
   * - place-4
     - the place-2 netlist with uncommitted floorplan and grid edits
     - detailed placement
     - -9.8
     - -16.0
     - 4
     - not run
     - not recorded
     - not run
     - 24,738, 51%
   * - place-5
     - 2400c7f, from a clean clone through ``.ci/run``
     - detailed placement
     - -88.7
     - -63,876.7
     - 1,992
     - not run
     - 645 (0.41%)
     - not run
     - 24,885, 51%
   * - place-6
     - ae35e06 RTL (frozen), floorplan with 16 um bump pads
     - detailed placement
     - +3.5
     - 0
     - 0
     - not run
     - 1,382 (0.89%)
     - not run
     - 24,757, 51%
   * - cts-6
     - 8ec6113 (clock tree, RAM clock buffers, SI hold cells; runs cts-1 to
       cts-5 were stopped early, see cts.rst)
     - clock tree and legalization, no timing repair
     - -207.8
     - -72,628.3
     - 2,012
     - -87.3 ps, 9,474 endpoints
     - n/a
     - not run
     - 29,395, 60%
   * - grt-1
     - 8ec6113, global route of cts-6 with electrical repair only
     - global route
     - -186.5
     - -108,066.9
     - 2,340
     - -117.7 ps, 10,015 endpoints
     - 0 (M2 61%, M3 55%, M4 48%, M5 28%, M6 34%, M7 5% of resources)
     - not run
     - 29,395, 60%
   * - route-1
     - f27a8b8 (fillers of both flavours, routing layers by
       set_routing_layers), detailed route of grt-1
     - stopped in the router's first iteration at the end of the session
       (197,154 fillers placed, pin access done, 10% of iteration 0 with no
       violations after 6 minutes, 22 GB)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not reached
     - 29,395, 60%
   * - route-2
     - 2e6417a, detailed route of grt-1 again
     - stopped at 20% of the router's first iteration: the process held 46 GB
       of the machine's 47 with the C library's allocator and no swap, and
       was stopped before the kernel would kill it (route-4 later showed that
       the router frees most of it at the end of each batch of workers, from
       42 to 9 GB, so this run might have got through)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not reached
     - 29,395, 60%
   * - route-3
     - 2e6417a with ``MALLOC_ARENA_MAX=2``
     - stopped in pin access: with two allocator arenas the 14 threads
       waited on each other, and a tenth of the pin-access groups took 19
       minutes (9.5 minutes for all of them in route-2)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not reached
     - 29,395, 60%
   * - route-4
     - bcdf732, with jemalloc and 47 GB of swap
     - stopped in the router's first iteration, 80% of its workers done
       after 75 minutes with 48,524 violations; memory rose to 46 GB within
       each batch of workers and fell to 9 GB after it. The first three
       iterations each reroute everything, so the whole route would have
       taken about four hours, which left no time for the ECO and sign-off
       in the session
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not reached
     - 29,395, 60%
   * - route-5
     - 922eba6 with ``CPF_DROUTE_END_ITER=1``, jemalloc and swap, detailed
       route of grt-1
     - the router's first iteration done after 1 h 59 min on 14 threads
       (peak 47.8 GB) with 75,594 violations, most on M2 (21,363
       end-of-line keep-out, 4,166 shorts, 8,061 to recheck). The bound of 1
       let a second iteration start (the bound counts the last iteration
       run, from 0); it was stopped, since it could not end in time for the
       sign-off in the session, and the process wrote no database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 75,594 after iteration 0; 1,602,621 um of wire, 2,247,609 vias
     - 29,395, 60%
   * - repair-1
     - 839971c, ``make repair`` on grt-1 (clock balance, hold repair,
       setup pass; placement parasitics; 8 threads)
     - after the clock balance: setup -192.7 ps, 1,497 endpoints; hold
       -82.3 ps, 9,375 endpoints. After the hold repair: hold +5.0 ps, 0
       endpoints. The setup pass reached -88.6 ps after about 500 endpoints
       (worst: ``rst_n`` into the first reset synchronizer stage, under its
       833 ps maximum delay) and then went on past 630 without gain, TNS
       swinging around -18,500 ps, so it was stopped and wrote no database;
       the single-threaded trial had ended after 316. The pass needs a bound
       that holds (``-max_iterations`` did not)
     - -88.6 (stopped)
     - n/a
     - 1,488 before the pass
     - +5.0 ps, 0 endpoints before the setup pass
     - n/a
     - not reached
     - not recorded
   * - repair-2
     - 627b735, ``make repair`` on grt-1 (clock balance, hold repair, no
       setup pass; placement parasitics; 8 threads)
     - repair.odb after 15 min: 6,158 hold buffers, 7,423 cells new, moved
       or resized, 9,929 nets marked for the incremental global route. Setup
       -213.0 ps (2,065 endpoints) before, -192.7 ps (1,497) after the clock
       balance, -192.7 ps (1,488) after the hold repair; hold -90.8 ps (9,507)
       before, +5.0 ps (0) after
     - -192.7
     - -39,785
     - 1,488
     - +5.0 ps, 0 endpoints
     - n/a
     - not reached
     - not recorded
   * - route-6
     - 627b735 with ``CPF_DROUTE_END_ITER=0``, jemalloc and swap, detailed
       route of repair-2
     - route.odb after the router's first iteration only: 2 h 01 min on 14
       threads (peak 47.8 GB), 73,591 violations left, most on M2 (20,985
       end-of-line keep-out, 4,075 shorts, 7,709 to recheck) and M3 to M4
       (spacing, shorts, cut spacing on V3 and V4). Signals on M2 to M7,
       nothing on M8 and M9
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 73,591 after iteration 0; 1,566,692 um of wire, 2,220,859 vias
     - 29,881, 61%
   * - place-7
     - 78cda0c (port buffers after stitching, M9 within 2 um, reset input
       delays from the clock edge)
     - stopped by its own check after global placement and stitching (70
       min): eight ``apb_prdata`` outputs shared one tied net, and the buffer
       put ahead of the shared net left them sharing it; each output now gets
       a net of its own behind its buffer
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
     - n/a
     - n/a
   * - grid-1
     - 78cda0c, the power grid database (pdn.odb) streamed alone
     - ``signoff run -D stage=pdncheck --only drc`` on the grid, taps and
       bump pads: the deck's 258 rules give 0 markers in 107 of 532 windows
       (M9.W.5 and the via rules included; 80,189 markers in the five rules
       that stock blocks break are not judged); its cell comparison fails, as
       it must, since the logic is not placed yet
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 on the grid
     - n/a
   * - place-8
     - c96ed24 (each unbuffered output on a net of its own behind its
       buffer)
     - detailed placement; every port buffered (``cpf place: ports without a
       buffer: 0``), SLVT 8.6% of 135,494 cells
     - +3.5
     - 0
     - 0
     - not run
     - not recorded
     - not run
     - 25,005, 51%
   * - cts-7
     - as place-8
     - clock tree, RAM clock buffers, 27,779 SI hold cells
     - -206.6
     - -72,657.6
     - 2,018
     - -70.5 ps, 8,857 endpoints
     - n/a
     - not run
     - 29,401, 60%
   * - gate-clone-1
     - scratch run from place-8, not part of the flow
     - clock tree with each clock gate cloned per 12 registers and no tree
       below the gates (runs/clock_gates.rst); not adopted
     - -162.1
     - -89,870.1
     - 2,461
     - -136.7 ps, 9,053 endpoints
     - n/a
     - not run
     - not recorded
   * - grt-2
     - as place-8
     - global route: overflow 0, M2 at 61.4% and M7 at 4.5% of resources,
       1,932,163 um; then electrical repair
     - -207.7
     - -101,532.2
     - 2,203
     - -85.7 ps, 9,467 endpoints
     - n/a
     - not run
     - 29,403, 61%
   * - repair-3
     - as place-8, repair stage with the full global route after the repairs
     - repair.odb: setup -212.0 ps (2,051 endpoints) before, -191.7 ps
       (1,529) after the clock balance, -191.7 ps (1,528) after the hold
       repair (4,647 hold buffers); hold -69.2 ps (8,869) before, +5.0 ps
       (0) after; the global route after it left 0 signal nets without
       guides (route-6 had 6,655)
     - -191.7
     - -41,148.9
     - 1,528
     - +5.0 ps, 0 endpoints
     - n/a
     - not run
     - not recorded
   * - route-7
     - c96ed24 with ``CPF_DROUTE_END_ITER=0``, jemalloc and swap, detailed
       route of repair-3
     - not finished: the session ended with the router at 70% of its first
       iteration after 1 h 19 min on 14 threads (35,352 violations counted at
       60%, peak 45 GB so far); no route.odb was written
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not reached
     - n/a
   * - place-9
     - 2c0996b, ``make signoff`` from a clean build (first stages of run
       signoff-2)
     - detailed placement after 35 minutes; every port buffered, SLVT 8.6%
       of 135,494 cells, the same figures as place-8
     - +3.5
     - 0
     - 0
     - not run
     - not recorded
     - not run
     - 25,005, 51%
   * - cts-8
     - as place-9
     - clock tree (5 minutes), the same figures as cts-7
     - -206.6
     - -72,657.6
     - 2,018
     - -70.5 ps, 8,857 endpoints
     - n/a
     - not run
     - 29,401, 60%
   * - grt-3
     - as place-9, pin access and global route on 14 threads
     - global route: overflow 0, M2 at 61.6% and M7 at 4.9% of resources,
       1,933,055 um; then electrical repair; 18 minutes in all (about 50 in
       grt-2 on 8 threads)
     - -219.8
     - -109,053.4
     - 2,208
     - -84.2 ps, 9,461 endpoints
     - n/a
     - not run
     - 29,403, 61%
   * - repair-4
     - as place-9, pin access and the full global route on 14 threads
     - repair.odb after 22 minutes: setup -212.0 ps (2,071 endpoints) before,
       -191.7 ps (1,538) after the clock balance, -191.7 ps (1,537) after
       the hold repair (4,647 hold buffers); hold -69.2 ps (8,869) before,
       +5.0 ps (0) after; 0 signal nets without a global route
     - -191.7
     - -41,513.6
     - 1,537
     - +5.0 ps, 0 endpoints
     - n/a
     - not run
     - not recorded
   * - route-8
     - 2c0996b with ``CPF_DROUTE_END_ITER=0``, jemalloc and swap, detailed
       route of repair-4 (part of run signoff-2)
     - route.odb after the router's first iteration only: 1 h 03 min on 14
       threads (peak 47.8 GB), 78,122 violations left, most on M2 (21,888
       end-of-line keep-out, 8,305 to recheck, 4,292 shorts) and M3 to M4;
       1,624,398 um of wire, 2,304,431 vias, signals on M2 to M7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 78,122 after iteration 0
     - 29,779, 61%
   * - grt-layers-1
     - scratch run on the cts-8 database (``runs/grt_layers_trial.tcl``), not
       part of the flow
     - pin access and global route with M2 held back by 0.65 and M3 by 0.5
       (the flow: 0.5 and 0.3), M4 to M7 by 0.15 as before: overflow 0,
       1,948,415 um (+0.8%); demand on M2 333,213 against 477,558 in grt-3
       (-30%) and on M3 691,246 against 840,175, moved to M4 (+80,000), M5
       (+116,000), M6 (+64,000) and M7 (12.8% against 4.9%). Timing before
       the electrical repair -232.0 ps against -184.3 ps in grt-3, TNS
       -94,312.6 against -101,057.6 ps. Not yet taken to detailed routing
     - -232.0
     - -94,312.6
     - 2,255
     - -104.8 ps, 9,491 endpoints
     - n/a
     - not run
     - n/a
   * - route-9
     - scratch chain on the cts-8 database of signoff-2 (old RTL) with the
       global-route adjustments of grt-layers-1 in both global routes (M2
       0.65, M3 0.5), the router on 8 threads
     - global route overflow 0, 1,948,415 um; repair stage as repair-4
       (-191.7 ps, 1,537; 4,647 hold buffers, hold +5.0 ps; 0 nets without
       guides); the detailed route was stopped by hand 31 minutes in, still
       reading guides, with 27 GB held, because the machine was
       oversubscribed and the main chain came first. No router figure
     - -191.7
     - -41,498.6
     - 1,537
     - +5.0 ps, 0 endpoints
     - n/a
     - not reached
     - not recorded
   * - place-10
     - 5d8df37 (gate enables from registers in the input buffers, links,
       switch elements and request ingress; the peripheral units as
       before), on 6 threads
     - placed: +1.4 ps with ideal clocks, 0 failing endpoints, 135,012
       cells, SLVT 8.9%; the outline as before (275.40 x 183.60 um)
     - +1.4
     - 0.0
     - 0
     - not timed
     - not recorded
     - not run
     - 25,003, 51%
   * - cts-9
     - 5d8df37, the tree of place-10 (hold cells on every SI pin, as
       before)
     - after the tree -126.0 ps (cts-8 on the old RTL: -206.6 ps)
     - -126.0
     - -67,955.1
     - 1,791
     - -67.7 ps, 8,887 endpoints
     - n/a
     - not run
     - not recorded
   * - repair-5
     - 5d8df37 with the scripts of deb9d2e: repair stage on the tree's
       database, the clock balance delaying the ungated registers' leaves
       too
     - repair.odb: 651 delay cells (gate groups -11.9 to +13.5 ps and
       ungated groups -11.1 to +23.8 ps from the mean of 464.5 ps), setup
       -143.0 ps (1,899) after the balance against -126.0 before, 4,427
       hold buffers, hold +5.0 ps (0). The worst endpoints (placement
       parasitics, read after the stage): tag table group gates -146.1 ps
       (allocate result, the old peripheral RTL), R1 slot data -85.0 ps
       (1,016 endpoints), RAM write data -79.6 ps, outstanding bits -77.7
       ps, ingress credit counts -74.2 ps. The R1 slot path launches from
       an ungated register on the registers' own tree (482 ps) and is
       captured on the gates' tree (394 ps early), two trees that part at
       the clock port, so OCV has no common path to give back. The global
       route of this chain was stopped for the chain on the complete RTL
     - -143.0
     - -64,628.1
     - 1,899
     - +5.0 ps, 0 endpoints
     - n/a
     - not run
     - not recorded
   * - scan-hold-1
     - 982e5b8 (chains by clock branch, no SI hold cells), place to the
       repair stage from the scan.odb of signoff-2, on 4 threads
     - repair.odb: placed +3.5 ps at 25,013 um2 (51%); after the tree
       -211.3 ps (2,055), hold -80.3 ps (9,039), 117 shift misses at SS and
       231 at FF (27,779 hold cells before); global route overflow 0,
       1,929,780 um, M2 at 62.8%; repair stage 4,929 hold buffers (426 on
       shift paths), hold +5.0 ps (0), 0 signal nets without a global route
       (runs/scan-hold-1.rst)
     - -193.8
     - -52,947.2
     - 1,558
     - +5.0 ps, 0 endpoints
     - not recorded
     - not run
     - 26,971, 55%
   * - ir-grid-1
     - 02545ed with the grid of a6c7cdb, rebuilt on a copy of the signoff-2
       final database with its signal wiring kept; not a flow run
     - ``signoff --only ir``: VDD 1.44%, VSS 1.79% (signoff-2: 2.84% and
       3.40%); ``--only grid`` passes; check_power_grid and the layer check
       clean (runs/ir-grid-1.rst)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 29,779, 61% (unchanged)
   * - place-11
     - 58fb23e (the gate enables from registers in every unit, the new grid,
       chains by clock branch, the fixed outline, content-keyed stages), on
       8 threads with other work beside it
     - gpl.odb and place.odb: 16 chains stitched by clock branch, the
       floorplan check and the early sign-off pass on gpl.odb; placed +3.7
       ps with ideal clocks, 134,633 cells, SLVT 8.5%; global placement and
       stitching 28 min, placement 8 min
     - +3.7
     - 0.0
     - 0
     - not timed
     - not recorded
     - not run
     - 25,015, 51%
   * - cts-10
     - 58fb23e, the tree of place-11 (no hold cell on the SI pins)
     - after the tree -78.4 ps (cts-9, core units only: -126.0; cts-8, old
       RTL: -206.6); 5 min 30 s
     - -78.4
     - -53,087.1
     - 1,332
     - -80.0 ps, 9,216 endpoints
     - n/a
     - not run
     - 26,489, 55%
   * - repair-6
     - 58fb23e, the repair stage on cts-10's database
     - 788 delay cells (gate groups -10.7 to +22.3 ps and ungated groups
       -10.0 to +20.1 ps from the mean of 465.9 ps), setup -63.9 ps (1,423)
       after the balance, 5,115 hold buffers, hold +5.0 ps (0) on placement
       parasitics; 9 min
     - -63.9
     - -29,372.6
     - 1,419
     - +5.0 ps, 0 endpoints
     - n/a
     - not run
     - not recorded
   * - grt-4
     - 58fb23e, global route of repair-6's database (M2 0.5, M3 0.3), then
       the electrical repair
     - overflow 0, 2,014,466 um; on global-route parasitics -178.7 ps before
       the electrical repair and -143.7 ps (2,516) after it, hold -43.9 ps
       (1,187); 14 min. The worst endpoints are all on the R1 arbitration
       chain: R1 slot data -143.7 ps (965), ingress valid and ready flags
       -114.3 and -110.2 ps, credit counts -100.8 ps, R1 round-robin -91.3
       ps; the pin-enabled ingress entry gates -69.2 ps (5). No gate of a
       link or queue slot fails by more than 28.9 ps. The worst path
       launches at 528 ps from an ungated valid flag on the registers' tree
       and is captured at 432 ps on the gates' tree with no common clock
       path, and carries 838 ps of logic, with an AOI22x1 driving 8 loads
       at 239 ps of slew and a long wire into the slot's data select
     - -143.7
     - -84,335.0
     - 2,516
     - -43.9 ps, 1,187 endpoints
     - n/a
     - not run
     - 26,944, 55%
   * - eco-guides-1
     - 23fb000 on a copy of signoff-2's route.odb (old RTL), 4 threads
     - ECO step 5 on 1,500 inserted buffers: 4,646 nets routed again, 0
       without guides (1,500 with the old step), 0 of 172,036 unchanged nets
       lost their wires; the whole stage stopped twice by hand for memory,
       the second time in the setup pass after 1,265 hold buffers (hold +5.0
       ps, 0 endpoints) (runs/eco-guides-1.rst)
     - -184.2 after hold repair (setup pass not finished)
     - -78,636.8
     - 1,766
     - +5.0 ps, 0 endpoints
     - n/a
     - not run
     - not recorded
   * - grt-setup-1
     - scratch trial on grt-4's database (``runs/grt_setup_trial.tcl``), not
       part of the flow
     - ``repair_timing -setup`` on global-route parasitics over all 2,516
       failing endpoints: -143.7 ps to -48.6 ps after 380 moves and -27.2 ps
       after 680 (TNS -84,335.0 to -18,343.7 ps), +0.1% area, 26 minutes;
       stopped by hand there, since the global-route stage took the repair
       over with a bound of 800 moves. Hold after it not measured
     - -27.2
     - -18,343.7
     - 2,516 at the start
     - not measured
     - n/a
     - not run
     - not recorded
   * - route-10
     - scratch detailed route of scan-hold-1's repair database (old RTL,
       chains by clock branch, no SI hold cells, global route at M2 0.5 and
       M3 0.3) with the route stage of commit 77dc0ed on 8 threads and
       jemalloc
     - the router's first iteration reached 60% with 36,423 violations
       (route-8 with the hold cells: 36,771 at 60% and 78,122 at the end),
       with 40.6 GB held at 50%; it was held stopped for 20 minutes to give
       the main chain the memory, and ended at 1 h 09 min by a kill command
       that was meant for another trial. The 55,000 fewer pins did not
       lower the router's violation count
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 36,423 at 60% of iteration 0
     - 26,971, 55%
   * - cts-common-1
     - 4b97e44 on the place.odb of place-10 (ungated registers and RAM
       buffers hung on the gates' tree), tree and repair stages on 4
       threads; adopted in the flow at the merge after it, not yet run in
       a chain
     - repair.odb: after the tree -113.7 ps (1,523); 137 register groups and
       8 RAMs hung on 105 gate nets, 356 register tree buffers removed, 438
       cells ahead of them; balance 596 delay cells, setup -138.0 ps (1,296)
       against -140.0 ps (1,878) with the committed scripts on the same
       database; 9,974 hold buffers, hold -19.5 ps (240, shift paths of
       place-10's chains, stitched by location); R1 slot data -58.8 ps
       (931). Clock report on its repair.odb: port registers -20.0 to +17.2
       ps from the mean at SS and -15.4 to +13.9 ps at TT, clock slew 52.1
       ps at SS and 39.2 ps at TT (runs/cts-common-1.rst)
     - -138.0
     - -28,268.6
     - 1,296
     - -19.5 ps, 240 endpoints
     - n/a
     - not run
     - not recorded
   * - grt-5
     - 4e1226b (setup and hold repair on global-route parasitics in the
       global-route stage), run by hand on repair-6's database in a folder
       of its own, on 8 threads beside another chain
     - overflow 0, 2,014,466 um, M2 64.5%, M7 7.3%; -178.7 ps before the
       electrical repair; -18.3 ps (TNS -162.1 ps) after the setup repair of
       800 moves; the hold repair found 3,307 endpoints and inserted 71
       buffers; after the incremental global route and legalisation -38.1
       ps, TNS -1,589.6 ps, 177 endpoints, hold -12.2 ps (2 endpoints); 0
       signal nets without guides; 72 min for the stage. The worst
       endpoints left are cluster inputs: request ingress entry registers
       (destination -38.1 ps, data -28.3 ps over 104 endpoints), the
       pin-enabled entry gates (-36.7 ps, 4) and the ingress credit counts
       (-20.1 ps); the R1 slots are down to -12.7 ps (13)
     - -38.1
     - -1,589.6
     - 177
     - -12.2 ps, 2 endpoints
     - n/a
     - not run
     - 27,106, 56%
   * - cts-11
     - c771484 (the tree stage of cts-common-1), run by hand on place-11's
       database in a folder of its own, on 8 threads beside grt-5
     - 176 groups of ungated registers on 111 gate nets and the 8 RAM
       buffers moved to the gates' tree, 546 of 577 register tree buffers
       removed, 596 cells ahead of them, the latest group +12.4 ps from the
       target; after the tree -81.6 ps (cts-10: -78.4 ps), TNS -48,349.1
       (cts-10: -53,087.1); 10 min
     - -81.6
     - -48,349.1
     - 1,323
     - -77.0 ps, 8,761 endpoints
     - n/a
     - not run
     - 26,464, 54%
   * - repair-7
     - c771484, the repair stage on cts-11's database
     - 649 delay cells (gate groups -10.6 to +23.2 ps and ungated groups
       -11.0 to +7.4 ps from the mean of 467.8 ps), setup -95.0 ps after the
       balance (repair-6: -63.9 ps) with TNS -19,683.5 ps and 993 endpoints
       (repair-6: -29,572.5 ps and 1,423); 4,565 hold buffers, hold +5.0 ps
       (0); 8 min
     - -95.0
     - -19,528.0
     - 991
     - +5.0 ps, 0 endpoints
     - n/a
     - not run
     - not recorded
   * - grt-6
     - c771484, the global-route stage on repair-7's database
     - overflow 0; -126.8 ps after the electrical repair, -16.8 ps (TNS
       -140.3 ps) after the setup repair of 800 moves; the hold repair found
       3,211 endpoints and inserted 1,515 buffers; after the incremental
       global route and legalisation -36.5 ps, TNS -268.4 ps, 54
       endpoints, hold +0.7 ps (0); 0 signal nets without guides; 66 min
       for the stage
     - -36.5
     - -268.4
     - 54
     - +0.7 ps, 0 endpoints
     - n/a
     - not run
     - 26,997, 56%
   * - grt-7
     - 1a47512 with M2 held back by 0.65 and M3 by 0.5 in the global route of
       ``flow/grt.tcl`` (0.5 and 0.3 committed; the adjustments of trial
       grt-layers-1), uncommitted trial on repair-7's database, on 8 threads
       beside route-11
     - overflow 0, 2,090,317 um (grt-6: 2,011,027); final demand M2 69.5%,
       M3 69.0%, M4 60.3%, M5 39.9%, M6 38.6%, M7 17.3% of the reduced
       resources. Before the electrical repair -417.6 ps, TNS -183,719 ps
       (grt-6: -126.8 ps); 719 buffers on 335 nets (grt-6: 161 on 89);
       -28.9 ps, TNS -591.8 ps after the setup repair; the hold repair found
       5,115 endpoints at -199.8 ps (grt-6: 3,211 at -50.8 ps; the worst at
       the scan input of an R1 slot flop) and stopped at -168.7 ps with
       RSZ-0064 after 1 h 30 min; after the incremental route -139.2 ps, TNS
       -9,972 ps, 430 endpoints, hold -168.7 ps (351). 2 h 26 min, 7.7 GB.
       Not adopted, since setup and hold both end far worse than grt-6 on the
       same database. The paths behind the worse figures were not read
     - -139.2
     - -9,972.4
     - 430
     - -168.7 ps, 351 endpoints
     - n/a
     - not run
     - 27,362, 56%
   * - route-11
     - the route stage of fdf8464 (detailed router on 8 threads, pin access
       on 14, jemalloc) on grt-6's database (current RTL), no iteration
       bound
     - pin access 6 min 51 s. Iteration 0: 1 h 25 min, 79,368 violations,
       router's peak 44,288 MB. Iteration 1: 45,495 violations at 60%
       (1 h 18 min into the iteration), 29,368 at 80% (1 h 40 min), 90% at
       1 h 50 min with 46.2 GB at the router's last report; resident size
       up to about 47.5 GB with swap. Memory rose by about 1.5 GB for each
       percent within a group of workers and fell back to 5 to 14 GB
       between groups. The run ended about 3 h 30 min in, during iteration
       1, when the machine was shut down, so it has no final count, DRC or
       route database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 79,368 after iteration 0; 29,368 at 80% of iteration 1
     - 26,997, 56% (grt-6)
   * - chain-6
     - c8208c6's flow (fdf8464's scripts), ``make`` stage by stage from an
       empty build folder on a new machine, alone on it, the router on 8
       threads
     - synthesis 4 min 49 s, floorplan and grid 3 min 38 s, scan swap 3 s,
       global placement 21 min 09 s, placement 6 min 26 s, tree 8 min
       37 s, repair 7 min 05 s, global route 56 min 47 s (grt-6's figures
       again: -36.5 ps, TNS -268.4 ps, 54 endpoints, hold +0.7 ps). Route:
       pin access 3 min 24 s, iteration 0 1 h 15 min 39 s with 79,368
       violations (as route-11) and a peak of 47,811 MB, iteration 1 at
       20% with 46.0 GB when this row was written (about 3 h 30 min after
       the start); still running
     - -36.5 (grt)
     - -268.4
     - 54
     - +0.7 ps, 0 endpoints
     - n/a
     - 79,368 after iteration 0
     - 26,997, 56%
   * - chain-7
     - 9c7079c (the stages of c8208c6 to global route), ``make`` stage by
       stage from an empty build folder on a new machine (Xeon at
       2.0 GHz), with two bench and mutant jobs beside it until 20:30
     - synthesis 9 min 02 s, floorplan, grid and scan swap 6 min 10 s,
       global placement 37 min 11 s, placement 11 min 15 s, tree 15 min
       35 s, repair 12 min 15 s, global route 1 h 46 min 55 s (8.8 GB):
       3 h 18 min to the global route against 1 h 50 min in chain-6. Every
       figure equals chain-6's and grt-6's (+3.7 ps at placement; 2,011,027
       um, -126.8 ps before and -36.5 ps, TNS -268.4 ps, 54 endpoints, hold
       +0.7 ps after the global-route stage), so the stages repeat exactly.
       The longer times come from a slower machine and, in global
       placement and the tree, from the jobs beside them
     - -36.5 (grt)
     - -268.4
     - 54
     - +0.7 ps, 0 endpoints
     - n/a
     - not run
     - 26,997, 56%
   * - route-12
     - fa2f0ed (fillers and decaps after the detailed route, markers after
       every iteration), route stage of chain-7 on 8 threads, alone on the
       machine
     - pin access 8 min 15 s. Iteration 0: the first group of workers
       peaked at about 38 GB (machine total, one-minute samples), the
       second at 43,296 MB by the router's own count at 50%, and the third
       at 48.2 GB in RAM with 2.2 GB in swap (machine totals), against
       44.3 GB (route-11) and 47.8 GB (chain-6) with the fillers placed
       first, so the peak did not fall.
       37,196 violations at 60% after 1 h 21 min 42 s (route-8: 36,771;
       route-10: 36,423). Iteration 0 ended after 3 h 13 min 37 s with
       79,572 violations (chain-6: 79,368), the router's peak 47,711.66 MB
       (chain-6: 47,811) and at most 48.3 GB in RAM with 5.9 GB in swap on
       the machine in the last group. Most markers are M2 end-of-line
       keep-out (18,906), M2 to recheck (8,890), M2 shorts (4,474), M3 and
       M4 spacing (4,339 and 3,184) and M1 spacing (3,796); 1,664,131 um of
       wire, 2,232,722 vias. No marker file was written after iteration 0,
       so the markers are not yet read by place. Iteration 1 was running
       when this row was written
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 79,572 after iteration 0
     - 26,997, 56% (grt-6)
   * - route-windows-1
     - scratch trials (``runs/route_window_trial.tcl``) on windows W1 and W2
       of chain-7's global-route database, 4.0% of the die each, routed
       globally again; 4 threads each beside route-13
     - W1 as it stands: 2,475, 445, 370 and 1 violations after iterations 0
       to 3 (12 to 21 min each); W2: 2,773 and 608. Without the M3 straps
       in W1: 2,379 after iteration 0; with the adjustments of
       grt-layers-1: 2,082 and 298; up to M6 only: as many markers and as
       much memory at 60% of iteration 0. A route taken up from a routed
       window stops on DRT-1231 at pins that cross a worker's edge on nets
       with markers; with the wires of every net with a marker removed it
       goes on, but its first iteration costs as much as iteration 0 (53
       against 50 CPU minutes) and leaves 2,545 (runs/route-windows-1.rst)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - W1: 1 after iteration 3
     - n/a
   * - route-13
     - 260e77e (detailed router on 14 threads, markers after iteration 0
       too, a database after every iteration), the route stage run by hand
       on chain-7's global-route database, with the window trials of
       route-windows-1 beside it
     - pin access 6 min 48 s. Iteration 0: 1 h 58 min 44 s against 3 h 13
       min 37 s on 8 threads (route-12), 23 h 17 min of CPU, the same
       79,572 violations as route-12, the router's peak 47,762.81 MB
       (route-12: 47,711.66 MB) and at most 48.3 GB in RAM with up to
       8.7 GB in swap on the machine. The marker report after iteration 0
       lists 48,500 markers (the router counts 79,572): M2 end-of-line
       keep-out 7,608, M2 to recheck 4,465, M2 shorts 4,006, M3 spacing
       3,127; by 20 um tile from 0 to 1,043, nowhere above 2.2% of them,
       the densest in the middle and west of the die and the fewest along
       the north edge strip above the tag RAMs and the east edge.
       Iteration 1: 45,422 violations at 60% (1 h 47 min into it) and
       29,017 at 80% (2 h 16 min; route-11: 29,368), with up to 48.3 GB in
       RAM and 9.1 GB in swap on the machine; it was still running when
       the machine was stopped, so the run has no final count or database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 79,572 after iteration 0; 29,017 at 80% of iteration 1
     - 26,997, 56% (grt-6)
   * - route-windows-2
     - scratch trials (``runs/route_window_trial.tcl``) on window W1 of
       chain-7's global-route database, 4 threads each beside chain-8
     - a profile of iteration 0 (68% of the router's samples in worker
       setup, 33% on fixed shapes and 27% on wires around the worker); the
       grid's M1 to M2 via arrays removed: the same 2,475 violations after
       iteration 0, the router's peak 3,892 MB against 5,401 MB (-28%), 12%
       less CPU; one site of padding on each side of every cell in
       legalisation: 2,086 after iteration 0 and 408 after iteration 1
       (w1base: 2,475 and 445) (runs/route-windows-2.rst)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - W1 with padding: 408 after iteration 1
     - n/a
   * - route-14
     - scratch run (not the flow): chain-7's global-route database with the
       grid's 1,765 M1 to M2 via arrays removed, then the route stage's
       router (14 threads, markers after iteration 0) bounded to iteration
       0; beside it chain-8's placement, tree, repair and global-route
       stages (1 to 14 threads)
     - pin access as route-13. Iteration 0: 1 h 34 min 23 s (route-13:
       1 h 58 min 44 s), 20 h 16 min of CPU (23 h 17 min), 79,606
       violations (79,572), the router's peak 41,788.73 MB (47,762.81 MB,
       -12.5%); the machine held up to 48.3 GB in RAM and 2.4 GB in swap
       while chain-8's pin access ran beside it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 79,606 after iteration 0
     - 26,997, 56% (grt-6)
   * - chain-8
     - f9812ae (grid with one V1 cut every 0.54 um, legalisation with a free
       site beside every cell), from an empty build folder through the
       route stage; synthesis to scan 11 min, global placement 35 min,
       placement 11 min, tree 17 min, repair 13 min, global-route stage
       1 h 43 min beside route-14 and the trials
     - placement +3.2 ps; after the tree -81.6 ps; global route overflow 0,
       2,008,920 um, M2 63.6%; before its repairs -121.9 ps, after the
       setup repair -15.1 ps, after the hold repair, legalisation and the
       incremental route -103.6 ps (TNS -3,347.8 ps, 113 endpoints), hold
       +1.5 ps. The worst paths run from cluster 5 inputs through seven hold
       buffers into request ingress 5's entries clocked 43 ps before the
       mean (runs/clock-grt-1.rst). Route stage: pin access 1 min 9 s
       (chain-7: 6 min 48 s); iteration 0 1 h 43 min 37 s, 23 h 24 min of
       CPU, 75,686 violations (route-13: 79,572), the router's peak
       43,304.70 MB (route-13: 47,762.81 MB); stopped with the machine in
       iteration 1
     - -103.6
     - -3,347.8
     - 113
     - +1.5 ps, 0 endpoints
     - n/a
     - 75,686 after iteration 0
     - not recorded
   * - route-windows-3
     - scratch trials (``runs/route_window_trial.tcl``) on window W1 of
       chain-8's global-route database, 4 threads each beside grt-8
     - the router's own schedule: 2,270, 428, 355, 9 and 0 violations
       after its iterations, 197 CPU min; workers of 14 global-route cells,
       two full rip-ups and then steps around violations: 1,541, 465, 59,
       3, 3 and 0, 173 CPU min (the first two steps 90 against 122 CPU
       min), peak 4.0 GB against 4.4 GB in the ordinary steps and 5.7 GB in
       one step on the last 3; workers of 21 cells as costly as 14
       (runs/route-windows-3.rst)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - W1: 0 after both schedules
     - n/a
   * - grt-8
     - 0976cde with the global-route stage in three sessions (route,
       clock balance on global-route parasitics, two repair rounds with
       the unchanged cells held in legalisation) on chain-8's repair
       database; 2 h 05 min beside route-15 and the trials
     - port registers -27.0 to +68.7 ps from the mean at SS before the
       balance (89 outside 42 ps), -31.0 to +37.9 ps after the stage
       (none outside; FF -20.6 to +29.7 ps); before the repairs -157.0 ps;
       after setup repair round 1 -24.7 ps, after its hold repair,
       legalisation and incremental route -27.3 ps (chain-8: -15.1 ps to
       -103.6 ps); end of stage -28.1 ps on the R1 arbitration chain
       (runs/grt-8.rst)
     - -28.1
     - -270.8
     - 40
     - +5.0 ps, 0 endpoints
     - n/a
     - n/a
     - 27,001, 56%
   * - route-15
     - scratch run of ``flow/route.tcl`` at commit 386dd17 (the router one
       step at a time on workers of 14 global-route cells, 14 threads) on
       chain-8's global-route database (the one that route stage of
       chain-8 used), beside grt-8 and the window trials
     - step 0 (full rip-up, size 14): 1 h 54 min 34 s, 21 h 14 min of CPU
       (chain-8's iteration 0: 1 h 43 min 37 s, 23 h 24 min), 54,754
       violations (75,686), the router's peak 24,872.05 MB (43,304.70 MB);
       14,823 of them M2 end-of-line keep-out, 4,999 M2 rechecks, 3,776 M3
       rechecks, 3,770 M1 spacing. Step 1 (the second full rip-up): 44,601 at 40% after 1 h 16 min, at most 25.2 GB held by OpenROAD on the machine; the run was stopped there for this record, with no database written
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 54,754 after step 0
     - n/a
   * - chain-9
     - 2534b4e (the BIST's RAM ports in its march only, two-cycle minimum
       reset) with the stages of 9bc61f4, from an empty build folder, 8
       threads; its global-route stage again from the same global route
       with the balance of fa8308f (single steps, useful skew), whose
       databases the build keeps
     - synthesis 5 min 36 s, floorplan 1 min 28 s, global placement
       22 min 31 s, placement 5 min 23 s (-1.4 ps, ideal clocks), tree
       10 min 4 s (-82.7 ps), repair 8 min 27 s (-60.0 ps, hold +5.0 ps);
       global route overflow 0, 2,002,850 um, M2 64.6%; previous balance:
       -37.2 ps (TNS -5,359.3 ps, 404 endpoints) in 1 h 0 min; new balance:
       -129.9 ps before the repairs, -15.6 ps after setup repair round 1,
       -21.2 ps at the end; port registers -17.1 to +32.2 ps (SS), -13.5
       to +29.6 ps (TT), -11.4 to +28.5 ps (FF), clock slew 58.4 ps at TT
       (runs/chain-9.rst)
     - -21.2
     - -372.8
     - 51
     - +5.0 ps, 0 endpoints
     - n/a
     - n/a
     - 26,916, 55%
   * - route-16
     - 386dd17's route stage (``make route``, 14 threads) on chain-9's
       global-route database
     - complete route: 54,222, 13,586, 921, 133, 40 violations after steps
       0 to 4, 0 after step 11; 2 h 30 min 20 s, router peak 25,421.67 MB;
       1,638,465 um, 2,058,205 vias (runs/chain-9.rst)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - n/a
   * - eco-1
     - the ECO stage of fbc389e (``make eco``) on route-16's database; a
       scratch copy with the balance's target at the mean beside it
     - before the ECO -33.0 ps (TNS -2,345.8 ps), hold -0.2 ps; after its
       repairs -1.2 ps (TNS -1.3 ps), hold +5.0 ps, 1,128 cells changed
       (scratch: +0.2 ps, TNS 0, 547 cells); its detailed route, on the
       router's own schedule, stopped at 20% of the first iteration with
       45.6 GB (runs/chain-9.rst)
     - -1.2 (before its route)
     - -1.3
     - n/a
     - +5.0 ps
     - n/a
     - n/a
     - n/a
   * - signoff-3
     - ``make signoff FINAL_FROM=route`` at 15a1c45 on route-16
     - 17 checks passed (gatesim 24 of 24 on the routed netlist); drc 4
       M5.AUX.3, lvs 2 shorts (grid straps on north-edge pins), electrical
       7 and 9 pins up to 0.3334 ns, setup -33.0 ps (311 endpoints), hold
       FF -0.15 ps; the rest still running when recorded
       (runs/signoff-3.rst)
     - -33.0
     - -2,343
     - 311
     - -0.15 ps, 1 endpoint
     - n/a
     - 4 (sign-off DRC)
     - n/a

The layout picture ``cpf_place.png`` is written by ``flow/image.tcl`` (``make
image``) from the placed database of place-6, without its supply wiring, and
reduced to 700 pixels wide.

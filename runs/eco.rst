The ECO stage: clock balance and hold, trials on the global-route database
==========================================================================

The ECO stage (``flow/eco.py`` with ``flow/eco_load.tcl``,
``flow/eco_repair.tcl`` and ``flow/eco.tcl``) was first run in a scratch copy
of the project on the database of grt-1, with placement parasitics in place of
the extraction (that database has no wires), to try its parts before the
routed database existed. The figures below come from those trials; they are
flow estimates at SS and FF, not sign-off's.

Port budgets
------------

The SDC takes the cluster, coprocessor and scan port delays from the register
nearest the tree's mean arrival (``at_mean_arrival``), which it picks when it
is read. The stages after the tree read the SDC before any parasitics, so the
register it picked was early once the wires counted: in grt-1 the worst hold
path launched from 397.4 ps at SS against a mean of about 454 ps, and every
late port register looked 57 ps shorter of hold than it was. The ECO reads the
SDC after the extracted parasitics.

Clock balance
-------------

``scripts/clock_balance.py`` measured the tree of cts-6 first. The 27,563
gated registers hang on 680 clock gates, and the registers behind one gate
lie within 17 ps of each other, but the gates' groups lay from 60 ps before to
55 ps after the mean of all ``clk`` registers at SS: the spread is in the
trunk above the gates. The step delays each gate whose registers are more than
8 ps ahead of a target (the mean plus 15 ps) by a chain of BUFx2 cells ahead
of its CLK pin, three rounds, and then mends the clock slew: a driver with a
sink over 52 ps at SS is upsized, and a BUFx16f that is still over gets a
BUFx8 at its sinks' centroid.

On the placed tree (scratch trial, placement parasitics), ``make
check-clock`` gave:

.. code-block:: text

   before (cts-6)   SS port registers -56.1 to +53.5 ps (272 beyond 42 ps), skew 109.6 ps; TT slew 68.1 ps
   after            SS port registers -14.0 to +32.6 ps, skew 63.8 ps; TT -10.9 to +24.8 ps; FF -8.8 to +19.7 ps
                    slew at most 53.6 ps (SS), 46.7 ps (TT), 44.7 ps (FF)

with 496 delay cells and one split buffer. Setup improved with it, since most
setup misses are clock-gate enables whose gate is now clocked later:

.. code-block:: text

   before the balance   setup -213.0 ps, TNS -76,869.5 ps, 2,065 endpoints; hold -90.8 ps, 9,507 endpoints
   after the balance    setup -192.7 ps, TNS -40,010.6 ps, 1,497 endpoints; hold -82.3 ps, 9,375 endpoints

Hold
----

Of 9,581 hold misses in that trial, 9,248 ran from an input port to a D pin:
ingress entries that take their data straight from the cluster and
coprocessor inputs, with a minimum input delay of 0 from the mean, clocked
after it. The rest were register paths into the tag RAMs' write ports (about
250) and 85 register-to-register paths.

Two ways were tried on the balanced tree:

- a chain of HB4xp67 hold cells at each input port ahead of the loads that
  miss hold, sized at 25 ps a cell (a trial script, not kept): 1,145 chains of
  3,622 cells took the worst input hold from -82.3 to -7.4 ps, but the cells
  are much slower at SS than at FF, and setup went from 1,497 to 5,795 failing
  endpoints (TNS -363,193.8 ps);
- the resizer's hold repair (``repair_timing -hold``), which weighs setup at
  both corners: 5,892 buffers (+1.5% area) in 12 minutes took the worst hold
  from -84.9 to -47.2 ps, the rest being the tag RAMs' write-address pins.
  Without ``-verbose`` it prints no progress, which is why it looked stalled
  in cts-4.

The ECO uses the resizer. On the balanced tree with placement parasitics (a
third trial) it repaired every hold miss (worst +5.0 ps, 0 endpoints) with
6,158 buffers in 13 minutes, and left setup where the balance had put it
(-192.7 ps, 1,488 endpoints). The bounded setup pass after it then stopped at
its first move with GRT-0703 (no routing segment at a pin position) while the
incremental global route was open. A fourth trial ran the same setup pass with
no incremental route open: it ran, about ten endpoints a minute, and took the
worst setup from -213.0 to -135.5 ps in its first 40 endpoints (it was stopped
there). So the stage runs its repairs first and opens the incremental global
route after them, marking each changed net for it; the setup pass works on
a fifth of the failing endpoints (``-repair_tns 20``), and a setup pass that
stops all the same is reported and leaves the design as the hold repair left
it.

A fifth trial ran the whole stage in that order on the grt-1 database with
placement parasitics (the clock balance, hold repair, the setup pass, then the
incremental global route of the changed nets):

.. code-block:: text

   after the balance      setup -192.7 ps, TNS -40,010.6 ps, 1,497 endpoints; hold -82.3 ps, 9,375 endpoints
   after hold repair      setup -192.7 ps, 1,488 endpoints; hold -0.3 ps, 2 endpoints (about 6,100 buffers)
   after the setup pass   setup -98.2 ps, TNS -11,885.4 ps, 756 endpoints; hold -17.1 ps, 124 endpoints
                          (1,292 cells resized, 1,227 of them LVT to SLVT, 13 buffers added, 3 removed)
   cpf eco: 8646 cells new, moved or resized; 12320 nets to route again, 0 had wires, 12320 marked for the global router

The setup pass went through the 297 endpoints that ``-repair_tns 20`` gives
in about 12 minutes; ``-max_iterations``, tried first as its bound, did not
bound it. The remaining setup misses are clock-gate enables.

Since the repairs run in about 45 minutes before any detailed routing, and the
router's first iteration alone takes two hours at this size (run route-5), the
repairs belong ahead of the detailed route, with the ECO left for what
extraction shows. The flow now runs them there as the stage ``repair``
(``flow/eco.py --stage repair``, placement parasitics, ``repair.odb``), and the
detailed route reads its database; the ECO runs the same session on the
routed database with extracted parasitics (``--stage eco``).

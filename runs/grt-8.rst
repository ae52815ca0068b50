grt-8: the global-route stage with its own clock balance
=========================================================

Chain-8's global-route stage ended at -103.6 ps of setup (113 endpoints):
its setup repair had reached -15.1 ps, and the legalisation after the hold
repair, free to move every cell, and the incremental route that followed
lost the rest. On global-route parasitics the port registers lay at -27.0 to
+68.7 ps from the mean clock arrival at SS, 89 of them outside the 42 ps
window (runs/clock-grt-1.rst gives the same reading on chain-7). The stage
now runs in three sessions (``flow/flow.mk``):

1. ``flow/grt_route.tcl``: pin access and the global route of the repair
   stage's database, written as ``grt_routed.odb``.
2. ``flow/grt_balance.py``: the clock balanced again on global-route
   parasitics at SS. A gate group or ungated group later than 12 ps loses the
   delay cells ahead of it; one later than 24 ps with none left moves one
   level up the tree (its head is connected to the input of the clock buffer
   that drove it); one earlier than 12 ps gets BUFx2 delay cells. Changes are
   routed by the global router's incremental mode, for up to three rounds.
   Then the drivers of clock pins over 52 ps of slew are upsized.
3. ``flow/grt.tcl``: the SDC read after the global-route parasitics, so that
   its port budgets count from a register at the mean arrival of the
   balanced tree; then two rounds of electrical, setup and hold repair, each
   ended by a legalisation in which every cell that the repairs left as it
   was is held in place, and by an incremental route of every net that the
   repairs made, changed or resized.

Run grt-8 ran this stage on chain-8's repair database (commit 0976cde's
stages with the three new scripts, ``make grt`` in chain-8's build folder),
beside scratch trials and run route-15 (1 to 14 threads). A first run of the
stage with a balance that could only take delay cells out (no move up the
tree) was stopped in its first repair round, and its readings are given too.

Clock on global-route parasitics (the balance's own reading, SS)
----------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - reading
     - port registers from the mean (11,304)
     - outside 42 ps
   * - before the balance
     - -27.0 to +68.7 ps
     - 89
   * - delay cells out and in only (first run), after three rounds
     - -16.6 to +64.8 ps
     - 45
   * - with the move up the tree, round 0 (8 delay cells out, 111 in, 4
       groups up)
     - -28.0 to +36.2 ps
     - 0
   * - round 1 (8 out, 105 in)
     - -17.0 to +55.3 ps
     - 170
   * - round 2 (31 out, 37 in)
     - -31.1 to +37.5 ps
     - 0
   * - after the slew step
     - -31.0 to +37.9 ps
     - 0

The latest groups of the first run (request ingress 5's entries 0, 6 and 7,
R1 element 1's queue slots, up to +49 ps for a group) had their gate's clock
pin at the same arrival as every other gate (-100 to -105 ps from the
registers' mean); their lateness lay below the gate, in subtrees whose
registers spread over 50 um, with no delay cell ahead of the gate to take
out. The rounds do not settle monotonically: round 1 added delay to groups
that the move up the tree had left early and overshot, and round 2 took it
back. The slew step upsized 18 drivers; 11 drivers still have a sink over
52 ps at SS (the worst 84.2 ps, behind a BUFx16f that drives six loads
over a detoured net), since their slew comes from the wire, not the driver.

Timing (SS setup, worst of SS and FF hold, global-route parasitics)
-------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - point in the stage
     - setup WNS, TNS, endpoints
     - hold WNS, endpoints
   * - chain-8, before its repairs
     - -121.9 ps
     - n/a
   * - chain-8, after its setup repair
     - -15.1 ps
     - n/a
   * - chain-8, end of stage
     - -103.6 ps, -3,347.8 ps, 113
     - +1.5 ps, 0
   * - grt-8, before the repairs
     - -157.0 ps, -74,002.4 ps, 1,725
     - -38.8 ps, 1,464
   * - after setup repair round 1 (1,482 resized, 156 inserted)
     - -24.7 ps, -569.1 ps, 81
     - -38.8 ps, 1,470
   * - after hold repair round 1 (1,268 hold buffers), legalisation (2,757
       cells moved, at most 18.7 um) and incremental route (6,067 nets)
     - -27.3 ps, -1,165.5 ps, 167
     - +4.8 ps, 0
   * - after setup repair round 2 (334 resized, 7 inserted)
     - -27.8 ps, -259.6 ps, 37
     - +2.0 ps, 0
   * - end of stage (3 hold buffers, 317 cells moved, 921 nets rerouted)
     - -28.1 ps, -270.8 ps, 40
     - +5.0 ps, 0

The stage wrote ``grt.odb`` with 0 signal nets without guides, 27,001 um2 of
cells (56%). It took 2 h 05 min: the global route 12 min, the balance
12 min, repair round 1 65 min (its setup repair 54 min), round 2 36 min;
the session's peak was 6.2 GB.

The worst path at the end runs from request ingress 3's ``allocate_tag[0]``
(clock 519.8 ps) to R1 element 0's queue slot 1 data (clock 427.6 ps at the
early derate, 23.6 ps of the difference given back as common path): the R1
arbitration chain, with the capture registers early. The cluster inputs into
request-ingress entries, the worst paths of chain-8, are no longer among the
ten worst.

Readings
--------

- Holding the unchanged cells in place in the legalisation keeps what the
  setup repair gained: -24.7 ps to -27.3 ps through the hold repair and the
  incremental route, where chain-8 went from -15.1 ps to -103.6 ps.
- The balance on global-route parasitics brings every port register into
  the window at SS before the repairs, and they stay inside it at SS and FF
  after them (-31.0 to +37.9 ps and -20.6 to +29.7 ps); the move up the
  tree is what takes the late groups in.
- Setup is still missed by 28.1 ps at global route, on the R1 arbitration
  chain. A reading of the gate groups on grt-8's ``grt.odb`` (SS, late
  arrivals, global-route parasitics; scratch script) puts the capture group
  of the worst path, R1 element 0's queue slot 1, at -13.9 ps from the mean,
  and the earliest groups at -16.5 to -17.7 ps (request ingress 7's entries
  4 and 7, four tag groups of tag table 2), all beyond the balance's 12 ps
  limit and without a delay cell from it. The balance stopped after its
  third round while it was still changing cells; whether these groups lay
  inside the limit at that round's reading or moved after it (the slew
  step, the repairs' legalisation) was not read. The latest group is request ingress 7's age gate at
  +37.0 ps. More rounds with a smaller correction each, ending on a round
  that only adds delay to early groups, are the next change to try.

The project's clock check (``scripts/clock_report.py``, in a scratch copy
that estimates global-route parasitics in place of the placement estimate,
as in runs/clock-grt-1.rst) on grt-8's ``grt.odb``, after the repairs:

.. list-table::
   :header-rows: 1

   * - corner
     - clk arrival (min, mean, max), skew
     - port registers from the mean (11,304)
     - clock slew at the sinks
   * - SS
     - 472.9, 503.9, 541.8 ps; 68.9 ps
     - -31.0 to +37.9 ps, none outside 42 ps
     - at most 79.7 ps
   * - FF
     - 285.1, 305.7, 335.3 ps; 50.3 ps
     - -20.6 to +29.7 ps, none outside
     - at most 73.6 ps

(chain-7 on the same reading, clock-grt-1: -42.4 to +67.8 ps at SS with 119
outside, -21.6 to +52.7 ps at FF with 96 outside.) The clock slew at TT was
not read; at SS and FF it stays over the 60 ps that the specification gives
at TT, at the queue slot of R1 element 1 named above.

Not done: no detailed route of this database has run.

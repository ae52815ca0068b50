Run signoff-2: the whole sign-off from a clean build
===================================================

What ran
--------

``CPF_DROUTE_END_ITER=0 make signoff FINAL_FROM=route`` at commit 2c0996b,
from an empty build folder: synthesis, floorplan, grid, scan, placement
(place-9), clock tree (cts-8), global route (grt-3), the repair stage
(repair-4), the router's first iteration (route-8), the final database, the
layout stream, then ``signoff run signoff/cpf.toml --record`` in full with the
project's own checks beside it and the hand-off views after it. The final
database came straight from the route, so the ECO stage did not run, and the
router stopped after its first iteration with 78,122 violations. From the
first synthesis step to the verdict the chain took 5 h 07 min on this
machine (15 cores, 47 GB and 48 GB of swap):

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis, floorplan, grid and scan swap
     - 9 min
   * - placement with scan stitching (place-9)
     - 35 min
   * - clock tree (cts-8)
     - 5 min
   * - global route and electrical repair (grt-3)
     - 18 min
   * - repair stage (repair-4)
     - 24 min
   * - detailed route, first iteration (route-8)
     - 71 min
   * - final database and layout stream
     - 5 min
   * - ``signoff run`` in full, with the own checks beside it
     - 2 h 20 min

Results
-------

The verdict was SIGNOFF FAIL: 20 checks passed, routing, IR, DRC, LVS,
slack, clocks and electrical were open (each failing item under a row of the
pending list), and parasitics and record failed. Both failed only on the
pending list itself, which still held a row for each under which nothing
failed any more:

.. code-block:: text

   FAIL  parasitics   3 of 4 items passed, 2165 s
           fail pending/*: nothing fails under the pending row cpf:parasitics: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row cpf:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared

The parasitics of every net were read at SS, TT and FF (signoff-1 had 6,655
nets without them), and the run wrote ``runs/signoff.csv``. Both rows are
removed.

Passed: lock, size, design, structure, grid, equivalence, bench (16 of 16),
coverage, gate simulation (24 of 24 runs on the synthesized and the final
netlist, the throughput and BIST runs included), crossings, rtl, mutants,
placement, corners, power, macros, exceptions, constrained and sdc.
Goals passed too. Levels and faults had nothing to judge (no hardened block,
no planted fault).

Not applicable: antenna (the kit has no antenna rules), frozen and rebuilt
(the configuration names nothing for them).

Missed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup in ``func`` at SS -195.9 ps, 1,843 of 56,881 endpoints; hold at
       SS -29.3 ps (43 endpoints), TT -35.0 ps (190), FF -48.6 ps (577), the
       same in ``shift``
     - the worst setup path runs from the tag allocation of request ingress 5
       to the state buffer's clock gate of ingress 4: its launching register
       sits behind a gate and is clocked at 483.4 ps, the gate's own clock
       pin at 330.8 ps, and the data path takes 818.8 ps. Hold misses run
       from the cluster request inputs into the ingress buffer entries and
       from the tag allocation into the tag RAMs' write address, after a
       route that the ECO did not see
   * - drc
     - in 107 of 532 windows: M4.AUX.3 466, M4.S.1 410, M4.S.2 303,
       V4.S.1-2-3 159, M5.S.2 50, V3.S.2 12, V3.W.1 11, M3.S.6 4, M6.S.2 4,
       V3.S.1 4, M7.S.1 2, M7.S.2 2 and two more rules
     - the router's open violations after its first iteration; the pads and
       M9 straps, which broke M9.W.5 in signoff-1, give no marker now
   * - lvs
     - 3,244 shorts, VDD to VSS among them; no opens
     - the router's open violations (route-8 left 4,292 shorts on M2 alone)
   * - electrical
     - 13 pins over the 0.32 ns slew limit at SS (worst 0.341 ns), in both
       modes
     - routed nets that the repair stage sized on placement parasitics
   * - clocks
     - clock slew at TT 86.1 ps at 16 of 27,779 sink pins (at most 60), in
       both modes; the port registers lie within the 42 ps window
     - leaf nets of gated branches, on extracted parasitics; the project's
       clock report, on placement parasitics, gives 46.7 ps at TT
   * - ir
     - static drop VDD 2.84% (19.9 mV), VSS 3.40% (23.8 mV), at most 2.4%,
       both worst near (250, 155) um by the tag RAMs' clock buffers
     - the grid fed at the 20 bump pads alone; the north-east corner lies
       farthest from a pad of each supply
   * - routing
     - 55,858 markers in 39 rules, most on M2 (21,729 end-of-line keep-out,
       4,216 shorts, 3,557 end-of-line spacing), then M3 and M4; 0 of 175,237
       signal nets open, none above M7
     - the router's first iteration only
   * - parasitics
     - passed, but the check failed on the pending list's row, which named
       the 6,655 nets without parasitics of signoff-1
     - the row was left in after the repair stage was mended; it is now
       removed

The project's own checks (``build/signoff/own.log``) all passed, each with its
failing case: scan shift through all 16 chains of the final netlist (27,779
flops), the four-state reset simulation on the synthesized and the final
netlist (43 control outputs known after each of three resets), SLVT share
(7.1% of 175,862 cells), the clock report at SS, TT and FF (port registers
-13.9 to +32.7 ps from the mean at SS, clock slew at most 46.7 ps at TT, on
placement parasitics, since the ECO's extraction did not run), the M7 bands
and layers (no shape in a band, only VDD and VSS above M7) and the bump map.
The hand-off views were then built from the final database without an
error (``build/views/``): GDS, LEF abstract (and its failing case), netlist,
SPEF, Liberty at SS, TT and FF (one session each), both SDCs, the bump map,
the pin order and the IR maps. The maps show the drop of both supplies
highest in the north band, between the tag RAMs, where the pads' rows are
farthest and the RAMs block the lower rails, and lowest around the pads
further south.

``make signoff`` itself ended with status 2, since the sign-off command
failed; the own checks and the views passed.

What was not run: the ECO stage, the router's later iterations and ``make
ir-estimate`` on this grid (sign-off's drop replaces the estimate).

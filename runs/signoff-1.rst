Run signoff-1: first full sign-off on a routed database
=======================================================

What ran
--------

``make signoff FINAL_FROM=route`` at commit 627b735, on the database of run
route-6 (the detailed router's first iteration only, ``CPF_DROUTE_END_ITER=0``,
73,591 routing violations left, 6,655 nets without wires), so the final
database came straight from the route, without the ECO. The command ran
``signoff run signoff/cpf.toml --record`` in full with the project's own checks
beside it. The machine was shut down before the run ended: the checks listed
under "not reached" below had not reported, the hand-off views had not run, no
verdict line was printed and ``runs/signoff.csv`` was not written. What follows
is what the run's log had printed by then, and, for the layout decks, a second
run of the decks alone on a corrected layout stream (``signoff run --only
drc,lvs`` with ``-D stage=gdsfix``).

Results
-------

Passed: lock, size, design, structure, grid, bench (16 of 16), equivalence,
crossings, coverage, gate simulation (24 of 24 runs on the synthesized and the
final netlist, the throughput and BIST runs included), mutants, macros,
placement, rtl, power and corners.

Not applicable: antenna (the kit has no antenna rules), rebuilt and frozen.

Failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
     - what changed after it
   * - lvs
     - the stream came out four times too large
     - the bump cells were written in 1 nm units and merged last, and the
       merge took their unit for the whole layout
     - the GDS rule rewrites the bump cells in the kit's 0.25 nm unit before
       the merge (``scripts/gds_units.py``); on that stream the wiring
       comparison passed, and the cell comparison failed only for the two
       bump cells, which sign-off did not know: they are now listed as
       macros in the configuration
   * - drc
     - judged on the corrected stream, 107 of 532 windows: M4.AUX.3 462,
       M4.S.1 389, M4.S.2 300, M9.W.5 35, M5.S.2 34, M3.S.6 12, M6.S.2 6,
       V3.S.1 5, M7.S.2 4, M7.S.1 2, M2.S.6 1 and five more
     - the M4 and lower markers are the router's open violations after one
       iteration; M9.W.5 is the 16 um bump pads and the 14 um M9 straps,
       where M9 may be at most 2 um wide
     - the bump pad is now an M9 ladder of 2 um rails and each supply's M9
       strap five 2 um straps (``scripts/bump_map.py``, ``flow/pdn.tcl``)
   * - parasitics
     - 6,655 nets without parasitics at SS, TT and FF
     - the repair stage's incremental global route gave no guides to the
       nets that its own repairs made (6,158 hold buffers' nets, 496 clock
       delay cells' nets, one split net), so the detailed router left them
       open
     - the repair stage now routes the whole design globally after the
       repairs and fails if a signal net has no guides (``flow/eco.py``)
   * - electrical
     - 13 pins over the slew limit (worst 0.394 ns against 0.32 ns); 24
       input ports without a buffer (``apb_psel``, ``apb_penable``, the
       ``cl*_req_valid`` inputs and others)
     - the slew misses sit on the open nets above; the flow had no port
       buffering step
     - placement buffers every port after the scan chains are stitched and
       fails if one is left (``flow/place.tcl``); the final stage reports the
       count
   * - slack
     - setup in ``func`` at SS -186.7 ps, 1,854 of 56,881 endpoints, all at
       clock-gate enables (for example from the tag allocation of request
       ingress 4 to an output-queue slot's gate); hold at SS -39.5 ps (789
       endpoints), TT -36.7 ps (1,777), FF -50.5 ps (3,914), from
       coprocessor response inputs into the response-ingress entries and
       from the tag allocation into the tag RAMs' write address; one reset
       path -66.6 ps
     - the clock-gate enables lose the gated branch's latency to the tree;
       hold was repaired on global-route parasitics and the routed wires
       differ, with no ECO after the route in this pass; the reset input
       delay counted from the mean clock arrival while its bound ignores
       the capture latency, which charged the tree's latency to the path
     - the reset input delays now count from the clock's edge
       (``constraints/cpf_func.sdc``); the gate enables and the hold after
       route stay open

Not reached before the shutdown: routing, ir, clocks, sdc, constrained,
exceptions, goals and record, and the hand-off views. The project's own checks
had run; their failing cases failed as they must.

The decks' 104,778 markers in the 16 rules that the kit's deck draws wrongly
were not judged by the run and are not counted above.

Run signoff-3: sign-off of the first complete route
===================================================

What ran
--------

``make signoff FINAL_FROM=route`` in chain-9's checkout at commit 15a1c45
(the stages of fa8308f, the RTL of 2534b4e), with the final database taken
straight from route-16, since the ECO's detailed route had been stopped
(runs/chain-9.rst, run eco-1). The final stage, the layout stream, then
``signoff run signoff/cpf.toml --record`` in full, with the project's own
checks beside it. The signoff run took 1 h 31 min, 4,758 s of it to the IR
check, and the routing check came last at 5,433 s.

Results
-------

.. code-block:: text

   SIGNOFF FAIL cpf (not signed off): 21 passed; failed: ir, clocks; open:
   routing, drc, lvs, slack, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   PASS  lock, size, design, structure, placement, grid, equiv, bench (16 of 16),
         coverage, crossings, gatesim (24 of 24), mutants, rtl, parasitics,
         corners, power, macros, exceptions, constrained, sdc, goals
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row cpf:clocks
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row cpf:ir
   OPEN  routing      4 of 5 items passed, 5433 s
           fail shorts: 7 shorts: VSS to cl2_xfer_data[16] on M5 at 91.452
           183.248 um, VDD to cl2_xfer_data[17] on M5 at 91.644 183.248 um,
           VSS to cl5_req_flit[39], VSS to cl5_xfer_data[16], VDD to
           cl5_xfer_data[17] and 2 more
   OPEN  drc          3 of 4 items passed, 983 s
           fail rule/M5.AUX.3: 4 of 'M5 may not bend' at (78.53, 183.20),
           (78.53, 183.56), (250.80, 117.88) and 1 more
   OPEN  lvs          6 of 7 items passed, 1011 s
           fail shorts: 2 shorts: VDD to cl1_xfer_data[12] to cl2_req_flit[39]
           to cl2_xfer_data[17], VSS to cl2_xfer_data[16] to cl5_req_flit[39]
           to cl5_xfer_data[16]
   OPEN  electrical   9 of 13 items passed
           fail slew/func/SS: 7 pins over, worst 0.3334 ns (at most 0.32);
           slew/func/FF: 9 pins over, worst 0.3332 ns
   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.033041 ns, request_ingress[6].ingress
           .allocate_tag[0] to request_ingress[5].ingress.buffer
           .entry_valid[7]; 311 of 56,753 endpoints miss, 2.343 ns in all
           fail hold/func/FF: -0.000152 ns, 1 endpoint (tag table 1's
           lookup data into its transfer data)

The gate simulation ran the bench's throughput and BIST runs, among the
others, on the synthesized netlist and on the routed netlist of the current
RTL, and all 24 runs passed.

Setup on sign-off's extraction (-33.0 ps) is the figure that the ECO read
on the same routed database before its repairs (-33.0 ps, TNS -2,345.8 ps),
so the flow's extracted timing agrees with sign-off's. The ECO's repairs
reached -1.2 ps and hold +5.0 ps on that database (run eco-1).

The six pins of the two LVS shorts are M5 pins on the north edge, each
touched or overlapped by a VDD or VSS M5 edge strap that the grid stage
draws beside the tag RAMs and ran past the core to the die edge (the strap
at x = 78.408 to 78.528 um ends where the pin ``cl2_req_flit[39]`` begins,
at 78.528 um). Two of the four M5.AUX.3 markers lie at that pin. The other
two, at x = 250.8 um and y = 117.9 and 118.8 um, are inside the die and were
not read. The grid now stops those straps at the core's edge, and the
floorplan check fails a pin that touches a supply shape: on chain-9's
database it names exactly these six pins, and none on the new grid's
floorplan (commit 1e98dbe). The router reported 0 violations because both
shapes are fixed before it runs.

The clock check passed every item: clock slew at TT and the port registers
within the window at every corner. The IR check passed its figures: static drop at peak power VDD 1.48% and
VSS 1.82% (worst voltages 0.690 V and 12.7 mV), against 2.4%. It failed only
on the pending list, whose row for it had nothing left under it, as the clock
check did; both rows are removed. The run wrote ``runs/signoff.csv``.

The project's own clock check on the final database, with extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - port registers from the mean
     - clock slew at most
   * - SS
     - -17.2 to +18.2 ps
     - 47.5 ps
   * - TT
     - -13.9 to +13.5 ps
     - 43.0 ps (limit 60 ps)
   * - FF
     - -12.9 to +13.6 ps
     - 42.0 ps

Scan shift (16 chains, 27,795 flops), the four-state reset on both
netlists, the SLVT share (9.3% of 148,375 cells), the layers and the bump
map passed, each with its failing case.

Not done
--------

- The routing check's seven shorts are on the same north-edge pins and
  their wires next to them; whether all seven go with the shortened straps
  is known only after a run with the new grid.
- No ECO: the final database is the route's, so setup and the electrical
  misses are as routed.

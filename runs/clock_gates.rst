Clock-gate enables: trial gate-clone-1
======================================

Why
---

Every sign-off and flow run so far missed setup at clock-gate enables: -186.7
ps at SS in run signoff-1, -206.6 ps (2,018 failing endpoints) after the tree
in run cts-7. The worst path in the setup report of cts-7 runs from a credit counter of request link 4 to the clock gate of an entry of
the same link's stage-2 input buffer:

- the launching register is behind a gate and its clock arrives at 474.9 ps,
  while the gate's own clock pin, a sink of the main tree, is reached at 284.1
  ps: the path loses 190.8 ps to the gated branch's depth;
- the data path is 795 ps, of which about 400 ps is two chains of placement
  buffers (BUFx6f) across the distance from the sender side of the link to
  the stage-2 buffer;
- the gate's setup time is 57.5 ps.

What was tried
--------------

A scratch run from the place-8 database (commit c96ed24 plus the trial script
``runs/gate_clone_trial.tcl``, which is not part of the flow): each clock gate that drives more than 12
registers is cloned, one clone for each group of up to 12 nearby registers
(683 gates, 2,259 clones; groups of more than 6 on ICGx3), the clones placed
at their group's centre, and the tree built only from ``clk`` and ``pclk``
(``clock_tree_synthesis -clk_nets``), so that no tree is built below a gate.
The rest of the tree stage ran unchanged. Figures at SS with placement
parasitics after the tree, against cts-7 from the same placement:

.. list-table::
   :header-rows: 1

   * - figure
     - cts-7
     - gate-clone-1
   * - worst setup slack
     - -206.6 ps
     - -162.1 ps
   * - setup TNS
     - -72,657.6 ps
     - -89,870.1 ps
   * - failing setup endpoints
     - 2,018
     - 2,461
   * - clock gates failing at ENA
     - 329 of 683
     - 1,249 of 2,942
   * - worst hold slack
     - -70.5 ps
     - -136.7 ps
   * - hold failing endpoints
     - 8,857
     - 9,053

The clones cut the gated branch's loss on the worst path from 190.8 ps to
92.9 ps (launch at 397.7 ps, gate clock at 304.8 ps), but the worst slack
gained only 44.5 ps, more endpoints failed, and hold became worse, since the
gated registers now sit one gate delay behind the free ones. The trial was not
taken into the flow.

What it shows
-------------

Both parts of the miss are real: the gated launch against an early gate, and
about 400 ps of repeaters on a path that crosses from the stage-1 side of a
link to its stage-2 buffer within one cycle, which the link's protocol asks
for (the flit is written at the end of the cycle in which the credit count
allows it). Neither the tree alone nor gate cloning closes it. What is left
to try, in order: placing each link's stage-2 buffer by region so that the
credit decision and the write enables stay short, and, with a reason from
this report, moving the credit decision one cycle earlier in the RTL, which
must keep the request latency at 5 cycles.

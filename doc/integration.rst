Lapwing CPF integration notes
=============================

``cpf`` is a hard block placed once on the chip, with the eight packet-engine
clusters to its north and the eight coprocessors to its south. It is built
flat in ASAP7 and brings its own clock tree and power grid, and the grid is
fed only from the package bumps above it. These notes give the chip team what
it needs to place, connect, time, power and test the block. What is seen at
the ports and registers is specified in *Lapwing CPF interface*, and the design
behind it in *Lapwing CPF specification*.

The figures below come from run signoff-2, which is not signed off, and from
the hand-off views built from its final database (run views-1). The design
changes after that run, so every figure here is replaced by the release run's,
and the pin positions, chain lengths and power will move with it.

Pins
----

The outline is the 3:2 rectangle fixed at RTL freeze (specification, section
Floorplan). Cluster ports are on the north edge, coprocessor ports on the
south edge, and clocks, resets, APB and scan on the west edge. Nothing is on
the east edge.

======  =================================================  =====  =====  ===============
edge    ports                                              pins   layer  least pitch, um
======  =================================================  =====  =====  ===============
north   ``cl<i>_*``, 151 pins for each cluster             1,208  M5     0.192
south   ``cp<j>_*``, 144 pins for each coprocessor         1,152  M5     0.192
west    clocks and resets (4), APB (82), scan (33)         119    M4     0.336
east    none                                               0
======  =================================================  =====  =====  ===============

Cluster ``i`` and coprocessor ``i`` take the same eighth of the width, so each
partner's port logic sits directly above or below the slice of the block that
serves it. Within each group the pins run from west to east in the port order
of the interface document (section Ports), from ``req_valid`` to
``xfer_error`` on a cluster and from ``req_valid`` to ``rsp_credit`` on a
coprocessor.

=======================  ================
cluster or coprocessor   pins from x, um
=======================  ================
0                        1.116 to 33.324
1                        35.532 to 67.740
2                        69.948 to 102.156
3                        104.364 to 136.572
4                        138.828 to 171.036
5                        173.244 to 205.452
6                        207.660 to 239.868
7                        242.076 to 274.284
=======================  ================

On the west edge ``presetn``, ``pclk`` and the APB pins lie between
y = 59.7 and 91.1 um, and ``clk``, ``rst_n`` and ``scan_en`` just above them
(``clk`` at 91.788 um). The 16 ``scan_in`` and ``scan_out`` pairs are spread
over the rest of the edge. The pin-order file gives every pin's edge, layer
and centre and is the reference for the exact positions.

Clocks and resets
-----------------

``clk`` and ``pclk`` are independent, and everything is on rising edges (the
periods are in the specification, section Clocks, resets and modes). The block
balances its own tree from the ``clk`` pin, so the chip sees a clock pin with
a fixed insertion delay (see Port timing) and no skew to manage inside.

``rst_n`` resets the core and ``presetn`` the APB slave. Each passes a
two-flop synchronizer inside, so both need their clock running to act, and the
minimum pulse widths are those of the interface document (section Resets).
A reset of one domain alone does the following:

* ``rst_n`` alone clears the whole fabric. Flits in flight are lost, all tags
  become free, the registers and the error log return to their reset values,
  and every cluster and coprocessor output is held at 0. An APB access made
  during it completes with ``apb_pslverr``. Because the tags are freed, the
  clusters and coprocessors must take the same core reset and leave it within
  the window that the interface document sets (section Credits), and each
  coprocessor must drop the requests it accepted before it.
* ``presetn`` alone resets only the APB slave and the handshake of the APB
  crossing, on both sides.
  The fabric keeps running, registers and the error log keep their values,
  and ``apb_irq`` is 0 until the reset ends.

The interface document (section Resets) gives the exact cycles. ``scan_en``
must be 0 in functional operation.

Port timing
-----------

Every cluster and coprocessor port is registered at the pin. The port budgets
(specification, section Clock tree and timing) count from the mean clock
arrival over all registers of the port's clock, and sign-off holds every port
register within a window around that mean. So the chip should clock each
partner's port registers at the block's mean arrival, which it does by
treating the block's insertion delay as the latency that its own tree must
match on the partner side.

==============================================  ======  ======  ======
figure, ps (run signoff-2, clocks check)        SS      TT      FF
==============================================  ======  ======  ======
``clk`` mean arrival                            435.3   327.2   265.6
``clk`` port registers, worst offset from mean  41.4    36.8    35.0
``pclk`` mean arrival                           133.6   98.6    78.7
==============================================  ======  ======  ======

The Liberty models put the same timing at the block's pins, relative to the
edge at its ``clk`` or ``pclk`` pin, so a chip that times with them needs no
knowledge of the mean. They must be timed with propagated clocks, because the
block's insertion delay is carried as the model's clock tree path, which a
timer drops on an ideal clock. Run views-1 opened each model under a wrapper
and timed every port of cluster 0, coprocessor 7 and APB with its signal at
the clock edge at the pin. The worst of each group was:

=======================================  ==========  ==========  ==========
figure, ps, at the block's pins          SS          TT          FF
=======================================  ==========  ==========  ==========
cluster input, latest arrival            854         854         854
cluster input, hold after the edge       325         256         218
coprocessor input, latest arrival        855         864         866
coprocessor input, hold after the edge   338         260         217
cluster output, clock to output          562 to 652  420 to 478  336 to 379
coprocessor output, clock to output      535 to 726  399 to 527  320 to 410
APB input, latest arrival                9,775       9,842       9,877
APB input, hold after the edge           79          64          58
APB output, clock to output              235 to 282  169 to 202  132 to 157
=======================================  ==========  ==========  ==========

An arrival counts from the launching edge at the pin and includes the 25 ps
setup uncertainty, a hold time includes the 10 ps hold uncertainty, and a
clock-to-output time runs from the edge at the pin to the pin with 5 fF, from
the early model to the late one. For example, at SS ``cl0_req_valid`` may
arrive up to 854 ps after the edge. A partner register clocked at the mean
arrival that spends the whole 458 ps cluster budget delivers at 893 ps, so this
input misses by 39 ps before OCV. Its path ends at the clock gate of an
ingress entry, and it is part of the setup miss that run signoff-2 left open.

Each corner has two models. ``cpf_<corner>.lib`` holds the latest path to each
output and is read for setup (``read_liberty -max``), and
``cpf_<corner>_early.lib`` holds the earliest, for hold (``read_liberty
-min``). A single model would overstate the hold margin at the outputs by the
spread between those paths, up to 29.8 ps at SS. The models reproduce the flat
block's port slacks within 0.01 ps at the inputs and within 8.8 ps at the
outputs, where the model approximates the wire from the output buffer to the
pin.

Setup is signed off at SS with 5% OCV and hold at SS and FF. The models carry
no OCV, so the chip applies its own derate to them. Sign-off drives each input
with a ``BUFx4_ASAP7_75t_L`` and loads each output with 5 fF, but the models
are written without the driver, so the chip's own driver and wire are counted
once.

``rst_n`` and ``presetn`` are asynchronous and reach only the first flops of
their synchronizers, each bounded to one period of its own clock.
``apb_irq`` comes from a ``pclk`` register.

Routing over the block
----------------------

The block routes its signals on M1 to M7 and uses M8 and M9 for power only.
A third of the M7 tracks is left to the chip's buses as 23 vertical bands
that run the full height of the block. M7 tracks lie at x = 0.016 +
0.064 n um from the block's west edge, and band k (0 to 22) holds tracks
192k to 192k + 63, from x = 12.288k - 0.016 um (0 for the first band) to
12.288k + 4.080 um. The last band ends at 274.416 um. The block puts no wire or
via in the bands, and the abstract leaves them open on M7 while it obstructs
M1 to M9 everywhere else. The chip must not route signals over the block on
any other layer. Those obstructions also cover the pins' own shapes on M4 and
M5 and the pads on M9, and no chip router has yet been tried on reaching the
pins through them.

Power and bumps
---------------

Power enters only from the package bumps, on the array of the specification
(section Power grid and bumps), which also gives the pad size and the site
table of the frozen outline. The block's VDD and VSS pins are the pads on M9
and nothing else, and the bump map lists each site with its position and net.

The block is one level and takes the whole IR budget, counted from the bump
sites, so the drop in the package and the chip's own grid comes on top of it.

================================  ===========================
figure (run signoff-2)            value
================================  ===========================
power at the peak workload (TT)   147.1 mW (estimate)
static drop, VDD                  19.9 mV, 2.84% (estimate)
static drop, VSS                  23.8 mV, 3.40% (estimate)
================================  ===========================

Both rails miss the specification's limit at that power (section Power grid
and bumps), so the grid is still open. Both are worst in the north-east, near
(250, 155) um, just outside the north-west corner of the tag RAM of cluster 7.
That point lies 39.5 um from the nearest VDD bump and 32.0 um from the nearest
VSS bump. The IR map of each rail shows the drop highest in the north band
between the tag RAMs and lowest around the pads further south.

The power and both drops rest on the tag RAM's typical-only model, and are
estimates. Sign-off took each RAM's power from that model (6.6 mW each), where
the specification counts 2 mW, so the RAMs carry about 37 mW more than
specified and the drop is likely overstated.

Scan
----

The scan chains are those of the specification (section Clock gating and
scan). Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, and in run
signoff-2 they held:

=============================  =====  ======  ===========
chains                         clock  flops   shifts out
=============================  =====  ======  ===========
0 and the odd chains 1 to 13   clk    1,848   true
even chains 2 to 14            clk    1,849   inverted
15                             pclk   52      true
=============================  =====  ======  ===========

To shift, hold ``scan_en`` at 1 and run ``clk`` and ``pclk`` together at
100 MHz, changing ``scan_in`` and sampling ``scan_out`` while both clocks are
low. A full load takes 1,849 cycles, and ``scan_en`` also opens every clock
gate. The project's scan shift simulation did exactly this through the final
netlist of run signoff-2, with both resets held high. Their level should not
matter while shifting, because every flop, the synchronizers included, then
takes its scan input, but no shift with a reset low has been simulated. The
RTL drives ``scan_out`` with 0, so only the netlist carries the chains.

BIST over APB
-------------

The BIST runs March C- over all eight tag RAMs at once. Over APB, with the
core out of reset:

1. Stop the clusters sending and read STATUS (0x024) until it reads 0x100.
2. Write 0 to INJECT (0x018).
3. Write 1 to BIST_CONTROL (0x01C).
4. Read BIST_STATUS (0x020) until bit 0 (busy) is 0. A good block then reads
   0x0000FF02, which is done with all eight pass bits set and refused clear.
5. If refused (bit 2) is set instead, traffic was still in the fabric, and the
   start can be repeated from step 1.

The interface document (sections Registers and BIST) gives the run length,
the start conditions, the held requests and the use
of INJECT to make a RAM fail on purpose. Run signoff-2 passed the BIST on the
final netlist in gate simulation.

Hand-off views
--------------

``make views`` builds these from the final database of the run into
``build/views/``. ``make views-check`` then opens the abstract and the models
in OpenROAD and the layout in KLayout, and holds them to each other and to
the block, as run views-1 records.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - view
     - file
     - contents
   * - layout
     - ``cpf.gds``
     - the routed layout with its bump pads. The tag RAM has no layout in the
       kit, so its cell is empty.
   * - abstract
     - ``cpf.lef``
     - the outline, the signal pins on their edges, the VDD and VSS pads on
       M9, and obstructions on M1 to M9 that leave the M7 bands open
   * - timing model
     - ``cpf_SS.lib``, ``cpf_TT.lib``, ``cpf_FF.lib`` and ``cpf_SS_early.lib``,
       ``cpf_TT_early.lib``, ``cpf_FF_early.lib``
     - a late model for setup and an early one for hold at each corner, each
       corner written in a session of its own, with VDD and VSS as supply pins
   * - netlist
     - ``cpf.v``, ``cpf_power.v``
     - the final netlist with the scan chains, without and with the supply
       connections and the physical-only cells
   * - parasitics
     - ``cpf_SS.spef``, ``cpf_TT.spef``, ``cpf_FF.spef``
     - one extraction with the kit's single rule set, under each corner's name
   * - constraints
     - ``cpf_func.sdc``, ``cpf_shift.sdc``
     - each mode as the timer reads it after the tree, with the port budgets
       tied to the register nearest the mean arrival
   * - bump map
     - ``cpf_bumps.csv``
     - each site with its name, net, column, row and centre
   * - pin order
     - ``cpf_pins.csv``
     - each signal pin with its direction, edge, layer and centre
   * - IR map
     - ``cpf_ir_VDD.png``, ``cpf_ir_VSS.png`` and a CSV each
     - the worst drop of each 5 um cell at the peak workload, blue for none
       to red for the worst, with the rail's own pads framed in white, the
       other rail's in black, and the worst point crossed

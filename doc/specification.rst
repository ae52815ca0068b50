Lapwing CPF specification
=========================

Lapwing CPF is the coprocessor request/response fabric of a 400 GbE network
processor, and the chip has one of it. The 64 packet engines sit in 8 clusters
along the block's north edge, and the 8 coprocessor ports (route lookup, hash
and memory access) sit along its south edge. Requests cross a two-stage
self-routing crossbar of 4x4 output-queued elements, responses come back out of
order over a mirror crossbar, and a tag table at each cluster egress steers
each response into the issuing thread's transfer registers. The block is built
flat in ASAP7 as one sign-off level, top module ``cpf``, at 1.2 GHz.

The switching scheme follows "Cost-effective switching fabrics with distributed
control for scalable routers". Each crossbar is a connecting component in the
sense of its section III.A, built from 4x4 elements that route on two bits of
the destination, and each element uses the output queuing with a speedup of 2
of its section III.C.

What is seen at the ports and registers is specified in the interface
document, *Lapwing CPF interface*, and the chip team's view is in *Lapwing CPF
integration notes*.

Throughput target
-----------------

A minimum-size Ethernet frame takes 84 byte times on the wire (64 bytes plus
preamble and gap), so 400 GbE carries 400e9 / 672 = 595.2 million packets per
second. The core clock is twice that rate, rounded up to 1.2 GHz.

Each port carries at most one flit per cycle each way. The sustained workload
(uniform random destinations, full offered load) must deliver 0.85 flits per
port per cycle in both directions. In this workload each coprocessor announces
3 to 15 entries, frees one in the cycle after each flit, and answers each
request within 4 cycles. At 1.2 GHz and 8 ports that is 8.16e9
operations per second, or 13.7 per minimum-size packet, which covers the 12
coprocessor operations a packet needs. Twelve operations alone would need
0.744 flits per port per cycle.

Clocks, resets and modes
------------------------

===========  =================================  ====================  ==============
port         role                               func                  shift
===========  =================================  ====================  ==============
``clk``      core clock                         0.83334 ns (1.2 GHz)  10 ns
``pclk``     APB clock, asynchronous to clk     10 ns                 10 ns
``rst_n``    core reset, active low             asynchronous input
``presetn``  APB reset, active low              asynchronous input
===========  =================================  ====================  ==============

Everything runs on ``clk`` except the APB slave, which runs on ``pclk``. The
``pclk`` domain holds the psel/penable decode, the request flop, the address
and data hold registers, the acknowledge synchronizer and the output registers
for ``apb_prdata``, ``apb_pslverr``, ``apb_pready`` and ``apb_irq``. The APB
handshake crosses by its request and acknowledge, each through a two-flop
``cpf_synchronizer``, while the address, write data and read data are held
stable. The interrupt crosses into ``pclk`` through a synchronizer, and
``presetn`` is synchronized into ``clk`` for the core-side handshake flops.

There are three ``cpf_reset_synchronizer`` instances: ``rst_n`` on ``clk``
gives the core reset, ``presetn`` on ``pclk`` gives the APB reset, and
``presetn`` on ``clk`` gives the handshake reset. Each is two plain flops with
the raw input only at the first flop's D, because no ASAP7 scan flop has an
asynchronous reset. So both the assertion and the release of a reset take
effect two clock edges after the input is sampled, and the clock must run for a
reset to act. An input pulse of the minimum length can be sampled low at one
edge only, so two more flops hold the output for a second cycle when the
second stage was low for one cycle alone. Every reset then lasts at least two
cycles, which the gated outstanding and timeout bits of the tag tables need,
since their gates open from a registered copy of the reset. All other flops
have a synchronous reset from one of these three.

The core reset clears all fabric state: ingress buffers, queues, link buffers,
credit counters, outstanding and timeout bits, the stamp counter, the scanner,
the error log, the BIST state and all registers in the core domain. The APB
reset clears the APB slave, and the handshake reset clears the core-side
handshake flops (request synchronizer, acknowledge, held read data and error).
The core reset does not touch the handshake flops, so an APB access during a
core reset still completes, with an error. The pin-level behaviour of each
reset alone is given in the interface document.

The sign-off modes are ``func`` and ``shift``. In ``shift`` the scan chains
shift at 100 MHz on the ``clk`` pin with ``scan_en`` at 1.

Crossbars
---------

The request crossbar has two stage-1 elements (R1.0 for clusters 0 to 3, R1.1
for clusters 4 to 7) and two stage-2 elements (R2.0 for coprocessors 0 to 3,
R2.1 for 4 to 7). The response crossbar mirrors it with P1.0 and P1.1 on the
coprocessor side and P2.0 and P2.1 on the cluster side. Output ``o`` of a
stage-1 element x drives link (x, o), which enters stage-2 element ``o[1]`` on
input {x, ``o[0]``}.

==========  =======================  =====================  ==============================
element     inputs                   route bits             outputs
==========  =======================  =====================  ==============================
R1.x        clusters 4x to 4x+3      {dest[2], tag[1]}      links (x, 0) to (x, 3)
R2.k        links (x, o), o[1] = k   dest[1:0]              coprocessors 4k to 4k+3
P1.x        coprocessors 4x to 4x+3  {tag[9], tag[1]}       links (x, 0) to (x, 3)
P2.k        links (x, o), o[1] = k   tag[8:7]               clusters 4k to 4k+3
==========  =======================  =====================  ==============================

As in the connecting component of size 8 in section III.A of the paper, the
first stage has one route bit that the destination leaves free. We take it
from the tag's thread field (tag[1]) instead of choosing it per flit, so all
requests of one thread to one coprocessor take one path: the cluster fixes the
R1 element, tag[1] the link, and the destination the R2 output. Each buffer
on that path keeps arrival order per output, so those requests reach the
coprocessor in issue order. The same holds on the response side for the
responses that one coprocessor returns to one thread. Order between threads,
clusters and coprocessors is free.

Elements and input buffers
--------------------------

An element (``cpf_switch_element``, parameters ``WIDTH`` and ``DEPTH``) is a
4x4 output-queued switch with a speedup of 2. For each output ``o`` it takes
the inputs that offer a flit for ``o`` this cycle and accepts up to
min(2, room) of them, where room = ``QUEUE_DEPTH`` - count + depart and depart
is the departure of the queue's head in this cycle. The choice is round robin.
Priority starts at ``rr[o]``, accepted flits are appended in priority order,
and after a cycle with grants ``rr[o]`` becomes the last granted input plus
one, modulo 4. The queue is a FIFO.

A departure is decided from registered state only, so room never depends on
the far side's arbitration in the same cycle.

=======  ===============================  ===================================================
queue    head leaves to                   when
=======  ===============================  ===================================================
R1       the link buffer                  its link credit counter is above 0
R2       the egress output register       the egress counter is above 0, or a credit pulse
                                          is in the egress credit input register
P1       the link buffer                  its link credit counter is above 0
P2       the tag table lookup             the scanner is not taking the cycle and the BIST
                                          march is not running
=======  ===============================  ===================================================

Each element input is a non-blocking input buffer (``cpf_input_buffer``).
Each of its N entries holds valid, ready, a 2-bit route and the flit, and an
age matrix keeps arrival order. Each cycle the buffer offers each of the four
element outputs its oldest ready entry routed there, and the entries that the
outputs accept are freed at the end of the cycle, so up to four entries leave
in one cycle. A buffer is written at most once per cycle. The request and
response ingress buffers (``IN_DEPTH`` entries) are written from the pins and
sit beside the stage-1 queues they feed. The link buffers (``LINK_DEPTH``
entries) are written from the links and sit at the stage-2 inputs.

A flit never waits behind an older flit bound for another output. With
heads-only FIFO inputs, a flit bound for a full queue blocked the flits behind
it, and the first version of the design fell far short of the target for
that reason.

Links between the stages
------------------------

In the earlier version of this design a stage-1 queue chose its oldest flit
whose stage-2 queue had room. That made one combinational chain of about 26
logic levels from the stage-2 queues' room, through the stage-1 queue's choice
and the stage-2 arbitration, back across the middle band and through the
stage-1 arbitration to the ingress releases, which does not fit one cycle. Cutting it with a
registered room signal lost the throughput target.

So each link now ends in a link buffer at its stage-2 input, and the stage-1
queue sends its head whenever its link credit counter is above zero. The
counter sits at the stage-1 side and resets to ``LINK_DEPTH``. The number of
link-buffer entries released in a cycle (0 to 4) is registered at the link
buffer and added to the counter at the end of the next cycle. Each stage's
chain now starts at its input buffers' registered state, runs through that stage's
arbitration, and ends at that stage's queues and the accepts back to those buffers.

The credit loop of a link is three cycles:

=====  ======================================================================
cycle  event
=====  ======================================================================
t      the R1 head departs, using a credit, and is written into the link
       buffer at the end of the cycle
t+1    the entry is valid and offered to R2, and released at the end of the
       cycle at the earliest
t+2    the released count is in its register and is added to the counter at
       the end of the cycle
t+3    the credit is usable again
=====  ======================================================================

So three entries carry one flit per cycle on a link, and ``LINK_DEPTH`` = 6
leaves three entries for stage-2 contention. The stage-1 and stage-2 queues
hold only two flits each, so the link buffers take most of the contention in
the middle of the fabric (see Sizing). They also take the cycle of margin that
the earlier version had on each latency bound.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which a flit is on the input pins. Without contention,
with credits available and no BIST running, the request path is:

=====  ====================  ===================================================
cycle  flit is in            what happens
=====  ====================  ===================================================
0      ``cl<i>_req`` pins    written into the lowest free ingress entry, and the
                             arrival register takes valid, entry, tag index
                             and word count
1      ingress entry         checked, allocated, made ready and offered to
                             R1.(i/4), accepted into an R1 queue
2      R1 queue head         leaves onto the link
3      link buffer           offered to R2 and accepted into the R2 queue
4      R2 queue head         leaves into the egress output register
5      ``cp<j>_req`` pins
=====  ====================  ===================================================

The response path is:

=====  ====================  ===================================================
cycle  flit is in            what happens
=====  ====================  ===================================================
0      ``cp<j>_rsp`` pins    written into the lowest free response ingress entry
1      ingress entry         offered to P1.(j/4) and accepted into a P1 queue
2      P1 queue head         leaves onto the link
3      link buffer           offered to P2 and accepted into the P2 queue
4      P2 queue head         leaves, and its tag index addresses the tag RAM
5      lookup register       outstanding and parity checks, transfer output
                             registers loaded
6      ``cl<i>_xfer`` pins
=====  ====================  ===================================================

A returned coprocessor credit is on the ``cp<j>_req_credit`` pin in cycle 0,
in the credit input register in cycle 1, where it lets the R2 head leave into
the egress output register, and the flit is on the ``cp<j>_req`` pins in
cycle 2.

So the request latency is 5 cycles against a bound of 5, the response latency
6 against 6, and the credit-to-flit latency 2 against 3. The port credit loops
are three cycles long (given in the interface document), so an ingress buffer
needs three entries to take one flit per cycle without contention. The rest of
``IN_DEPTH`` absorbs contention.

Request check and hold-back
---------------------------

In the pin cycle (cycle 0) the arrival register takes the entry, tag index and
word count of the request. The entry, tag and word count of the next cycle's
check are chosen in the same cycle, from the oldest held entry if there is
one and otherwise from the pins, so the tag table's 128:1 select of the
outstanding bits starts from a register.

In cycle 1 the check reads the live outstanding bit of its tag. A request
whose tag is outstanding is dropped as a duplicate (DUPLICATE_TAG). A request
with a word count of 0 or 3 is dropped as malformed (BAD_WORD_COUNT), and the
duplicate check wins when both apply. A dropped entry is freed, and its
credit returned, at the end of the check cycle. A request that passes sets its
outstanding bit, clears its timeout bit and writes its tag RAM entry at the
end of the check cycle, and its entry is already offered in that cycle. The
request ingress also writes the cluster number into tag[9:7], so the
coprocessor always sees the true issuing cluster.

A release takes effect at the end of its lookup cycle. A request checked in
that cycle still reads its tag outstanding and is dropped as DUPLICATE_TAG,
and a request checked in any later cycle reads it free. The tag's
``xfer_valid`` is on the pins in the cycle after the lookup, so a request sent
in that cycle or later is checked at least two cycles after the lookup and
finds the tag free.

While the BIST is pending or running, and afterwards while any held entry
remains, arrivals are marked held and not checked. Whether a held entry
remains is judged at the start of the arrival's check cycle. After the BIST
ends the held entries are checked one per cycle, oldest first, with the same
outcomes as above, and each becomes ready in the cycle after its check. New arrivals join the held set
while it is not empty, so checks stay in arrival order. At most one check,
and so at most one tag RAM write, happens in a cycle.

Tag tables
----------

Each cluster has a ``cpf_tag_table`` around one ``fakeregfile_128x64``, a
128 × 64 1R1W register-file macro of the ASAP7 platform with a synchronous read
(data valid in the cycle after the address), wrapped in ``cpf_tag_ram``. The
RAM is addressed by the tag index, and its word is:

=======  =========================================================
bits     field
=======  =========================================================
7:0      transfer-register address
9:8      word count
12:10    coprocessor (destination)
17:13    opcode
25:18    issue stamp
26       parity: XOR of bits 25:0, inverted when INJECT[i] is set
63:27    written 0, not checked in function
=======  =========================================================

So bits 26:0 of a good word hold an even number of ones. The outstanding bit
and timeout bit of each tag are flops (128 of each per cluster), so allocation
and release never compete for the single RAM write port.

A response leaving P2 addresses the RAM with its tag index and moves into the
lookup register. In the next cycle the lookup checks the tag's outstanding bit
and the parity of bits 26:0, and loads the transfer output registers. A good
response writes the thread's transfer register with the address and word count
from the RAM and the data and status from the response. A parity error ends
the thread's wait with ``cl<i>_xfer_error`` and releases the tag, and a
response for a tag that is not outstanding is dropped. A response that leaves
P2 in the cycle in which its tag is allocated reads the RAM word from before
that write, so the lookup treats its tag as not outstanding, drops it as
UNKNOWN_TAG and leaves the new request its tag. Only a response to a free tag
can meet this, and the interface rules it out by requiring exactly one
response per request that the coprocessor accepted since its own reset. The
exact outcomes and the errors they log are listed in the interface document.

Timeouts
--------

The register file holds an 8-bit stamp counter, shared by all clusters, which
ticks once every 2^k cycles with k = ``CONTROL.TIMER_SHIFT`` + 5. The field
has 4 bits, so k runs from 5 to 20. Each allocation writes the current stamp
into the RAM word.

A scanner in each tag table walks a pointer over tags 0 to 127. In each cycle
in which the RAM read port is idle (no P2 departure, no BIST), it examines the
tag at the pointer, reads its RAM word if the tag is outstanding and not yet
timed out, and advances the pointer either way. After 16 consecutive cycles
with a P2 departure it takes the 17th cycle and holds P2 for that cycle. So
the pointer advances at least once in any 17 cycles, and a sweep of 128 tags
takes at most 128 × 17 = 2,176 cycles (1.8 us). The scan slot caps a cluster's
response rate at 16/17 = 0.94 flits per cycle, which is above the 0.85 target.

In the cycle after a scan read, if the tag is still outstanding and
(stamp now - stamp read) mod 256 is at least 128, the timeout bit is set and
TIMEOUT is logged. The scan read does not check parity. A timed-out tag stays
outstanding and its response is delivered normally, so a late response still
reaches the right thread. A scan decision never falls in a lookup cycle,
because the scan read held the read port in the cycle before and no response
left P2 then. So a timeout and a release never coincide.

The threshold of 128 ticks leaves a window of another 128 ticks before the
difference wraps, and at the smallest k that window is 128 × 32 = 4,096
cycles, longer than a sweep. So an expired tag is always seen before its stamp
difference wraps. The threshold runs from 4,096 cycles (3.4 us) at k = 5 to
2^27 cycles (112 ms) at k = 20.

Error log
---------

Each of the 32 error sources (8 request ingresses, 8 tag tables, 8 response
ingresses and 8 egresses, in that order) has one pending record register. The
log (``cpf_error_log`` inside ``cpf_register_file``) takes one pending record
per cycle, round robin over the sources, into an 8-entry FIFO, and keeps an
8-bit saturating overflow count of records lost. The interrupt is computed in
the core domain from the log and ``IRQ_ENABLE``, synchronized to ``pclk`` and
driven from a ``pclk`` register. The record format, the error types and the
rules for lost records are in the interface document.

Registers and the APB crossing
------------------------------

All registers live in the core domain. On an access phase (psel and penable)
with no handshake in flight, the ``pclk`` side latches paddr, pwrite and pwdata
into hold registers and raises a request. The request crosses to ``clk``
through a two-flop synchronizer. On seeing it rise, the core side performs the
access in one cycle (or, while the core is in reset, does nothing and flags an
error), latches the read data and error, and raises an acknowledge, which
crosses back to ``pclk`` through a two-flop synchronizer. The ``pclk`` side
then drives ``apb_pready`` for one cycle with ``apb_prdata`` and
``apb_pslverr`` from the core's held registers, and drops the request. The
core drops the acknowledge when the synchronized request falls, and the
``pclk`` side accepts the next access only after the synchronized acknowledge
has fallen. The core-side handshake flops are reset by the handshake reset,
not the core reset, so a handshake always completes all four phases.

BIST
----

``cpf_bist`` runs March C- on all eight RAMs in parallel over 128 addresses
with solid backgrounds (all 0 and all 1 over the 64 bits): up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0), up(r0). The read of an address is issued
one cycle before the write of that address, so reads and writes of one element
overlap and read-during-write at one address is never used. A run therefore
takes a little over 6 × 128 = 768 cycles (the interface, section BIST, gives
the exact cycles). When INJECT[i] is set, the BIST inverts bit 26 of each word
it writes to RAM i, so RAM i fails and a failing RAM can be shown on any
netlist.

The BIST starts only if no tag was outstanding and all request and response
ingress buffers were empty in the cycle after the start cycle (the start cycle
is the core cycle of the write to BIST_CONTROL.start), because otherwise the
march would overwrite live tag entries or a request could write the RAM under
test. The BIST goes pending in the start cycle, so from the next cycle busy
reads 1. The tag RAM ports, the P2 departures and the scanner pass to the BIST
only when the march begins, because a request on the pins in the start cycle
is still checked, and can be allocated and write its word, in the cycle after
it. Each request ingress keeps its own copy of
the BIST state a cycle late, so requests on the pins from the cycle after the
start cycle on are held back (see above). Two cycles after the start cycle the
BIST starts the march if the fabric was idle in the cycle after the start
cycle, and otherwise it sets refused and ends. Requests held during a refused
start are then checked in arrival order as after a run. The idle term gathers
every ingress buffer on the die and the BIST state fans out to every cluster
slice, so both are registered, which keeps those wide nets off the stage-1
chain and the BIST sequencer.
Clusters may still send on the credits they hold during the march. Those
requests wait with their check held back, so the RAMs see only the march
until it ends.

Clock gating and scan
---------------------

``cpf_clock_gate`` wraps ``ICGx1_ASAP7_75t_L`` with its SE pin on ``scan_en``.
A port's datapath registers (input buffer entries, output-queue slots and
output registers) sit behind clock gates, so that an idle port's registers are
not clocked. A gate's clock pin is reached some 150 to 190 ps before its
registers at SS and its setup is about 45 to 57 ps, so we take every enable from
registers beside the gate and never from a decision made in the same cycle
(an arbitration result, a credit decision, a tag check, a write strobe from
the far side of a link, or the core reset). The one exception is the reset at
the gates of two output registers, given below. The decision sets the entry's valid
flag instead, on an ordinary flop, and the gate is open for every register
that the decision can write in that cycle. Run signoff-2 showed what the other
way costs: its worst setup path, -195.9 ps at SS, ran from the tag check
through the R1 grant to an input buffer's flag gate.

The gates work as follows.

* An input buffer opens the gate of its lowest free entry on ``write_open``,
  which is high in every cycle in which a flit may arrive. At a port input
  that is the pin's valid. This gate sits by the pins with a branch of one
  level below it, and after the 458 ps budget, the uncertainty, the gate's
  setup, clock OCV and the 42 ps port window about 230 ps less the branch
  remain. The branch (the gate's clock to its registers) must stay within
  about 110 ps at SS, which leaves some 120 ps for the pin buffer, the fanout
  of the valid, the AND with the lowest free entry and data OCV, and this is
  judged after the clock tree. A flit that arrives sets the entry's valid
  flag. The age matrix opens on ``write_open`` too.
* A stage-2 input buffer takes ``write_open`` from the sending queue, which
  registers it one cycle ahead as "the queue holds a flit, or one of its
  inputs may offer one". The sign is a register-to-register wire across the
  middle band, and it is high in the cycle in which the flit crosses, so the
  5 and 6 cycle bounds still hold. Registered beside the far buffer from the
  queue's occupancy, it would come a cycle late.
* An output-queue slot's gate opens when the slot is free or departing and
  one of the element's inputs may offer to its output. The departure follows
  from the queue's occupancy and its output's registered credit, and the
  offer sign from the input buffers' registers: an entry that is valid,
  ready and routed to the output, or the entry in the request check's slot
  routed there, since a passing check offers its entry in the same cycle. With a
  speedup of 2 both slots that arbitration could fill are open, and a full
  queue that sends its head and takes a new flit in the same cycle writes the
  departing slot. An open slot that is not written takes a stray flit, which
  its clear flag ignores.
* Narrow control registers (valid and ready flags, pointers, counters, credit
  state, the error records' flags, the register settings, the stamp and the
  BIST sequencer) are not gated. Their reset and enable sit on the D side. A gate there
  costs a cell and an enable path and saves little.
* The request ingress writes its error record's type and tag at every check
  and at every overrun, with the gate open on the registered check or
  overrun, since the check's result comes too late for the gate. The error
  log copies the record into its own pending register for the source in the
  cycle of ``error_valid``, so a later write cannot reach a logged record.
* In a tag table, an outstanding-bit group opens for the group of the
  registered check tag (whether or not the check allocates), for the group
  of the registered lookup tag and for the group of the registered timeout
  record. A registered copy of the core reset opens every group in the cycle
  after a reset cycle, so the bits clear at the end of the reset's second
  cycle. The lookup data register opens whenever the P2 queue holds a flit.
* The transfer field registers open for a transfer and while any field is
  not 0, and load 0 otherwise, so they read 0 from the first edge of a core
  reset whatever their power-up state, and stay shut on an idle port.
* A pending record of the error log opens when its source's registered
  ``error_valid`` is high, and the take decision chooses between the new
  record and the old one on the data side.
* The egress flit register and ``apb_prdata`` hold their value between
  transfers and must read 0 from the first edge of a reset, which no register
  beside them can foresee, so their gates keep the core reset and the APB
  reset in their enables. The core reset reaches the eight egress gates from
  the reset synchronizer and is timed as any other enable.

The input buffer and the switch element assert in simulation that no valid
flag is set behind a closed gate and that no gate opens over a live entry,
where a queue slot that departs in that cycle does not count as live. The
tag table, egress, error log and register file assert that each gated
register equals the value that an ungated copy would hold.
Registers on a port path that are gated and those that are not are balanced
by the clock tree to one latency, and the port window is checked for both
kinds after the tree. Synchronizer flops are not gated, and no gate has a
constant enable.

Scan is full. Synthesis maps the flops to DFFHQN cells, and the flow swaps them
to SDFH scan flops after the floorplan and stitches 16 chains after global
placement, 15 on ``clk`` and one on ``pclk``. The chains follow the clock
branches: a flop's branch is the clock gate on its clock pin, whole branches
are dealt to the 15 chains in order of their height, and each chain stays on
its current branch unless that costs more than 20 um of extra wire. So
consecutive flops mostly share a leaf, and a shift path rarely crosses the
skew between two gated branches (run scan-hold-1: 1,244 branch changes in
119 mm of chain wire, against 23,692 in 54 mm when the chains followed
location alone). No chain mixes the two domains, so shift needs no lockup
latches, and no chain ends on a synchronizer's first stage. The RTL ties ``scan_out`` low, and the stitched
netlist drives it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - unit
     - copies
     - job
   * - ``cpf_request_ingress``
     - 8
     - ingress buffer written from the pins, credits, check and hold-back,
       tag allocation
   * - ``cpf_switch_element``
     - 8
     - 4x4 output-queued element, speedup 2, 64 or 76 bits wide
   * - ``cpf_link_buffer``
     -
     - link buffers and link credit return at the stage-2 inputs
   * - ``cpf_coprocessor_egress``
     - 8
     - credit input register, credit counter, output register
   * - ``cpf_response_ingress``
     - 8
     - ingress buffer written from the pins, credits
   * - ``cpf_tag_table``
     - 8
     - outstanding and timeout bits, RAM access, parity, scanner, transfer
       output
   * - ``cpf_register_file``
     - 1
     - APB slave, crossing, registers, stamp counter, error log
       (``cpf_error_log``) and interrupt
   * - ``cpf_bist``
     - 1
     - March C- over the eight tag RAMs
   * - ``cpf_input_buffer``
     -
     - non-blocking input buffer used by the ingresses and the links
   * - ``cpf_tag_ram``, ``cpf_clock_gate``, ``cpf_synchronizer``,
       ``cpf_reset_synchronizer``
     -
     - wrappers of the RAM macro, the ICG cell and the synchronizer flops

Sizing
------

Three top-level parameters of ``cpf`` size the fabric. The cycle model
(``python3 model/cpf_model.py``, which writes ``model/throughput.txt``) set
them before the RTL, and the model and the RTL must agree cycle for cycle.

=================  =====  ==========  ==============================================
parameter          value  range       sized by
=================  =====  ==========  ==============================================
``IN_DEPTH``       8      at least 3  throughput with contention (3 cover the loop)
``QUEUE_DEPTH``    2      2 to 3      the requirements' planned depth, cell count
``LINK_DEPTH``     6      at least 3  throughput with contention (3 cover the loop)
=================  =====  ==========  ==============================================

The model includes the port and link credit loops, the response side and the
scan slot, with a coprocessor latency of 4 cycles. It gives the delivered flits
per port per cycle under the sustained workload as the mean of 3 seeds of
20,000 measured cycles each. The permille column is the lower of the two
directions, and the last column is the worst single seed. These rows of its
table bear on the choice:

=====  =======  ====  =======  ========  ========  ==========
queue  ingress  link  request  response  permille  worst seed
=====  =======  ====  =======  ========  ========  ==========
2      8        3     0.764    0.764     764       763
2      8        4     0.824    0.820     819       818
2      8        5     0.854    0.849     849       846
2      8        6     0.874    0.870     869       868
2      12       6     0.882    0.879     879       878
2      16       6     0.887    0.885     884       884
3      8        6     0.886    0.882     881       879
3      12       4     0.853    0.849     848       847
3      12       6     0.895    0.892     891       890
=====  =======  ====  =======  ========  ========  ==========

With two-entry queues the link buffers take the contention between the
stages, and going from 3 to 6 link entries adds 105 permille, while more
ingress entries add little. A room signal taken from registered state alone,
without the same-cycle departure, costs 16 permille at these sizes (853 in the
model's "registered" rows).

The requirements plan 2 queue entries and accept 2 to 3. Depth 3 gives 881
permille at 8 ingress and 6 link entries against 869 at depth 2, but the
design at the earlier sizes of 12 ingress, 3 queue and 4 link entries
synthesized to 161,901 cells, of which about 143,800 are logic cells (cells
other than buffers and ties). That is over the ceiling of 138,000 logic cells,
1.5 times the 92,000 cells of the sign-off limits
(``signoff/cpf.limits.toml``). So we build queue depth 2 with 8 ingress and 6
link entries, which synthesizes to about 122,400 logic cells (see Area).

On the RTL at these sizes, the testbench's throughput run measures 874
permille (879 for requests, 874 for transfers), in the sign-off bench run of
commit 5c29735.

Area
----

Synthesis of the frozen RTL (ORFS synthesis at the WC corner with the LVT and
SLVT libraries) gives these figures:

==============================  =========
item                            value
==============================  =========
cells                           133,651
buffers                         13,661
tie cells                       2
logic cells                     119,980
flops                           27,779
SLVT cells                      16.9%
cell and RAM area               22,243 um²
==============================  =========

The requirements planned about 46,000 cells, and the first synthesis has
nearly three times that, so the estimate is corrected to the figures above.
The cells go mainly to the flit and tag state, which takes 24,016 of the
27,783 flops, and to the multiplexers of the non-blocking buffers and the
element queues:

============================  ==============  ======
storage                       size            flops
============================  ==============  ======
request ingress buffers       8 × 8 × 64      4,096
response ingress buffers      8 × 8 × 76      4,864
R1 queues                     8 × 2 × 64      1,024
request link buffers          8 × 6 × 64      3,072
R2 queues                     8 × 2 × 64      1,024
egress output registers       8 × 65          520
P1 queues                     8 × 2 × 76      1,216
response link buffers         8 × 6 × 76      3,648
P2 queues                     8 × 2 × 76      1,216
lookup registers              8 × 76          608
transfer output registers     8 × 85          680
outstanding and timeout bits  8 × 256         2,048
total                                         24,016
============================  ==============  ======

Each of the 32 input buffers offers each of its four outputs a flit selected
from all of its entries, and each element queue writes up to two of four
offered flits into any of its entries, so every flit bit has a wide offer
select behind it and a write select in front of the next stage. Valid, ready,
route and age bits, round-robin pointers, credit counters and the register
file make up the rest of the flops.

Floorplan
---------

The die is a 3:2 rectangle, wider than tall, sized from 46% starting
utilization (cell and RAM area over core area). With a die height H and a
2.16 um margin m on each side, the core is 1.5 H − 2m wide and H − 2m tall, so
a core area A needs H = (5m + sqrt(m² + 6A)) / 3. H is rounded up to two rows
(0.54 um), which keeps the width 1.5 H on the site grid. The outline was fixed
at RTL freeze from the synthesized netlist of the frozen RTL:

================================  =====================
item                              value
================================  =====================
cell area                         20,041.8 um²
RAM area (8 × 8.36 × 33.6 um)     2,247.2 um²
core target at 46%                48,454 um²
die                               275.40 × 183.60 um
die area                          50,563 um²
core (271.08 × 179.28 um)         48,599 um²
utilization at freeze             45.9%
================================  =====================

Since the freeze the die is a fixed setting of the flow and is no longer
derived from the netlist, so a later change to the synthesized netlist leaves
the outline where it is. The floorplan stage prints the utilization that the
current netlist gives in this outline, as a figure for the record and not as a
limit.

Requests flow south and responses flow north, so the die is cut into three
bands and two halves:

==========  ===================================  ===================================
band        west half                            east half
==========  ===================================  ===================================
north       cluster slices 0 to 3, R1.0 queues   cluster slices 4 to 7, R1.1 queues
middle      links, link buffers, R2.0 and P2.0   links, link buffers, R2.1 and P2.1
            arbitration                          arbitration
south       coprocessor slices 0 to 3, P1.0      coprocessor slices 4 to 7, P1.1
            queues                               queues
==========  ===================================  ===================================

A cluster slice is the eighth of the width under that cluster's pins. It holds
the request ingress, the tag RAM, the tag table logic, the P2 queue for that
cluster and the transfer output registers. A coprocessor slice is the eighth of
the width above that coprocessor's pins and holds the R2 queue for that
coprocessor, the egress credit counter and output register, and the response
ingress. Each ingress buffer sits beside the stage-1 queues it feeds several
flits a cycle, each link buffer beside the stage-2 arbitration it feeds, and
each later queue beside the link or port it drives. The register file, APB
slave and BIST controller sit at the middle of the west edge.

The tag RAMs are not rotated (R0 or MY), one in each cluster slice, with their
pin edge (the west edge in R0) toward the slice's logic and room there for hold
buffers. Each is placed with the bump map in view, near a VDD bump. On the
frozen outline the RAMs of clusters 0, 3, 6 and 7 sit at y = 120.96 um and the
others at y = 146.88 um, between 12.8 and 34.6 um from the nearest VDD bump.

The eight southbound 64-bit links and eight northbound 76-bit links cross the
middle band on the vertical layers M3, M5 and M7. Signals use M1 to M7. A third
of the M7 tracks is reserved for the chip's buses that pass over the block, as
blockage bands of equal width at a fixed pitch across the whole die, with no
block wire or via in them. M7 has a 64 nm pitch, and we reserve 64 tracks in
every 192, a band 4.096 um wide every 12.288 um. M8 and M9 carry power only.

Cluster ports go on the north edge, coprocessor ports on the south edge, and
APB, test, clocks and resets on the west edge. Nothing is on the east edge.
The integration notes give the pin order and the pin count of each edge.

Power grid and bumps
--------------------

Bumps sit on a 50 um array whose first site is 25 um in from the die's
lower-left corner in both directions. VDD and VSS alternate as a checkerboard
with VDD at the first site. Each bump lands on a 16 um square pad on M9, and a
site is used when its whole pad lies on the die, so n columns need a die at
least 50n - 17 um wide and m rows need it at least 50m - 17 um tall. A script
writes the bump map from the die size, and a bump cell (a COVER bump LEF with
the pad on M9) is placed at each site. The block's VDD and VSS pins are those
pads alone, so IR analysis feeds the grid only at the bumps.

On the frozen 275.40 × 183.60 um die the map has 5 columns and 4 rows, 20
sites in all, 10 VDD and 10 VSS. The fourth row, under the north edge, feeds
the band that holds the tag RAMs:

=====  =========  =========  =========  =========  =========
y, um  x = 25     x = 75     x = 125    x = 175    x = 225
=====  =========  =========  =========  =========  =========
175    VSS        VDD        VSS        VDD        VSS
125    VDD        VSS        VDD        VSS        VDD
75     VSS        VDD        VSS        VDD        VSS
25     VDD        VSS        VDD        VSS        VDD
=====  =========  =========  =========  =========  =========

The grid has cell rails on M1 and M2, straps on M3, M5, M6 and M7 and a dense
M8 and M9 mesh. The M5 and M6 straps are 0.12 um and 0.288 um wide, one of
each supply every 5.4 um. M7 carries two pairs in each band period, one at
each side of the free tracks and two tracks clear of the bands, so straps of
one supply are at most 6.4 um apart and every tag RAM has one of each across
it. M8 straps are 2 um wide every 6 um. On M9, five 2 um straps of each
supply fill each channel between pad columns, full-height straps fill the
strips west of the first column and east of the last channel, and each pad's
rails carry on along its column as fingers that stop 1 um short of the next
pad's. In the middle band the straps take 306 of the 5,738 M5 tracks, 340 of
the 2,869 M6 tracks and 880 of the 4,303 M7 tracks, of which 1,472 are the
bands (run ir-grid-1).

Each tag RAM has its own M5 grid over it, 0.216 um straps on a 1.08 um pitch,
with V4 cuts to its M4 supply bars. Rows stop 2 um short of a RAM, so the
rail stubs beside it would reach the core M5 at one end only, up to 5.4 um
away. A VSS and a VDD M5 strap over the last rail sites at each side of each
RAM feed the stubs at their cut end. Without them, in run signoff-2, a clock
buffer at the cut end west of RAM 7 saw 23.8 mV on VSS, 3.5 mV more than a
cell 3 um further along its row.

The limit is 3% per rail at 1.25 times the peak workload's power. Static IR
drop scales with current, so that is 3% / 1.25 = 2.4% at the peak workload's
own power, or 16.8 mV of the 0.7 V supply. The block is a single level, so the
whole budget belongs to it, counted from the bump sites. The power run is the
peak workload (all ports at full load both ways with random payloads, all
tag tables read and written each cycle), not the throughput run, which only
delivers about 0.85 of that traffic. Each RAM counts as 2 mW, 16 mW for the
eight. On the placement, routing and power of run signoff-2 this grid gives
a worst drop of 1.44% (10.1 mV) on VDD and 1.79% (12.5 mV) on VSS, both at
the supply pins of RAM 7 (run ir-grid-1).

Clock tree and timing
---------------------

``clk`` enters at the middle of the west edge. Port budgets count from the
mean clock arrival over all ``clk`` registers, and each port register must
sit within 5% of the period (42 ps) of that mean at all corners. So the tree
is a balanced trunk that reaches the north and south port rows with equal
delay, all port registers hang at the same gating depth, and the RAM clock
pins hang on the registers' tree, not on a tree of their own. Clock slew stays
under 60 ps at the typical corner.

Setup is signed off at SS (0.63 V, 100 C) with OCV, and the 833 ps cycle is
spent as follows:

=========================================  ======
item                                       ps
=========================================  ======
period                                     833
setup uncertainty                          -25
5% OCV on a data path of about 700 ps      -35
OCV on clock paths below the common point  -20
SDFHx1 clock to QN at SS                   -84
SDFHx1 setup at SS                         -25
left for logic and wire                    about 645
=========================================  ======

The scan flop figures are read from the kit's SS Liberty at the slews and
loads we expect in the tree.

A cluster port has 833 - 458 - 25 = 350 ps inside the block after its 458 ps
outside, a coprocessor port 833 - 333 - 25 = 475 ps, and an APB port 5 ns of
its 10 ns period. All cluster and coprocessor ports are registered at the pins,
so these budgets hold only the pin wire, the clock gate's enable and a flop.

The paths we expect to bind are each stage's chain from the input buffers
through the arbitration to the queues and accepts, the links across the middle
band, and the tag RAM read through the parity check to the transfer output
registers. The macro's Liberty is typical only (218 ps from rclk to
rdata_out), so we derate it by 10% at SS and mark that path's figures as
estimates. SLVT is held to 32% of cells, LVT is the main flavour, and hold is
met at SS and FF with 10 ps uncertainty.

The request check's lookup of the outstanding bit was once moved into the pin
cycle, to take the 128:1 select off the chain from a fresh offer to the R1
grant. The placement run of
commit 5c29735 found the cluster input path 103 ps short with that lookup
(458 ps outside, the 128:1 select and the wire to the check register), while
the check-cycle chain had met at the placement before that change. So the
lookup is back in the check cycle.

The clock tree stage as built differs from that plan in three places. The tree
builder gives macros a tree of their own, so while it runs the RAM master
counts as a core cell and its pins are clustered with the flops around them.
Each RAM clock pin is 25 fF, so each RAM then gets a BUFx8 of its own beside
its pins, fed from the net that feeds its leaf. ``scan_en`` is held constant
by case analysis in both sign-off modes, so the flow buffers its net but does
not time it. The shift paths that still miss hold after the tree get hold
buffers from the repair stage like any other path. In run scan-hold-1 that
was 426 buffers on shift paths, where a hold cell on every SI pin had cost
27,779 cells and six points of utilization.

The tree that the builder makes is not yet the balanced trunk above. It puts
the ungated registers and the RAMs on a tree of their own and the clock gates
on another, and balances the two with delay buffers at the root. The two
trees part at the clock port, so a path from an ungated register to a gated
one gets no common clock path to give back OCV (run grt-4: about 96 ps on
the worst path). So the tree stage then hangs each ungated register, in
groups of at most 16 with a driver and a chain of BUFx2 cells, and each RAM's
clock buffer on the clock net of the nearest clock gate, at the gated
registers' latency, and removes the emptied register tree (run
cts-common-1). The repair stage then delays the early gates and each
leaf's early ungated registers towards a common target (run repair-6: gate
groups from -10.7 to +22.3 ps and ungated groups from -10.0 to +20.1 ps
around the mean of 465.9 ps at SS). The run records give the figures.

Verification
------------

This specification and the interface document come first. The cycle model
fixed the sizes above (see Sizing), and the RTL must match it cycle for cycle.

Two Murphi models, run by ``make model``, check the protocols at a scale the
testbench cannot cover exhaustively. Both pass, and each of their checks has
been seen to fail on a deliberately broken copy of its model.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - model
     - what it checks
     - what it leaves out
   * - ``model/link_protocol.m``, message level, 2,266,164 states in 99 s
     - Two clusters, one with two threads of two tags and one with a single
       tag, send to one coprocessor that holds two requests and answers them
       in any order, with credits on every port and a core reset. Block and
       threads agree on every tag, credits are conserved and never overflow,
       no flit meets a full buffer, a transfer reaches a waiting thread with
       the response to its own request, requests of one thread keep their
       order, and every request can complete and every credit come home.
     - Cycle timing (the check and the lookup are atomic, and the crossbar is
       one FIFO per path), the scan slot, parity and the BIST.
   * - ``model/tag_pipeline.m``, cycle by cycle, 1,019,754 states in 82 s
     - The request ingress and tag table of one cluster: check and
       hold-back, allocation, the RAM write and read, the lookup with parity,
       the scanner with its slot, and the BIST's hold on checks and on P2,
       with lost requests and responses to free tags. The table holds exactly
       the allocated tags, checks keep arrival order, only duplicates and bad
       word counts are dropped, a transfer carries the word its request
       wrote, TIMEOUT is logged once, a lost request is reported within one
       sweep, and every request that is not lost can complete.
     - Scaled down to 4 tags, a 2-entry ingress and a scan slot after 2 busy
       cycles. Other clusters, the error log, the march itself (a BIST leaves
       every RAM word unknown) and the core reset are left out.

The link model also runs with the coprocessor's discard rule switched off,
and then finds the stale response: a tag is issued, the coprocessor accepts
the request, the core is reset, the same tag is issued again, and the
coprocessor answers the old request, whose response the lookup takes to
complete the new one. This is why the interface makes each coprocessor
discard the requests it accepted before a core reset.

The models raised these cases, and the specification settles them:

* A response to a free tag that leaves P2 in the cycle its tag is allocated
  is dropped as UNKNOWN_TAG, because its RAM read returns the word from
  before the write (see Tag tables). The pipeline model sends such a
  response only in cycles without that allocation, and the interface
  requires exactly one response per request accepted since the
  coprocessor's own reset.
* A duplicate is dropped only while its tag is outstanding at the check.
* A tag may be reused in the very cycle its transfer appears on the pins.
* Whether a held entry remains is judged at the start of a cycle.
* A timeout scan and a release never coincide (see Timeouts).

The testbench (``tb/cpf_tb.sv``) is SystemVerilog, self-checking from the
interface document, and has twelve runs, each chosen by ``+test=NAME``. The
throughput run drives the sustained workload with random payloads, prints
``FIGURE throughput_permille N`` (delivered flits per port per 1,000 cycles,
the lower of the two directions) and fails below 850. It is the only run that
prints that figure. The peak run is the power workload, and the BIST run
starts the BIST over APB and checks the result, so gate-level simulation of
the final netlist covers both exit criteria.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it covers
   * - ``throughput``
     - the sustained workload over 3,000 measured cycles, and its figure
   * - ``peak``
     - all ports at full load both ways with all tag tables busy, 16
       transfers in 17 cycles per cluster under the scan slot
   * - ``latency``
     - exact latencies of 5, 6 and 2 cycles, credits back after 2 cycles, 1.0
       flit per cycle on one request port, slow credit return, egress credit
       overflow
   * - ``ordering``
     - order per route under hotspot contention, immediate tag reuse, a
       response to a free tag one group bit away from a held tag, looked up
       in the cycle of an allocation in the held tag's group
   * - ``errors``
     - every error type, records read back over APB, a full log with the
       overflow interrupt under its own enable only, parity on every RAM,
       unknown-tag responses to one half of the tags while the other half is
       outstanding, and drops and overruns together while the log is full
   * - ``timeout``
     - timeouts under continuous traffic within 4,065 to 6,272 cycles at
       ``TIMER_SHIFT`` 0, and 112 timeouts per cluster at ``TIMER_SHIFT`` 2,
       none before 127 x 128 + 1 cycles
   * - ``registers``
     - reset values, writable fields, writes to read-only and reads of
       write-only registers, unmapped addresses and aliases
   * - ``bist``
     - a start refused with a tag outstanding, and with each ingress not
       empty but holding no tag, a run with requests sent during the march
       and released in arrival order, a failing RAM set by INJECT, and a
       request on the pins one cycle before, in and one cycle after the
       start cycle, with a new tag and with a reused one, whose transfer
       must carry its own address and word count
   * - ``core_reset``
     - partners leaving reset from 8 cycles before to 8 after the block, 368
       responses pending at the reset, which the coprocessors discard, full
       rate afterwards, APB access during the reset and right after it, a
       CONTROL write swept cycle by cycle across the end of a core reset, the
       shortest legal core reset during a BIST run, and an ``rst_n`` pulse
       sampled low at one edge only with a tag outstanding in every cluster,
       whose tags must be free again afterwards
   * - ``apb_reset``
     - four APB resets cut at different handshake points while traffic keeps
       flowing, an access in the first cycle after
   * - ``reset_values``
     - every output at its reset value through each reset
   * - ``mixed``
     - random mixes of traffic patterns, coprocessor behaviour, isolated
       errors and register accesses

At commit fbc389e the testbench passes all twelve runs in ``signoff run
signoff/cpf.toml --only lock,design,bench``, covers 658 of 658 lines and 227
of 228 branches (``--only coverage``), and catches 30 of 30 mutants over all
modules and 20 of 20 in control logic (``--only mutants``). The branch left is the response ingress's path for a
flit that P1 takes before the credit announcement, which a coprocessor that
keeps the credit rules never sends.

One mutant that an earlier draw left, and that the present draw does not
hold, takes the reset away from ``any_held`` of request ingress 2 alone
(``rtl/cpf_request_ingress.sv``, the flag's register), so the flag loads
``|held_next`` in every cycle, while ``held`` is still cleared. No stimulus
at the ports shows it, and the reasoning below says why, so no testbench run
can catch it.

At the first reset edge ``held`` clears, but the mutant's ``any_held`` keeps
what ``held_next`` gave in the cycle before (1 when the BIST held an arrival).
In the second reset cycle ``arrival_valid`` and ``held`` are 0, so
``held_next`` is 0 and the second reset edge clears ``any_held`` in the mutant
too. From then on the two designs have the same state, except what the
stray ``any_held`` did in the second reset cycle. There it raises
``held_check``, so the ingress checks a stale entry. The check can drop or
ready an entry and count a release, but the reset clears those flags and
counters at the same edge. In the tag table the reset wins over the allocate,
and every group gate is open from the registered reset. What can remain is
the tag RAM word that the allocate writes at the stale tag. A RAM word reaches
an output only for an outstanding tag (a transfer or a timeout), and after a
reset a tag becomes outstanding only through an allocate, which writes its
word in the same cycle. The BIST writes every word before it reads one. The
ingress registers without a reset that the check loads (the arrival and check
registers and the error record) are read only behind valid flags, which
reload them first. The argument needs a core reset of at least two cycles,
and the core reset synchronizer gives one for any ``rst_n``: a pulse of the
minimum length can be sampled low at one edge only, and the synchronizer then
holds the reset for a second cycle. With two plain flops, a one-cycle core
reset would let the stray ``any_held`` live into the first cycle out of
reset.

A bounded model check backs this on the RTL. The harness
(``tb/ingress_reset_miter.sv``, ``tb/ingress_reset.sby``) runs two copies of
cluster 2's slice from all zeros: the core reset synchronizer, the BIST,
request ingress 2 and tag table 2 with the RAM model. The second copy's
ingress is the mutated one, which make writes from the RTL with ``sed``. All
inputs are free and registered, ``rst_n`` included, so it can be low for a
single cycle. Every output that leaves the slice must agree in every cycle,
and the ingress's error type and tag whenever its ``error_valid`` is 1. The
bad run builds the same harness with two plain flops in place of the core
reset synchronizer. The check uses ABC's ``bmc3`` under SymbiYosys, one step
for each clock phase.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - run
     - core reset synchronizer
     - result
   * - ``make ingress-reset-proof-bad``
     - two plain flops
     - fails as it must, at step 11 (the sixth cycle), in 24 s
   * - ``make ingress-reset-proof``
     - with the stretch
     - no difference in steps 0 to 15 (eight cycles from power-up), 16 min

Both runs allow any ``rst_n``. The bounded check does not reach the later
cycles in which a RAM word written in the reset could be read. For those
cycles we rely on the argument above. No unbounded run was made on this
harness.

Known risks
-----------

=========================================  ===================================================
risk                                       what we do
=========================================  ===================================================
middle band is wire-bound                  links on M3, M5 and M7, strap share capped at a
                                           fifth, congestion judged at global route
arbitration chain of each stage            link buffers end each chain at that stage's queues,
                                           route bits decoded ahead, round-robin state in flops
latency bounds met with no margin          the latency run checks 5, 6 and 2 cycles exactly
port registers within 42 ps of the mean    balanced trunk to both edges, checked after the tree
IR at 2.4% with few VDD bumps              dense M8 and M9 mesh, RAMs near VDD bumps, via
                                           arrays sized from a grid model
throughput 0.85 with small margin          non-blocking inputs, 6-entry link buffers, 869
                                           permille in the cycle model and 874 in the
                                           throughput run
cell count near the 138,000 ceiling        queue depth 2, about 122,400 logic cells at first
                                           synthesis
RAM pins on one edge need hold buffers     room left at the pin edge
=========================================  ===================================================

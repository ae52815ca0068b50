Lapwing CPF interface
=====================

The block joins eight cluster ports to eight coprocessor ports and has an APB
slave for its registers. A cluster sends a request flit that carries a tag,
the block delivers it to the coprocessor named in the flit, the coprocessor
returns one response flit with the same tag, and the block writes the response
into the issuing thread's transfer register through the cluster's transfer
port. All cluster and coprocessor signals are registered at the pins and are
sampled and launched on the rising edge of ``clk``. The APB signals and
``apb_irq`` belong to ``pclk``. This document gives everything seen at the
ports and registers. The design behind it is in the specification.

In this document ``i`` numbers clusters and ``j`` coprocessors, both 0 to 7.
``IN_DEPTH`` is the ingress buffer depth, a top-level parameter of ``cpf``,
which is 8 in this design.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - port
     - dir
     - bits
     - use
   * - ``clk``
     - in
     - 1
     - core clock, 1.2 GHz (0.83334 ns) in func, 100 MHz in shift. In func,
       ``clk`` may run at any rate from 100 MHz to 1.2 GHz, and the bounds
       given in ``pclk`` cycles hold at 1.2 GHz.
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous, synchronized inside
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous, synchronized inside
   * - ``cl<i>_req_valid``
     - in
     - 1
     - request flit valid
   * - ``cl<i>_req_flit``
     - in
     - 64
     - request flit
   * - ``cl<i>_req_credit``
     - out
     - 1
     - one request ingress entry freed (a one-cycle pulse per credit)
   * - ``cl<i>_xfer_valid``
     - out
     - 1
     - transfer-register write, one cycle per response
   * - ``cl<i>_xfer_tag``
     - out
     - 7
     - tag index (tag[6:0])
   * - ``cl<i>_xfer_addr``
     - out
     - 8
     - transfer-register address
   * - ``cl<i>_xfer_words``
     - out
     - 2
     - word count (1 or 2 valid 32-bit words)
   * - ``cl<i>_xfer_data``
     - out
     - 64
     - response data
   * - ``cl<i>_xfer_status``
     - out
     - 2
     - response status from the coprocessor
   * - ``cl<i>_xfer_error``
     - out
     - 1
     - with ``xfer_valid``, a tag-table parity error: no register is written,
       the thread's wait ends and the tag is free
   * - ``cp<j>_req_valid``
     - out
     - 1
     - request flit valid
   * - ``cp<j>_req_flit``
     - out
     - 64
     - request flit, with tag[9:7] set to the issuing cluster
   * - ``cp<j>_req_credit``
     - in
     - 1
     - one coprocessor request entry freed (a one-cycle pulse per credit)
   * - ``cp<j>_rsp_valid``
     - in
     - 1
     - response flit valid
   * - ``cp<j>_rsp_flit``
     - in
     - 76
     - response flit
   * - ``cp<j>_rsp_credit``
     - out
     - 1
     - one response ingress entry freed (a one-cycle pulse per credit)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB
   * - ``apb_paddr``
     - in
     - 12
     - byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - access error
   * - ``apb_irq``
     - out
     - 1
     - error interrupt, from a ``pclk`` register
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable, 0 in func
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs (0 in the RTL, driven by the stitched netlist)

The ports are flat scalars and packed vectors, in this order: ``clk``,
``rst_n``, ``pclk``, ``presetn``, then for each cluster 0 to 7 ``req_valid``,
``req_flit``, ``req_credit``, ``xfer_valid``, ``xfer_tag``, ``xfer_addr``,
``xfer_words``, ``xfer_data``, ``xfer_status``, ``xfer_error``, then for each
coprocessor 0 to 7 ``req_valid``, ``req_flit``, ``req_credit``,
``rsp_valid``, ``rsp_flit``, ``rsp_credit``, then the APB ports in the order
of the table, then ``scan_en``, ``scan_in`` and ``scan_out``.

A flit or transfer field carries no meaning in a cycle in which its valid is 0.
Every cluster and coprocessor output is 0 during a core reset, from the edge
at which the reset clears the core (see Resets), and the flit and transfer
fields still read 0 after the reset until the first flit or transfer is
driven. The APB outputs are 0 while the APB slave is in reset, and
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` stay 0 after that reset
until the first access completes.

Formats
-------

Request flit (64 bits):

=======  ==============================================
bits     field
=======  ==============================================
63:61    destination coprocessor
60:51    tag
50:46    opcode
45:38    transfer-register address
37:36    word count
35:0     operand
=======  ==============================================

Tag (10 bits):

=======  ==============================================
bits     field
=======  ==============================================
9:7      issuing cluster
6:4      engine
3:1      thread within the engine
0        slot
=======  ==============================================

The tag index is tag[6:0] and names one tag of one cluster. The thread field
is tag[6:1], so the two slots of a thread share tag[1], the path bit. The
block writes the port's cluster number into tag[9:7] as a request enters, and
ignores what the cluster sent in flit[60:58]. So the coprocessor always sees
the true issuing cluster.

Response flit (76 bits):

=======  ==============================================
bits     field
=======  ==============================================
75:66    tag, returned exactly as the coprocessor received it
65:2     data
1:0      status
=======  ==============================================

The word count says how many 32-bit words of the response data the cluster
writes:

=====  =============================================================
value  meaning
=====  =============================================================
1      one word valid, data[31:0]
2      two words valid, data[63:0]
0, 3   illegal: the request is dropped and BAD_WORD_COUNT is logged
=====  =============================================================

A coprocessor returns exactly one response flit for each request it accepted
since its own reset, whatever its word count, and no other response. A
coprocessor never sees a word count of 0 or 3.

Requests and responses
----------------------

A cluster sends a request on ``cl<i>_req_valid`` and ``cl<i>_req_flit``, one
cycle per flit, and only while it holds a credit. In the cycle after the flit
is on the pins (later while requests are held back for the BIST), the block
checks it. The request is dropped if its tag index is
already outstanding in that cluster (DUPLICATE_TAG), or else if its word count
is 0 or 3 (BAD_WORD_COUNT). The check reads whether the tag is outstanding in
its own cycle, so a tag released by a lookup in that cycle still counts as
outstanding (see Where requests meet). A request that passes makes its tag
outstanding, and the block delivers it to coprocessor flit[63:61] unchanged
apart from tag[9:7]. A request dropped at its check returns its credit but gets no
response, and the error log and ``apb_irq`` are the only report of it.

The coprocessor returns one response with the tag it received. The block
steers it to cluster tag[9:7] and looks up the tag index there, with one of
three outcomes:

.. list-table::
   :header-rows: 1
   :widths: 20 16 44 12 8

   * - tag at lookup
     - tag RAM parity
     - transfer port
     - log
     - tag
   * - outstanding
     - good
     - ``xfer_valid`` 1, ``xfer_error`` 0, ``xfer_tag`` the tag index,
       ``xfer_addr`` and ``xfer_words`` from the request, ``xfer_data`` and
       ``xfer_status`` from the response
     - none
     - freed
   * - outstanding
     - bad
     - ``xfer_valid`` 1, ``xfer_error`` 1, ``xfer_tag`` the tag index,
       ``xfer_addr``, ``xfer_words``, ``xfer_data`` and ``xfer_status`` 0
     - PARITY
     - freed
   * - not outstanding
     - not checked
     - nothing
     - UNKNOWN_TAG
     - unchanged

On ``xfer_error`` the cluster writes no register, but it ends the thread's
wait and frees the tag. A tag is free for reuse from the cycle of its
``xfer_valid``: a request with that tag on the pins in that cycle or later is
allocated. A tag that has timed out is still outstanding, and its
response is delivered as above. The transfer port has no backpressure.

Credits
-------

Credits are announced by the receiver, and each stands for one free entry. A
sender may send a flit only while it holds a credit, and uses one per flit.
A credit pin carries at most one pulse per cycle.

On the request and response ingresses the block is the receiver and has
``IN_DEPTH`` entries per port. Entries freed in one cycle (up to five on a
request ingress, four taken by the crossbar and one dropped at its check, and
up to four on a response ingress) add to a pending count that leaves as one
``cl<i>_req_credit`` or ``cp<j>_rsp_credit`` pulse per cycle. A flit that
arrives while no entry is free is dropped and logged (REQUEST_OVERRUN or
RESPONSE_OVERRUN) and returns no credit. An entry freed at the end of a cycle
is not free for a flit on the pins in that same cycle.

On the coprocessor request ports the block is the sender. Each egress keeps a
credit counter that starts at 0. It counts ``cp<j>_req_credit`` pulses, which
are registered at the pin, and goes down by one for each flit sent. Its
maximum is 15. A pulse that would take it above 15 (the counter at 15, a pulse
in the credit register and no flit leaving in that cycle) is lost and logged
as CREDIT_OVERFLOW. So a coprocessor may announce at most 15 credits.

A partner may send a flit in the cycle after it sees a credit pulse. With that
turnaround and no contention, the loops are three cycles long:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - loop
     - cycles
   * - cluster or coprocessor into the block
     - flit on the pins in cycle 0, entry freed at the end of cycle 1 at the
       earliest, credit on the pins in cycle 2, next flit on that credit in
       cycle 3
   * - block into a coprocessor
     - flit on ``cp<j>_req`` in cycle 0, credit on ``cp<j>_req_credit`` in
       cycle 1 at the earliest, in the block's credit register in cycle 2,
       next flit on that credit on the pins in cycle 3

So one entry carries a flit every three cycles. A coprocessor needs at least
three request entries (and may have at most 15) to take one flit per cycle.

After a core reset, cycle 0 is the first cycle out of reset (see the next
section). The block returns ``IN_DEPTH`` credits on each ``cl<i>_req_credit``
and ``cp<j>_rsp_credit``, one pulse per cycle in cycles 8 to
7 + ``IN_DEPTH``. It counts ``cp<j>_req_credit`` pulses from cycle 0. Each
coprocessor must announce its request credits the same way, from the eighth
cycle after its own reset ends, and each partner counts the block's credits
from its first cycle out of reset. Then the two ends of a port may leave
reset up to eight cycles apart and lose no credit.

Resets
------

Each reset input passes a two-flop synchronizer, and the clock must run for a
reset to act. Take edge 0 as the first rising edge of ``clk`` at which
``rst_n`` is sampled low. The core is in reset from edge 1, its state is
cleared at edge 2, and from edge 2 all cluster and coprocessor outputs are 0,
the flit and transfer fields included. Take
edge 0 again as the first rising edge at which ``rst_n`` is sampled high. Then
cycle 0, the first cycle out of reset, starts at edge 1, and flits and credit
pulses on the pins in cycle 0 are taken normally. ``rst_n`` must stay low for
at least two ``clk`` cycles, and ``presetn`` for at least four ``pclk`` cycles
with both clocks running, so that the ``pclk`` side has dropped any request
before the core side of the handshake leaves reset. A pulse of the minimum
length can be sampled low at one edge only. The core is then in reset for two
cycles all the same, and cycle 0 starts at edge 2 of the release. ``presetn``
acts on the APB slave at the same ``pclk`` edges as ``rst_n`` on the core: an
access that completes at edge 1 completes normally, and from edge 2 the slave
is in reset.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - core reset alone
     - APB reset alone
   * - ingress buffers, queues, links, credit counters
     - cleared, flits in flight are lost
     - keep running
   * - outstanding and timeout bits, stamp counter, scanner
     - cleared, all tags free
     - kept
   * - registers, error log, overflow count, BIST state
     - reset values
     - kept
   * - cluster and coprocessor outputs
     - all 0, including the flit and transfer fields, which stay 0 until the
       first flit or transfer after the reset. Credits return from cycle 8.
     - unaffected
   * - cluster and coprocessor inputs
     - flits and credit pulses ignored while in reset
     - taken
   * - APB access
     - completes with ``apb_pslverr`` 1 and has no effect
     - not accepted while in reset (``apb_pready`` 0)
   * - ``apb_irq``
     - falls, because the log is cleared
     - 0 while in reset, then follows the log again
   * - APB slave and core-side handshake
     - unaffected
     - reset

The clusters and coprocessors take the same core reset as the block. A core
reset frees all tags in the block, so a cluster may reuse any tag as soon as
it holds a credit again, and a response to a request from before the reset
would complete the new request that holds its tag. To close this, each
coprocessor discards all requests it accepted before a core reset, including
those in its internal pipelines, and sends no response for any of them. It
finishes this before it announces its request credits again.

Latency
-------

Cycle 0 is the cycle in which the first signal is on the pins. The figures are
exact with no contention, credits available, no BIST and no held requests, and
they are lower bounds otherwise.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 10 12

   * - path
     - from
     - to
     - cycles
     - bound
   * - request
     - ``cl<i>_req_valid``
     - ``cp<j>_req_valid``
     - 5
     - 5
   * - response
     - ``cp<j>_rsp_valid``
     - ``cl<i>_xfer_valid``
     - 6
     - 6
   * - returned credit to next flit
     - ``cp<j>_req_credit``
     - ``cp<j>_req_valid``
     - 2
     - 3
   * - request to its credit (passed or dropped)
     - ``cl<i>_req_valid``
     - ``cl<i>_req_credit``
     - 2
     -
   * - response to its credit
     - ``cp<j>_rsp_valid``
     - ``cp<j>_rsp_credit``
     - 2
     -

The credit figures also assume that the pending credit count was empty.

Timeouts
--------

A stamp counter ticks once every 2^k cycles, with k = ``CONTROL.TIMER_SHIFT``
+ 5 (5 to 20). A request that passes its check records the stamp. A
scanner visits each tag of a cluster at least once in any 2,176 cycles, and
sets a tag's timeout bit and logs TIMEOUT when the tag is outstanding, not yet
timed out, and 128 or more ticks old. While ``TIMER_SHIFT`` is unchanged, the
scanner decides a request's timeout, and finds TIMEOUT, no earlier than
127 × 2^k + 1 cycles and no later than 128 × 2^k + 2,176 cycles after its
check cycle (at k = 5, between
4,065 and 6,272 cycles). TIMEOUT is logged once per allocation. The tag stays
outstanding until its response arrives.

Registers
---------

The registers are 32 bits wide at word-aligned byte addresses. Bits not listed
read 0 and ignore writes. All registers except ID reset to the value shown
on a core reset and keep their values through an APB reset.

.. list-table::
   :header-rows: 1
   :widths: 9 15 8 56 12

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ID
     - RO
     - block identifier
     - 0x43504601
   * - 0x004
     - CONTROL
     - RW
     - [3:0] TIMER_SHIFT, the stamp ticks every 2^(TIMER_SHIFT + 5) cycles
     - 0
   * - 0x008
     - IRQ_ENABLE
     - RW
     - [8:1] bit n enables error type n, [0] enables the overflow count
     - 0
   * - 0x00C
     - LOG_STATUS
     - RO
     - [3:0] records held (0 to 8), [15:8] overflow count
     - 0
   * - 0x010
     - LOG_HEAD
     - RO
     - the oldest record, 0 when the log is empty
     - 0
   * - 0x014
     - LOG_CONTROL
     - WO
     - [0] pop the oldest record, [1] clear the overflow count
     - 0
   * - 0x018
     - INJECT
     - RW
     - [7:0] bit i inverts the parity bit written into tag RAM i, and makes
       the BIST fail RAM i
     - 0
   * - 0x01C
     - BIST_CONTROL
     - WO
     - [0] start
     - 0
   * - 0x020
     - BIST_STATUS
     - RO
     - [0] busy, [1] done, [2] refused, [15:8] bit i set when RAM i passed
       (valid with done)
     - 0
   * - 0x024
     - STATUS
     - RO
     - [7:0] bit i set while cluster i has a tag outstanding, [8] set while
       all request and response ingress buffers are empty
     - 0x100

An access to any other address, or with ``apb_paddr[1:0]`` not 0, is
unmapped. It ends with ``apb_pslverr`` 1 and has no effect. A write to a
read-only register is ignored without error, and a read of a write-only
register returns 0. Any access performed while the core is in reset ends with
``apb_pslverr`` 1 and has no effect. ``apb_prdata`` carries no meaning when
``apb_pslverr`` is 1.

Each access crosses to the core domain by a request and acknowledge
handshake, so ``apb_pready`` is 0 until the access completes and is 1 in its
completion cycle only. While ``clk`` runs at 1.2 GHz, an access completes
within eight ``pclk`` cycles of its first access-phase cycle, including the
wait for the previous handshake to return to idle. The master must wait for
``apb_pready`` rather than count. A write takes effect in the core at some
cycle between the start of its access phase and its completion, and a read
returns the values of one core cycle in that interval. ``pclk`` may stop
between accesses, after ``apb_pready``, and ``apb_irq`` then holds its value
until ``pclk`` runs again.

Error log
---------

Errors are kept as 32-bit records in an 8-entry FIFO, read at LOG_HEAD and
removed by LOG_CONTROL.pop.

=======  ===================================================
bits     field
=======  ===================================================
31       valid, 1 in a record
30:18    0
17:8     tag (with its cluster field), 0 for CREDIT_OVERFLOW
7        0
6:4      port number, a cluster or a coprocessor
3:0      error type
=======  ===================================================

.. list-table::
   :header-rows: 1
   :widths: 5 17 42 18 8 10

   * - type
     - name
     - condition
     - tag field
     - port
     - flit
   * - 1
     - DUPLICATE_TAG
     - a request's check finds its tag index outstanding in its cluster
     - {i, tag index}
     - i
     - dropped, credit returned
   * - 2
     - BAD_WORD_COUNT
     - a request's check finds a word count of 0 or 3 and its tag not
       outstanding
     - {i, tag index}
     - i
     - dropped, credit returned
   * - 3
     - REQUEST_OVERRUN
     - ``cl<i>_req_valid`` in a cycle that starts with no free request
       ingress entry
     - {i, flit[57:51]}
     - i
     - dropped, no credit
   * - 4
     - RESPONSE_OVERRUN
     - ``cp<j>_rsp_valid`` in a cycle that starts with no free response
       ingress entry
     - flit[75:66]
     - j
     - dropped, no credit
   * - 5
     - UNKNOWN_TAG
     - a response reaches its lookup and its tag index is not outstanding in
       cluster tag[9:7]
     - response tag
     - tag[9:7]
     - dropped
   * - 6
     - PARITY
     - a response reaches its lookup, its tag is outstanding, and bits 26:0
       of the tag RAM word hold an odd number of ones
     - response tag
     - tag[9:7]
     - ``xfer_error``, tag freed
   * - 7
     - TIMEOUT
     - the scanner finds an outstanding tag, not yet timed out, whose stamp
       is 128 or more ticks old
     - {i, tag index}
     - i
     - tag stays outstanding
   * - 8
     - CREDIT_OVERFLOW
     - egress j at 15 credits with a pulse in its credit register and no flit
       leaving in that cycle
     - 0
     - j
     - credit lost

The error sources are the 8 request ingresses, the 8 tag tables, the 8
response ingresses and the 8 egresses. Each has one pending record register,
and the log takes one pending record per cycle, round robin over the sources.
A pending register takes a new record in the cycle in which the log takes the
old one, so records that one source finds in consecutive cycles are all kept
while no other source has a record pending.
Records from one source enter the log in the order they were found. Order
between sources is free. A record is lost, and adds one to the overflow count
(which saturates at 255), in these cases:

* it is found while its source's pending register is full,
* it is the second record found by one request ingress in one cycle (a check
  drop and an overrun together), and which of the two is kept is free. A
  request overrun is found in the cycle after its flit is on the pins, so it
  meets a check drop in one cycle only when a held request is checked then,
* the log takes it in a cycle that starts with 8 records held, even if a pop
  happens in that cycle.

``apb_irq`` is 1 while the log holds any record whose type is enabled in
IRQ_ENABLE[8:1], or IRQ_ENABLE[0] is set and the overflow count is not 0. It
follows a change of that condition within five ``pclk`` cycles.

BIST
----

The BIST runs March C- over all eight tag RAMs at once and reports a pass bit
per RAM. To run it:

1. Stop sending requests and wait until STATUS reads 0x100, so that no tag is
   outstanding and all ingress buffers are empty.
2. Write INJECT with a bit set for each RAM that should fail, or 0.
3. Write 1 to BIST_CONTROL.
4. Read BIST_STATUS until busy is 0. If refused is 1, the BIST did not run,
   and a later start may be tried. If done is 1, bit 8 + i is 1 when RAM i
   passed. With INJECT at 0 a good block reads 0xFF in [15:8], and a RAM whose
   INJECT bit was set reads 0.
5. Write INJECT back to 0, because a request allocated while INJECT[i] is
   set ends in a PARITY error.

The start cycle is the core cycle in which the write of BIST_CONTROL.start
is performed. In that cycle the BIST goes pending. From the next cycle busy
reads 1, and requests on the pins from the cycle after the start cycle on are
held back. The start is decided two cycles after the start cycle. It is
accepted when no tag was outstanding and all request and response ingress
buffers were empty in the cycle after the start cycle, and then the march
begins and done and refused are
cleared. After an accepted start, busy reads 1 from the first to the 778th
cycle after the start cycle, and done from the 779th. Otherwise refused reads
1 and busy 0 from the third cycle after the start cycle, and done and the pass
bits keep their values. A start while busy is ignored. Clusters may keep
sending on the credits they hold. Their requests are held unchecked until the
BIST ends, or until a refused start ends, and are then checked one per cycle
in arrival order, with the usual outcomes. Responses wait in the fabric while
the march runs.

Order
-----

Requests of one thread (one cluster and one tag[6:1]) to one coprocessor reach
it in the order the cluster sent them, counting only those that pass their
check. Responses that one coprocessor returns for one thread reach the
transfer port in the order the coprocessor sent them. All other order is free:
between threads, between clusters, between coprocessors, and between requests
of one thread to different coprocessors.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two flits for one element queue in one cycle
     - up to two are taken, round robin, and their order is free
   * - a request whose tag index is outstanding
     - dropped as DUPLICATE_TAG with its credit returned, the outstanding
       request is unaffected
   * - two requests with one tag, neither outstanding before
     - the first checked is allocated, the second is DUPLICATE_TAG
   * - a request whose tag is outstanding and whose word count is 0 or 3
     - one DUPLICATE_TAG record only
   * - a request checked in the cycle of the lookup that frees its tag
     - DUPLICATE_TAG, because the release takes effect at the end of that
       cycle. A request checked in any later cycle finds the tag free, and
       that includes every request on the pins in or after the cycle of the tag's
       ``xfer_valid``.
   * - a response for a tag that is not outstanding, leaving P2 (cycle 4 of
       its path) in the cycle in which a request with that tag passes its
       check
     - UNKNOWN_TAG, and the new request keeps its tag. The lookup treats the
       tag as not outstanding, because its RAM read returns the word from
       before the allocation's write. Only a response that breaks the
       one-response rule can meet this.
   * - two responses with one tag
     - the first completes the request. The second is UNKNOWN_TAG if the tag is
       free at its lookup, or completes the request that holds the tag by then.
   * - the scan decision for a tag in the cycle its response leaves P2
     - TIMEOUT is logged, and the response is delivered normally next cycle
   * - a response looked up before the scan decision for its tag
     - no TIMEOUT, because the decision reads the outstanding bit in the decision
       cycle. A tag freed and allocated again meanwhile is never judged by the
       old stamp.
   * - a response to a tag that has timed out
     - delivered normally, both bits cleared, no further record
   * - a flit arriving in the cycle an entry is freed, with no other entry free
     - dropped as an overrun
   * - a credit pulse at an egress counter of 0 with a flit waiting
     - the flit leaves in the cycle the pulse is in the credit register, and
       the counter stays 0
   * - a credit pulse at an egress counter of 15
     - lost as CREDIT_OVERFLOW, unless a flit leaves in that cycle, in which
       case the counter stays 15 with no record
   * - a log pop and a new record in one cycle
     - the pop removes the record that was oldest at the start of the cycle. A
       log that started the cycle with 8 records loses the new one.
   * - a log pop with the log empty
     - no effect
   * - overflow clear and lost records in its cycle or the cycle before
     - those records may or may not survive the clear in the count, which is
       free
   * - a read of LOG_HEAD or LOG_STATUS in the cycle a record enters
     - returns the log as it was at the start of that core cycle
   * - BIST start while not idle in the cycle after the start cycle, or
       while busy
     - refused two cycles after the start cycle, or ignored (see BIST)
   * - a request on the pins in the cycle after the start cycle of a BIST
       start, or later
     - held back and checked after the BIST, or after the refused start
   * - a request in an ingress buffer in the cycle after the start cycle (on
       the pins in the start cycle or earlier)
     - the start is refused, and the request is checked normally. Which of
       these two cases a request meets is free at the pins, and no request is
       checked during the march.
   * - a request that would be checked in the cycle in which the last held
       request is checked
     - held as well and checked in the next cycle, because whether a held
       request remains is judged at the start of the cycle
   * - a write to INJECT or CONTROL while requests are checked
     - a check in the cycle the write is performed uses the old value, and
       the write's cycle is free within the access (see Registers)
   * - an APB access cut by a core reset
     - ends with ``apb_pslverr`` 1 and no effect if performed during the reset,
       or completes normally if performed before it, and the reset then clears
       what it wrote. Which one is free.
   * - an APB access cut by an APB reset
     - no ``apb_pready`` for it, and it may or may not have taken effect
   * - an access or flit in the first cycle after either reset ends
     - handled normally
   * - a change of TIMER_SHIFT with tags outstanding
     - the stamp ticks at the new rate from the change, and the timeout bounds
       hold only for requests checked after it

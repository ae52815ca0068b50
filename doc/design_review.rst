Lapwing CPF design review
=========================

Before design work the plan was reviewed by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show, which are DR-1 to DR-12 below. A second review of
the revised plan gave DR-13 to DR-16, and the fix for DR-13 (the link buffers)
changed the architecture. Each finding was fixed in the plan, which the
specification now carries, and no requirement was eased.

After the first full pass the clock-gating rule changed (the specification's
Clock gating and scan). A review of the new rule gave DR-17 to DR-20, and a
review of the changed specification by a reviewer who had only the
requirements, the specification and the interface document gave DR-21 to
DR-27. The findings on the first full pass itself are in the second table.

The covering runs are the testbench runs on the RTL, the cycle model and the
two Murphi models (see the specification's Verification). At commit 5c29735
all twelve testbench runs pass in ``signoff run signoff/cpf.toml --only
lock,design,bench,coverage,mutants``, and both Murphi models pass in ``make
model``. What is marked as planned has not been run yet: the physical checks
and the runs on the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - With heads-only FIFO inputs at full uniform load, a flit waiting for a
       full queue blocks the flits behind it that are bound for free queues,
       and a full R2 queue blocks the R1 queue feeding it. The review's cycle
       model of the first plan gave 0.53 at queue depth 2 and 0.63 at depth 3
       (0.63 and 0.69 when a same-cycle departure counts as room), against
       the 0.85 target.
     - serious
     - Non-blocking input buffers that offer each output their oldest flit
       for it, and the same-cycle departure counted as room. The plan took
       queue depth 3, and the cycle model later fixed 8 ingress, 2 queue and
       6 link entries (see the specification's Sizing).
     - The cycle model's throughput table (869 permille at the built sizes)
       and the throughput run (874 permille on the RTL). Planned: the
       throughput run on the final netlist.
   * - DR-2
     - Four ingress credits did not cover the credit loop. With a pin
       register and a FIFO, a flit on the pins in cycle 0 freed its entry at
       the end of cycle 2, its credit was on the pins in cycle 3 and the next
       flit came in cycle 5, so one port carried 4 flits in 5 cycles (0.80)
       with no contention at all. The response ingress had the same loop.
     - serious
     - The pins write straight into the ingress buffer, which shortens the
       loop to three cycles, and ``IN_DEPTH`` (8) comes from the cycle model.
       The interface document states the loops and the partner's turnaround.
     - The latency run (1.0 flit per cycle on one request port without
       contention, each credit back after 2 cycles, slow credit return) and
       the cycle model.
   * - DR-3
     - The latency table left out the FIFO stage, so the paths took 5 and 6
       cycles, not the 4 and 5 claimed, with no margin.
     - moderate
     - The ingress buffer is the input register, which restored 4 and 5. The
       link buffers of DR-13 have since taken that cycle, so the bounds are
       met at 5 and 6 exactly.
     - The latency run, which checks 5, 6 and 2 cycles exactly, and the
       cycle model, which gives the same three figures.
   * - DR-4
     - With no tag outstanding each cluster holds all its credits and can
       send during the march. Its request writes the RAM under test, so a
       good RAM fails, or a live entry is overwritten by the march and its
       response goes to the wrong register.
     - serious
     - The BIST starts only if no tag was outstanding and all ingress
       buffers were empty in the cycle after the start, and the start is
       decided a cycle later. Requests that arrive from that cycle on wait
       with their check held back, and are checked in arrival order after it.
     - The bist run (a start refused with a tag outstanding, requests sent
       during the march and released in arrival order, a failing RAM set by
       INJECT) and the tag pipeline model (checks in arrival order, P2 and
       checks held during the BIST). Planned: the bist run on the final
       netlist.
   * - DR-5
     - When the two ends of a link leave reset a cycle apart, a credit pulse
       sent while the far end is still in reset is lost, and the link stays a
       credit short for good or hangs.
     - serious
     - Each end announces its credits eight cycles after its own reset ends
       and counts credits from its first cycle out of reset. The interface
       requires the same of the clusters and coprocessors.
     - The core_reset run (partners leaving reset from 8 cycles before to 8
       after the block, full rate afterwards) and the link protocol model
       (credits conserved through a core reset, every credit comes home).
   * - DR-6
     - An APB access that meets a core reset hangs or repeats. The core-side
       handshake flops are held in reset, so no acknowledge returns and
       ``apb_pready`` stays low, and then the write lands after the reset or
       a half-done handshake runs again.
     - serious
     - The core-side handshake flops are reset by ``presetn`` synchronized to
       ``clk``, and while the core is in reset they acknowledge at once with
       an error, which becomes ``apb_pslverr``.
     - The core_reset run (APB access during the reset and right after it)
       and the apb_reset run (four APB resets cut at different handshake
       points while traffic keeps flowing, an access in the first cycle
       after).
   * - DR-7
     - When a response leaves P2 every cycle the tag RAM read port is never
       idle, so the scanner does not run, a lost response goes unreported,
       and the 8-bit stamp can wrap before a scan comes.
     - moderate
     - After 16 busy cycles in a row the scanner takes the next cycle and
       holds P2. A sweep takes at most 2,176 cycles, inside the 4,096-cycle
       window of the smallest timer step.
     - The timeout run (timeouts under continuous traffic, each within 4,065
       to 6,272 cycles at ``TIMER_SHIFT`` 0) and the tag pipeline model (a
       lost request reported within one sweep, with the scan slot after 2
       busy cycles).
   * - DR-8
     - Eight records of disabled types fill the log, and a later enabled
       error only adds to the overflow count, so ``apb_irq`` does not rise.
     - moderate
     - ``apb_irq`` also rises while the overflow count is not 0, under its
       own enable bit.
     - The errors run (the log filled past eight records, the overflow
       interrupt raised with only its own enable set).
   * - DR-9
     - The bump sites follow from the die, not the core, and at the first
       size estimate no bump fed the top 37 um where all eight RAMs sat. A
       grid model put that strip above its share of the drop.
     - serious
     - Bump sites are taken from the die, the RAMs are placed near VDD bumps,
       and the split of the 16.8 mV comes from a grid model of the real
       sites.
     - The floorplan of the frozen outline (16 um pads, so a fourth bump row
       at y = 175 um feeds the north strip; each RAM 12.8 to 34.6 um from a
       VDD bump) and the drop estimate on the placed design of run place-6
       (``make ir-estimate``: VDD 2.67%, VSS 4.77%, against 2.4%, so this
       case is still open). Planned: sign-off static IR on the routed design.
   * - DR-10
     - About two thirds of the flops sat behind clock gates while the pin
       registers ran free, and a 62 ps arrival difference between gated and
       free branches put pin registers outside the 42 ps port window.
     - serious
     - Each port register sits behind one clock gate, and the
       gated-to-free arrival difference is checked after the tree at SS and
       FF.
     - The post-tree clock report of run cts-6 (``make check-clock``): port
       registers -56.1 to +53.5 ps from the mean at SS, 272 outside 42 ps,
       and -31.8 to +30.8 ps at FF. The registers behind each gate lie
       within 17 ps of each other, so the spread is in the trunk above the
       680 gates; the clock balance of the repair stage
       (``scripts/clock_balance.py``) delays the early gates and gave -14.0
       to +32.6 ps at SS and -8.8 to +19.7 ps at FF in a trial on the
       global-route database (runs/eco.rst). Still open until the routed
       design and the sign-off clock checks show it.
   * - DR-11
     - The IR limit was applied to the throughput run, which delivers about
       0.85 per port, so a grid that just passed 2.4% there would reach about
       3.4% at 1.25 times the peak workload's power.
     - moderate
     - The power workload is a peak run with all ports at full load both
       ways and all tag tables read and written each cycle. Only the
       throughput run prints the throughput figure.
     - The peak run (all ports at full load both ways, 16 transfers in 17
       cycles per cluster under the scan slot), which the sign-off
       configuration names as its power workload. Planned: sign-off IR with
       that activity.
   * - DR-12
     - The SS Liberty gives SDFHx1 84 ps from clock to QN and 25 ps setup,
       and OCV on the clock paths below their common point costs about
       20 ps, so logic gets about 645 ps of the cycle, not 690.
     - moderate
     - The budget is restated from the Liberty, and the arbitration chains
       and the tag RAM read path are judged against 645 ps.
     - The placed timing report of run place-6 at SS with scan flops, clock
       gates, OCV and uncertainty: +3.5 ps. Planned: sign-off timing on the
       routed design.
   * - DR-13
     - A stage-1 queue that picks its oldest flit whose stage-2 queue has
       room ties both stages' arbitration into one chain of about 26 logic
       levels, which does not fit in a cycle. Cutting the chain with a
       registered room signal loses the throughput target.
     - serious
     - A link buffer at each stage-2 input, with its released entries
       returned to stage 1 as registered credits, so each stage's chain ends
       at that stage's queues. It uses the spare latency cycle of each path.
       A later move of the tag check's outstanding-bit lookup into the pin
       cycle was dropped, because it left the cluster input path short at
       placement (see the specification's Clock tree and timing).
     - The cycle model with link buffers, the throughput run (874 permille
       through the link buffers), the latency run, and the placed timing of
       run place-6, where the stage-1 chain into an R1 queue is the worst clk
       path at +3.5 ps. Planned: sign-off timing on the routed design.
   * - DR-14
     - After a core reset the block holds no tags, so a cluster can reuse a
       tag at once. A coprocessor that still holds a request from before the
       reset then returns its response, which completes the new request with
       the wrong data.
     - serious
     - An interface rule: a core reset makes each coprocessor discard all
       requests it accepted before the reset, including those in its internal
       pipelines, before it announces credits again. The block cannot tell
       such a response from a good one, so no block logic can close this.
     - The core_reset run (368 responses pending at the reset, which the
       coprocessor models discard) and the link protocol model, which holds
       every check with the discard rule and finds the stale response
       without it.
   * - DR-15
     - The word count did not say how many responses a request gets. A
       coprocessor that answered a two-word request with two flits would
       free the tag with the first and hit an unknown or reused tag with the
       second.
     - moderate
     - Exactly one response per request. The word count gives 1 or 2 valid
       32-bit words of its 64-bit data, and 0 or 3 is rejected with the
       credit returned and BAD_WORD_COUNT logged.
     - The errors run (word counts 0 and 3), and the scoreboard of every
       run, which accepts exactly one transfer write per answered request.
   * - DR-16
     - A tag RAM parity error dropped the response and released the tag, but
       put nothing on the transfer port, so the issuing thread waited forever.
     - serious
     - ``cl<i>_xfer_error`` comes with ``xfer_valid``. The cluster writes no
       register, ends the thread's wait and frees the tag, and PARITY is
       logged.
     - The errors run (parity errors set by INJECT on every RAM). Planned:
       the errors run on the final netlist.
   * - DR-17
     - A freed entry is written behind a closed gate. A full depth-2 queue
       sends its head and arbitration fills the freed slot in the same
       cycle. With the gate on the free slot alone the slot keeps the old
       flit, which goes out twice, and the new one is lost.
     - serious
     - A slot's gate opens when it is free or departing, the departure taken
       from the queue's occupancy and its output's registered credit, so
       both slots that a speedup of 2 can fill are open.
     - The switch element's assertion that no valid flag is set behind a
       closed gate, in all 12 bench runs (bench 16 of 16 at commit 5d8df37),
       and ``make gate-checks-bad``, whose copy gated on the free slot alone
       fails it in the throughput run at 80 ns.
   * - DR-18
     - The idle sign of a link arrives a cycle late. Registered beside the
       far buffer from the queue's occupancy, it is low in the cycle in which
       a flit crosses right after it was queued, and waiting a cycle breaks
       the 5 and 6 cycle bounds.
     - serious
     - The sending queue registers the sign a cycle ahead (it holds a flit,
       or an input may offer to it) and the sign crosses as a
       register-to-register wire.
     - The input buffer's assertion in every bench run, the latency run (5,
       6 and 3 cycles), and ``make gate-checks-bad``, whose copy with the
       sign from the occupancy alone fails the assertion at a request link.
   * - DR-19
     - Port registers split between gated data and ungated valid and credit
       flops sit up to 190 ps apart unless the tree balances them, against
       the 42 ps port window.
     - moderate
     - The clock balance step delays each leaf's ungated registers towards
       the gated registers' target, as it does for early gates, and the port
       window is checked for both kinds after the tree.
     - The clock balance's report in the repair stage and sign-off's port
       window. Open until a run on the changed RTL reaches sign-off.
   * - DR-20
     - The pin-valid budget was about 60 ps too kind and was to be judged
       before the tree existed. With clock OCV and the 42 ps window about
       230 ps less the gate's branch remain, so a 190 ps branch leaves too
       little.
     - moderate
     - A pin-enabled gate sits by the pins with a branch of one level, and
       the path is judged after the tree (see DR-27).
     - Setup of the pin-to-gate paths at SS after the tree. Open until a run
       on the changed RTL reaches sign-off.
   * - DR-21
     - The output registers cannot be cleared by the core reset once the
       reset leaves every gate enable. A coprocessor port that last sent
       flit F would show F on ``cp<j>_req_flit`` after a core reset, against
       the interface's rule that every output is 0 from the second edge.
     - moderate
     - The transfer field registers open while any field is not 0 and load
       0 when idle, so they clear from the first edge without the reset. The
       egress flit register, which holds its value between flits, keeps the
       core reset in its gate's enable, the one exception to the rule (the
       -36.0 ps of signoff-2 at that gate then rests on the reset tree).
     - The reset_values and core_reset runs, and the four-state reset check
       (``make reset-x``).
   * - DR-22
     - An offer sign built from valid, ready and route registers alone
       leaves out the entry that a passing check offers in its own cycle, so
       an idle R1 queue and its link would stay gated for that flit.
     - serious as the text stood
     - The sign also takes the entry in the request check's slot, qualified
       by the registered fast check. The RTL had this from the start, and
       the text was corrected.
     - The latency run (request latency 5 on an idle fabric) and the
       assertions in every run.
   * - DR-23
     - An error record written only at a registered check would carry an
       old type and tag for an overrun without a check, and a record written
       at every check would overwrite a pending one.
     - moderate as the text stood
     - The record's gate opens on the registered check or overrun, and the
       error log copies the record into the source's pending register in
       the cycle of ``error_valid``, so nothing later reaches a logged record.
       The text now says so.
     - The errors run, which reads back the logged records, overruns and
       duplicate tags among them.
   * - DR-24
     - The change was not shown to mend the -195.9 ps path of run
       signoff-2. With the flags on ordinary flops the path gains the gate's
       clock lead and its larger setup, but the grant still drives the
       flags and the slots' write selects, and at the worst end of the
       figures it still fails.
     - moderate
     - None in the text. The chain is timed on the changed RTL after the
       tree, with the ungated registers balanced (DR-19).
     - Open. The first chain on the changed RTL (the run table) gives the
       figure.
   * - DR-25
     - An idle port still clocks its narrow control registers (valid and
       ready flags, pointers, credit counters), some 4,500 to 5,000 flops
       on an idle block, where one gate per buffer on a registered busy term
       would stop them.
     - moderate
     - Not adopted for now. The plan leaves narrow control registers
       ungated, since each gate costs a cell and an enable path, and their
       clock power is counted in the power check at the peak workload.
     - The power check of the next sign-off run. Listed as a known weakness.
   * - DR-26
     - The assertion that no gate opens over a live entry would fire in
       normal traffic, since a departing slot's gate is open by design.
     - minor
     - The assertion counts a slot that departs in that cycle as not live.
       The RTL had this from the start, and the text was corrected.
     - All bench runs pass with the assertion on.
   * - DR-27
     - The port-input gate budget left out the gate's own clock lead, which
       at the general 150 to 190 ps leaves only 41 to 93 ps for the pin
       buffer, the valid's fanout and the AND with the free entry.
     - minor
     - The branch below a pin-enabled gate is held to about 110 ps at SS,
       leaving some 120 ps, and the path is judged after the tree.
     - Setup of the pin-to-gate paths at SS after the tree. Open until a run
       on the changed RTL reaches sign-off.

Findings on the first full pass
-------------------------------

A review of what the first full pass landed (the README, the run records,
the pending list, the RTL and the flow scripts at commit 02545ed) gave the
findings below. It read them and ran nothing. Each row gives the fix and the
run that covers it, or says that it is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - FP-1
     - Setup at clock-gate enables: -195.9 ps at SS in sign-off, where
       placement gave +3.5 ps with ideal clocks. Many gates took their
       enable from a same-cycle decision (an input buffer's entries from
       the link's pop, a queue slot from its arbitration, a credit counter
       from accepts), and a gate's clock pin is reached 150 to 190 ps
       before its registers.
     - serious
     - Every gate enable from registers beside the gate, the decision on
       the valid flag, narrow control registers ungated (the
       specification's Clock gating and scan, DR-17 to DR-27).
     - Bench, mutants (29 of 30, 20 of 20) and coverage on the changed RTL.
       Runs place-11 to grt-5 on the complete RTL: -78.4 ps after the tree
       (old RTL: -206.6 ps), no gate of a link or queue slot below -28.9 ps
       at global route, and -38.1 ps (177 endpoints) after the global-route
       stage's setup repair; with the common clock path of cts-common-1,
       -36.5 ps (54 endpoints, grt-6). Setup is not yet met. The reports of
       chain-7's global-route stage put the worst path at a cluster 5
       request input into a request-ingress entry flop, whose clock arrives
       54 ps before the mean arrival at SS (428.6 against 482.9 ps), while
       at FF the worst hold path ends at an entry flop of the same unit
       that is clocked 68.5 ps after it (333.4 against 264.9 ps). The hold
       repair put three to eight hold buffers on each input in the reported
       paths, up to 250 ps at SS.
       Both offsets lie outside the 42 ps port window, so the tree, not the
       logic, is the next fix: these port registers must track the mean
       arrival at both corners. The tree stage's own report gives 217.5 to
       500.4 ps of latency at SS over the clk registers, with request-ingress
       entries at both ends. On global-route parasitics the project's clock
       check puts the port registers at -42.4 to +67.8 ps from the mean at
       SS (119 outside the window) and -21.6 to +52.7 ps at FF (96), against
       -37.1 to +31.0 ps on the placement estimate (run clock-grt-1): whole
       gate groups behind a few detoured clock nets, since the global router
       routes clock nets that reach register pins on the signal layers. The
       global-route stage now balances the clock again on its own
       parasitics ahead of its repairs (delay cells out of late groups, a
       late group with none left moved one level up the tree, delay into
       early groups), reads the SDC after them, and holds unchanged cells in
       place when it legalises after its repairs. The balance takes one
       step a group a round, and then gives capture groups of setup misses
       one delay cell where their paths out and hold allow. Run chain-9:
       every port register within the window after the stage (-17.1 to
       +32.2 ps at SS, -13.5 to +29.6 ps at TT, -11.4 to +28.5 ps at FF),
       setup -21.2 ps (TNS -372.8 ps, 51 endpoints) on the R1 arbitration
       chain into request ingress 5's entry flags, hold +5.0 ps. Setup is
       still missed at global route.
   * - FP-2
     - One-cycle crossings of the middle band carried about 400 ps of
       repeaters from a link's stage-1 side to its stage-2 buffer (cts-7).
     - moderate
     - With the gate enables from registers, a crossing ends at the link
       buffer's entry flops, and only the pop's valid qualification comes
       with it. The link credit counters still sit at the stage-2 side in
       placement, away from the queue whose slots they gate. Placing them
       by the sending queue is not done yet.
     - Open.
   * - FP-3
     - The floorplan derived the die from the synthesized netlist at every
       run, so an RTL change moved the outline.
     - moderate
     - The die is the frozen 275.40 x 183.60 um in the flow settings, with
       its derivation in the specification's Floorplan, and the floorplan
       prints the utilization that the netlist gives in it.
     - The floorplan stage of every run since commit c59b989, and the
       goal on ``die_area_um2`` in the limits.
   * - FP-4
     - A hold cell on every scan input (27,779 HB4xp67, about 2,840 um2 and
       as many pins on M2).
     - moderate
     - Chains ordered by clock branch, and shift hold repaired only where it
       fails.
     - Run scan-hold-1: 426 hold buffers on shift paths, utilization 55%
       after the repair stage against 61%, scan shift of all 16 chains
       passes.
   * - FP-5
     - Detailed routing has never completed. The first iteration leaves
       about 78,000 violations, most on M2, peaks at 47.8 GB and takes an
       hour.
     - serious
     - Open. The hold cells of FP-4 are gone (55,000 fewer pins), but the
       router counted as many violations without them (run route-10: 36,423
       at 60% of the first iteration, against 36,771 in route-8), so they
       were not the cause. On the current RTL (run route-11, 8 threads)
       the first iteration took 1 h 25 min and left 79,368 violations, and
       the second had brought them to 29,368 at 80% when the machine
       stopped, so the router converges but slowly. Its memory peaked at
       44.3 GB in the first iteration and 46.2 GB in the second, above the
       42 GB aimed at. The markers of signoff-2 lie evenly over the die,
       with no hotspot in the congestion map. The adjustments of trial
       grt-layers-1 (M2 0.65, M3 0.5) cost setup and hold at global route
       (run grt-7: -139.2 ps and -168.7 ps against -36.5 ps and +0.7 ps),
       so they were not adopted. With the fillers and decaps placed after
       the route instead of before it (run route-12), the first iteration
       still peaked at 47.7 GB and left 79,572 violations (79,368 in
       chain-6), so the fillers cause neither the violations nor the
       memory peak. On 14 threads (run route-13) the first iteration took
       1 h 59 min instead of 3 h 14 min with the same 79,572 violations
       and a peak of 47.8 GB, so the thread count sets the time but not the
       memory. Windows of 4% of the die (run route-windows-1) reached 1
       violation in four iterations of about equal cost; removing the M3
       straps or M7 changed neither the markers nor the memory; the
       adjustments of grt-layers-1 left 16% and 33% fewer violations after
       the first two iterations; and a route started again on a partly
       routed database stopped on DRT-1231, or, with the nets that carry
       markers unrouted, cost as much as starting over. A complete route
       therefore needs about four first iterations in one run (estimated
       from the windows: about 8 h on 14 threads of the slower machine).
       A profile on a window (run route-windows-2) put two thirds of the
       router's time in setting up workers; the grid's 5.0 million V1 cuts
       between the M1 and M2 rails caused no violation but took 28% of the
       window's peak, and on the whole design the first iteration without
       them peaked at 41.8 GB instead of 47.8 GB (run route-14, scratch).
       The grid now has one V1 cut every 0.54 um, and legalisation keeps a
       free site beside every cell (16% fewer violations after the first
       iteration on a window). Chain-8 takes both through the whole flow
       (first iteration 75,686 violations, peak 43.3 GB). The route stage
       now runs the router one step at a time on workers of 14 global-route
       cells, which load less around what they route, with two full
       rip-ups instead of three: on a window it reached a clean route in
       12% less CPU than the router's own schedule (route-windows-3), and
       on chain-8's whole database its first step left 54,754 violations
       with a router peak of 24.9 GB, under the 42 GB aimed at, in 21 h
       14 min of CPU (route-15, scratch). No route of the whole design has
       completed yet.
     - Open (route-8, route-10, route-11, route-12, route-13, route-14,
       route-windows-1, route-windows-2, route-windows-3, chain-8,
       route-15).
   * - FP-6
     - The ECO stage gives no global route to the nets that its own repairs
       create, so it was left out of signoff-2.
     - serious
     - Each changed net gives up one pin before the incremental global
       route opens and gets it back inside it, so the router reroutes it,
       and the stage fails if any net is left without guides. The repair
       stage no longer has the problem, since it now runs ahead of the
       global route.
     - Run eco-guides-1: 0 of 4,646 rerouted nets without guides after 1,500
       inserted buffers (1,500 with the old step). The ECO now holds every
       unchanged cell in place while it legalises, so that only new and
       resized cells move. No ECO has yet run through to its detailed
       route, since no route has completed.
   * - FP-7
     - Static IR drop VDD 2.84%, VSS 3.40% against 2.4%, worst in the north
       band between the tag RAMs.
     - serious
     - Rail ends beside the RAMs fed by M5 straps of their own, a second M7
       pair in each band period so that every RAM has a strap of each
       supply, a denser M5 grid over the RAMs, and M9 fingers along the pad
       columns.
     - Run ir-grid-1 (``signoff --only ir`` on signoff-2's database with the
       new grid): VDD 1.44%, VSS 1.79%. A full run has not measured it yet.
   * - FP-8
     - CI took 153 minutes.
     - moderate
     - CI runs the flow through global placement and scan stitching, with
       the early sign-off and the floorplan check on that database, beside
       the RTL checks.
     - A CI run from an empty build folder took 37 min 53 s on a loaded
       machine (commit 0651eba).
   * - FP-9
     - Stages were judged stale by date, so a fresh checkout on a kept build
       folder rebuilt everything.
     - moderate
     - Each stage is keyed on the hashes of its inputs and the key of the
       stage before it.
     - The key test of commit 55a6d29, and the chain of the run table,
       which reused synthesis and the floorplan after a grid change.
   * - FP-10
     - The first pass's switches ``CPF_DROUTE_END_ITER`` and
       ``FINAL_FROM=route`` could stay in a signed-off run.
     - minor
     - Nothing in the Makefile or CI sets them, and both are part of the
       stage keys.
     - The Makefile and ``.ci/run``.
   * - FP-11
     - ``make signoff`` from an empty build folder must reach its verdict
       within 6 h 30 min.
     - moderate
     - Open until a complete route has a time. The repair stage before the
       global route saves one full global route (about 18 minutes). The
       global-route stage takes 66 min (grt-6), and the router's first two
       iterations alone took over 3 h 15 min in route-11, so the 6 h 30 min
       is not reached with the router as it runs now. On a slower machine
       the stages to the global route took 3 h 18 min (run chain-7). The
       router now runs on 14 threads: 1 h 59 min for its first iteration on
       the slower machine (route-13), and about four such iterations for a
       complete route (windows of route-windows-1), so the route alone
       exceeds 6 h 30 min there.
     - Open (chain-6, chain-7, route-13).
   * - FP-12
     - The README's picture showed only the RAMs, pads and M7 bands.
     - minor
     - ``make picture`` draws the routed design with the main units marked.
     - ``runs/cpf_units.png`` from signoff-2's final database.

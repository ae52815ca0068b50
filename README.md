# Lapwing CPF

Lapwing CPF is the coprocessor request/response fabric of a 400 GbE network
processor. It joins the chip's 8 packet-engine clusters (north edge) to its 8
coprocessor ports (south edge) through a two-stage self-routing crossbar of 4x4
output-queued elements, returns responses over a mirror crossbar, and steers
each response into the issuing thread's transfer registers through a tag table
of one `fakeregfile_128x64` per cluster. It is one flat block, `cpf`, in ASAP7
at 1.2 GHz, with an APB register file, an error log, a March C- BIST over the
eight tag RAMs, full scan and a power grid fed from the package bumps.

![routed cpf with its units](runs/cpf_units.png)

The picture is the routed design of run signoff-2 (final database of run
route-8, drawn by `make picture`), with the cells of each main unit in colour
by instance name, the tag RAMs, the 20 bump pads and the M2 to M7 wiring in
grey. Requests enter on the north edge, cross the R1 elements beside the
ingress buffers, the middle band through the request link buffers and R2, and
leave on the south edge. Responses take the mirror path north through P1, the
response links, P2 and the tag tables.

**Status: not signed off.** The last full sign-off run is signoff-2 (`make
signoff` with the first pass's switches at commit 2c0996b, verdict SIGNOFF
FAIL, runs/signoff-2.rst). Since then the clock-gate enables were moved to
registers beside the gates throughout the RTL, because the slack report of
signoff-2 put its worst paths at gate enables, and the flow changed (fixed
outline, stages keyed on their inputs' content, chains by clock branch
without a hold cell on every scan input, the power grid in the north band,
the repair stage ahead of the global route, the ungated registers on the
gates' clock tree, a setup and hold repair on global-route parasitics, and
guides for the ECO's new nets, which now legalises with every unchanged cell
held in place, and the fillers and decaps placed after the detailed route).
The current commit has not been through `make signoff`, and no detailed route
has completed on it. Its RTL passes bench, mutants and coverage, and its flow
has run from an empty build folder through global route (run chain-7, the
figures of grt-6 again: -36.5 ps, 54 endpoints, hold met, on global-route
parasitics). The router's first iteration on that database ended after
3 h 14 min on 8 threads (run route-12) and 1 h 59 min on 14 (route-13), both
with 79,572 violations (79,368 in chain-6) and a peak of 47.7 to 47.8 GB.
The second iteration of route-13 had brought them to 29,017 at 80% after
2 h 16 min when the machine was stopped.
Trials on windows of 4% of the die (route-windows-1) show the router
reaching 1 violation in four iterations, each costing about as much as the
first, so a complete route of the whole design takes about four times its
first iteration.
Two flow changes since then come from further window trials
(route-windows-2): the grid now joins the M1 and M2 rails with one V1 cut
every 0.54 um instead of every 36 nm (5.0 million cuts that the router
loaded into every worker; without them a window kept its violations with a
28% lower peak), and legalisation keeps one free site beside every cell, as
global placement already did (16% fewer violations after the first
iteration on a window). On chain-7's database without the V1 arrays the
first iteration took 1 h 34 min with a router peak of 41.8 GB (route-14,
against 47.8 GB in route-13). Chain-8 ran the current flow from an empty
build folder with both changes: pin access 1 min 9 s instead of 6 min 48 s,
and a first iteration of 1 h 44 min with 75,686 violations and a router
peak of 43.3 GB (route-13: 79,572 and 47.8 GB), still above 42 GB. Its global
route ended at -103.6 ps of setup (113 endpoints): its setup repair had
reached -15.1 ps, and the legalisation after the hold repair, free to move
every cell, and the incremental route lost the rest.
The global-route stage now balances the clock again on its own parasitics
(delay cells taken out or added, late groups moved one level up the tree),
reads the SDC after those parasitics, and repairs in two rounds whose
legalisation holds every unchanged cell in place. On chain-8's repair
database (run grt-8, commit d395b45's stage) every port register lies within
the window after the stage (-31.0 to +37.9 ps at SS, -20.6 to +29.7 ps at
FF, against 89 outside before its balance), and setup ends at -28.1 ps (TNS
-270.8 ps, 40 endpoints) on the R1 arbitration chain, with hold met
(+5.0 ps). The route stage now runs the router one step at a time on workers
of 14 global-route cells, with two full rip-ups instead of three: on a
window of chain-8 it reached a clean route in 12% less CPU time than the
router's own schedule (route-windows-3). On chain-8's whole database its
first step left 54,754 violations with a router peak of 24.9 GB (route-15,
scratch), and its second step stood at 44,601 at 40% after 1 h 16 min when
the run was stopped for this record. No run of the whole design has
completed a route yet.

**RTL freeze.** The RTL was frozen at commit ae35e06 on the outline of 275.40
x 183.60 um (3:2, 50,563 um², from 46% starting utilization of that RTL's
synthesized netlist). The clock-gating change came after the freeze, with the
slack report of signoff-2 as its reason and the design review's DR-17 to
DR-27 on it. The outline stays as frozen and is now fixed in the flow
settings.

## Targets and results

Sign-off figures are from run signoff-2 (commit 2c0996b, the RTL before the
clock-gating change, the router's first iteration only, no ECO). Flow figures
of the current RTL and flow are from the chain of runs place-11 to grt-4
(commit 58fb23e), its global-route stage again with the setup and hold
repair (run grt-5, commit 4e1226b), and the tree, repair and global-route
stages of the current flow on place-11's database (runs cts-11, repair-7 and
grt-6, commit c771484), and the current global-route stage on chain-8's
repair database (run grt-8, commit d395b45) with the current route stage's
first step on chain-8's global route (run route-15, commit 386dd17). They are
the flow's own estimates, not sign-off's.

| target | specification | result | from |
|---|---|---|---|
| throughput, sustained uniform random load | at least 850 permille per port | 874 permille on the RTL; 868 to 874 on the synthesized netlist of the frozen RTL from four starts | `+test=throughput` at commit 22d5bb2; gate simulation before the clock-gating change |
| throughput on the final netlist | at least 850 permille | passed on the synthesized and the routed netlist of the RTL before the clock-gating change (gate simulation, 24 of 24 runs); not yet run on the current RTL | run signoff-2, check gatesim |
| request latency, no contention | at most 5 cycles | 5 | `+test=latency`, RTL |
| response latency, no contention | at most 6 cycles | 6 | `+test=latency`, RTL |
| returned credit to next flit | at most 3 cycles | 2 | `+test=latency`, RTL |
| output-queue depth | 2 planned, 2 to 3 accepted | 2 | cycle model, `model/throughput.txt` |
| BIST on the final netlist | passes | passed on the RTL, the synthesized and the routed netlist before the clock-gating change; passes on the current RTL | run signoff-2, check gatesim; `+test=bist` |
| setup at SS, 0.63 V, 100 C with OCV | WNS at least 0 | sign-off: -195.9 ps, 1,843 of 56,881 endpoints, the worst at clock-gate enables (old RTL). Current RTL, flow: +3.7 ps at placement (ideal clocks), -78.4 ps after the tree, -63.9 ps after the clock balance (placement parasitics), -143.7 ps (2,516) at global route before its setup repair and -38.1 ps (TNS -1,590 ps, 177 endpoints) after it; with the common clock path -36.5 ps (TNS -268 ps, 54 endpoints); with the current global-route stage -28.1 ps (TNS -270.8 ps, 40 endpoints) on global-route parasitics | run signoff-2; runs place-11, cts-10, repair-6, grt-4, grt-5; cts-11, repair-7, grt-6; grt-8 |
| hold at SS and FF | at least 0 | sign-off: SS -29.3 ps (43 endpoints), TT -35.0 ps (190), FF -48.6 ps (577) on the route without the ECO (old RTL). Current RTL: +5.0 ps after the repair stage on placement parasitics, +0.7 ps (0 endpoints) on global-route parasitics after the global-route stage (grt-6), +5.0 ps (0 endpoints) with the current one (grt-8) | run signoff-2; runs repair-6, grt-6, grt-8 |
| global route overflow | none | 0 (2,014,466 um, M2 at 64.5%) | runs grt-4, grt-5 |
| detailed route | no violation | current RTL: 79,572 after the router's first iteration (route-12, route-13) and 29,017 at 80% of the second (route-13, stopped with the machine); 75,686 after the first iteration of chain-8; 54,754 after the first step of the route stage's schedule on chain-8's database (route-15, scratch); no complete route yet. A window of 4% of the die reaches 0 with the router's own schedule and with the route stage's (route-windows-3) | runs route-12, route-13, chain-8, route-15, route-windows-1, route-windows-2, route-windows-3 |
| detailed router's memory | under 42 GB at a fixed thread count | 24.9 GB in the first step of the route stage's schedule on 14 threads (route-15, scratch, chain-8's database; chain-8's first iteration with the router's own schedule: 43.3 GB); 41.8 GB in the first iteration with the grid's V1 arrays taken out of chain-7's database (route-14); 47.8 GB in route-13 (14 threads) and 47.7 GB in route-12 (8 threads) | runs route-15, chain-8, route-14, route-13, route-12 |
| port registers within 42 ps of the mean clock arrival | every corner | within the window at every corner in sign-off (old RTL). Current RTL at global route, on global-route parasitics: -31.0 to +37.9 ps at SS and -20.6 to +29.7 ps at FF, none outside (project's clock check in a scratch copy with those parasitics; chain-7 before the global-route balance: -42.4 to +67.8 ps, 119 outside) | run signoff-2, check clocks; runs grt-8, clock-grt-1 |
| clock slew at TT | at most 60 ps | sign-off: 86.1 ps at 16 of 27,779 sink pins (old RTL) | run signoff-2, check clocks |
| uncertainty, setup and hold | 25 ps, 10 ps | in both SDCs | `constraints/` |
| cluster, coprocessor and APB port delays | 458, 333 and 5,000 ps | in the SDC, from the mean clock arrival | `constraints/cpf_func.sdc` |
| SLVT share | at most 32% of cells | 8.5% at placement; 7.1% of the final cells of signoff-2 | run place-11; `make check-slvt` in run signoff-2 |
| starting utilization | 46% | the frozen outline, sized from 46% of the frozen RTL's cells and RAMs; the current netlist fills 45.9% of it, 51% after placement, 55% after the tree and the repair stage | floorplan stage; runs place-11, cts-10, grt-4 |
| cells | about 46,000 planned, ceiling 1.5 x 92,000 logic cells | 134,633 placed cells of the current RTL | run place-11 |
| static IR drop | 3% per rail at 1.25 x peak power (2.4% at peak) | sign-off at peak with the new grid: VDD 1.44%, VSS 1.79%, worst at tag RAM 7's pins, measured on signoff-2's placement and routing with the grid rebuilt (signoff-2's own grid: 2.84% and 3.40%) | run ir-grid-1 (`signoff run --only ir`) |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | 29 of 30 and 20 of 20; 100% of lines, 99.6% of branches (656 of 656, 227 of 228) | `make mutants`, `make coverage` at commit 84e6997 |

## What is closed and what is open

Closed:
- the specification, interface, integration notes and the design review table (`doc/`), with DR-17 to DR-27 on the clock-gating change and FP-1 to FP-12 on the first full pass
- the cycle model and the two Murphi models (`make model`)
- the RTL with every clock-gate enable taken from registers beside the gate (`rtl/`), and its testbench of twelve runs (`tb/`): all pass (874 permille), 100% of lines and 99.6% of branches, 29 of 30 and 20 of 20 mutants caught (commit 84e6997); assertions in the RTL that no valid flag is set behind a closed gate, with their failing cases (`make gate-checks-bad`)
- the flow from synthesis to GDS as committed scripts, keyed on content, with the repair stage ahead of the global route and a setup and hold repair on global-route parasitics; the outline fixed at 275.40 x 183.60 um
- scan chains stitched by clock branch, without a hold cell on every scan input (run scan-hold-1: 426 hold buffers on shift paths instead of 27,779 cells)
- the power grid in the north band: both rails under 2.4% in the sign-off command's IR check on signoff-2's database (run ir-grid-1)
- CI through global placement in 38 minutes
- the hand-off views and their check as the chip would open them (runs/views-1.rst), and the layout picture with the units
- in run signoff-2 (old RTL): lock, size, design, structure, grid, equivalence, bench, coverage, gate simulation (throughput and BIST on the routed netlist), crossings, rtl, mutants, placement, corners, power, macros, exceptions, constrained, sdc and goals, and the project's own checks

Open (each in `signoff/pending` where the sign-off command has a check for it):
- setup: the gate enables no longer bind. At global route the R1 arbitration chain (from an ingress entry's flags or the tag check through the R1 grant to the slot data, the flags and the credit counts) missed by 143.7 ps (grt-4), about 96 ps of it clock between the tree builder's register tree and its gate tree; with the ungated registers on the gates' tree (cts-common-1) and the global-route stage's setup repair the flow gave -36.5 ps, 54 endpoints (grt-6). The global router puts clock nets that reach register pins on the signal layers, and a few of them take detours, so whole gate groups moved out of the port window on global-route parasitics (-42.4 to +67.8 ps at SS on chain-7, runs/clock-grt-1.rst). The global-route stage now balances the clock again on those parasitics ahead of its repairs, taking delay cells out of late groups, moving a late group with none left one level up the tree, and adding delay to early ones, and its legalisation holds unchanged cells in place: grt-8 ends with every port register in the window at SS and FF and at -28.1 ps (TNS -270.8 ps, 40 endpoints), all on the R1 arbitration chain, from request ingress 3's tag allocation to R1 element 0's queue slot 1, whose registers are clocked early (427.6 ps at the early derate against 519.8 ps at the launch). The balance's rounds do not settle monotonically (0, 170 and 0 port registers outside the window after its three rounds), and 11 clock drivers keep a sink over 52 ps of slew at SS whatever their size, since the slew comes from a detoured wire
- hold after routing and the ECO: the ECO stage now gives guides to every net that its repairs change or create (run eco-guides-1, on 1,500 inserted buffers: 0 nets without guides, against 1,500 before), but no ECO has yet run through to its detailed route
- detailed routing: no complete route yet. The first iteration on the old RTL left about 78,000 violations (route-8). Without the 27,779 SI hold cells the router counted as many violations at 60% of its first iteration (36,423 against 36,771, run route-10), so the cause lies elsewhere. The markers of signoff-2 lie evenly over the die, most of them M2 end-of-line, M2 shorts and M3 spacing. On the current RTL the router converges, but slowly: 1 h 25 min for the first iteration on 8 threads and 29,368 violations at 80% of the second (route-11, ended when the machine stopped). Its memory rose to 44.3 GB and 46.2 GB, over the 42 GB aimed at, and fell back between groups of workers, so it follows the router's batches more than its threads. With the fillers and decaps placed after the route, as in the platform's own flow, the first iteration still peaked at 47.7 GB and left 79,572 violations (route-12), so the fillers are not what fills the memory. On 14 threads the first iteration took 1 h 59 min instead of 3 h 14 min, with the same violations and peak (route-13), so the memory does not follow the thread count and the route stage now runs on 14. The M2/M3 adjustments of trial grt-layers-1 cost setup and hold at global route (grt-7) and were not adopted; on a window they leave 16% fewer violations after the first iteration and 33% fewer after the second, at the same cost an iteration. Trials on windows of the die (runs/route-windows-1.rst) also found that the grid's M3 straps do not cause the markers and that routing up to M6 saves no memory. The router's iterations each cost about as much as the first, because most of the time goes to setting up each worker over its window: a window needed four to reach 1 violation, and the route cannot be split between runs, since a router started on a partly routed database stops on DRT-1231 (pins across a worker's edge on nets with markers), and with those nets unrouted its first iteration costs as much again. A profile of the router on a window (runs/route-windows-2.rst) put 68% of its samples in setting up workers, a third of them on fixed shapes, of which the grid's V1 arrays were the largest single set (5.0 million cuts, against 3.6 million M1 shapes of the cells): without them the window kept its 2,475 violations with a 28% lower peak, and the whole design's first iteration peaked at 41.8 GB instead of 47.8 GB (route-14, scratch, on chain-7's database). The grid now has one V1 cut every 0.54 um, and legalisation keeps a free site beside every cell (a window then left 2,086 and 408 violations after the first two iterations against 2,475 and 445). The times of route-12, route-13 and route-14 were taken beside other runs (window trials, the stages of chain-8), so they compare only roughly; route-14's first iteration took 1 h 34 min against route-13's 1 h 59 min Two further window trials (route-windows-3) tried larger workers: at 14 global-route cells a worker loads 2.25 times the area that it routes instead of four times, and with two full rip-ups instead of the router's three a window reached a clean route in 173 CPU min against 197 (the first two steps 25% cheaper); 21 cells was no better than 14. The route stage now runs this schedule through the router's single-step mode, which its own Tcl calls an option for algorithm development. On chain-8's whole database its first step left 54,754 violations (chain-8's first iteration: 75,686) in 1 h 55 min and 21 h 14 min of CPU, with a router peak of 24.9 GB against 43.3 GB (route-15, scratch, beside grt-8); its second step stood at 44,601 violations at 40% after 1 h 16 min, with at most 25.2 GB held by OpenROAD on the machine, when the run was stopped for this record, so the count after it is not known
- electrical (13 pins over 0.32 ns) and clock slew at TT (86.1 ps) in signoff-2: left to the ECO and the tree settings
- the IR drop with the new grid has been measured only on signoff-2's database, and the pending row stays until a full run measures it
- the locked power setting adds 2 mW to each tag RAM's Liberty power (6.59 mW), so sign-off counts 8.59 mW a RAM, where the requirements say to count 2 mW. The drop above includes the extra power, so the figure is conservative
- DR-25: an idle port still clocks its narrow control registers
- the tree stage's new block (ungated registers hung on the gates' tree) stops the stage on conditions it does not expect. `make cts-guards-bad` sees the stage stop on five small placed designs, on a RAM off the tree's leaves, on a clock without a register tree root, and on a clock walk that finds no gate net, no ungated register or fewer RAM buffers than RAMs. The check for a buffer on a RAM's clock after `insert_buffer` has no failing case. The target took 2 min 14 s at commit f85b38b, so `make signoff` leaves it out and it is run by hand
- `make signoff` within 6 h 30 min: not reached. From an empty build folder the flow took 1 h 50 min to the global route and 3 min for pin access, and the router's first iteration 1 h 16 min (run chain-6). On a slower machine the same stages took 3 h 18 min to the global route and 8 min for pin access (chain-7, route-12), so the stage times are a property of the machine as much as of the flow. The global-route stage takes about an hour and the router's first two iterations over three, so a clean run does not fit until the route is faster. On 14 threads the first iteration takes 1 h 59 min on the slower machine (route-13), and a complete route about four such iterations, so the route alone is longer than the 6 h 30 min. The global-route stage of the current flow takes 2 h 05 min (grt-8: the global route 12 min, the clock balance 12 min, two repair rounds 65 and 36 min). On a window the route stage's new schedule needs 12% less CPU to a clean route than the router's own (route-windows-3), so a complete route of the whole design is still estimated at about six hours on 14 threads
- one mutant survives (29 of 30 and 20 of 20 at commit 84e6997): request ingress 2's `any_held` without its reset. No stimulus that the interface allows shows it, because a core reset of two cycles or more clears the flag at its second edge, and what the flag does in the second reset cycle is cleared by the reset or written only into a tag RAM word that is rewritten before any read that reaches an output. Only a one-cycle `rst_n` pulse shows it. The specification's Verification gives the argument and a bounded model check of one cluster's slice against the mutated copy (`make ingress-reset-proof`: no difference in 16 steps, eight cycles from power-up, 24 min 37 s at commit fa2f0ed; `make ingress-reset-proof-bad` finds the difference when a one-cycle reset is allowed). The check is bounded, and an unbounded `pdr` run was undecided after 27 min, so the argument carries the later cycles

## Using it

Tools: OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), KLayout,
Verilator, Icarus Verilog, Python 3, and the machine's `signoff` command, which
is the project's sign-off. The routing stages run OpenROAD with jemalloc
(Debian package `libjemalloc2`); the router held up to 48 GB at a time on this
design, so a machine with 47 GB needs swap beside it. `rumur` (Debian package)
is needed only for `make model`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command, in two lanes from an empty build folder: the RTL checks (`make bench mutants coverage`), and the flow through global placement and scan stitching (synthesis, floorplan, grid, scan swap, `gpl`) followed by the early sign-off and the floorplan check on `build/flow/gpl.odb`, with its failing cases; logs in `build/ci/` |
| `make bench`, `make mutants`, `make coverage` | `signoff run signoff/cpf.toml --only ...` on the RTL |
| `make gate-checks-bad` | the clock-gate assertions on two broken copies of the RTL, which must fail |
| `make ingress-reset-proof`, `make ingress-reset-proof-bad` | the surviving mutant against request ingress 2 as written, by bounded model checking (SymbiYosys with ABC) under resets of two cycles or more (about 25 min), and its failing case with a one-cycle reset allowed |
| `make model` | the cycle model's table and both Murphi models (outside CI, a few minutes) |
| `make synth floorplan pdn scan gpl place cts repair grt route eco final gds` | ORFS synthesis, then the project's own OpenROAD stages in that order, each saving a database under `build/flow/`, and the KLayout stream. The repair stage (clock balance and hold repair) runs on the tree's database, and the global-route stage after it routes every net once, balances the clock on its parasitics and repairs, in three OpenROAD sessions. `CPF_DROUTE_END_ITER=N` (environment) bounds the router's steps and `FINAL_FROM=route` takes the final database from the route without the ECO; they are for trial passes only, and nothing in the Makefile or CI sets them |
| `make early` | `signoff run --early` on the global-placement database |
| `make check-floorplan`, `make check-floorplan-bad` | holds the placed design and the flow settings to the floorplan and scan targets, and shows the check failing on bad cases |
| `make signoff` | from a clean checkout: the flow to GDS, `signoff run signoff/cpf.toml --record` in full and beside it the project's own checks (scan shift, four-state reset, SLVT share, clock skew and port registers, M7 bands and layers, bump map, the gate assertions' failing cases), each with its failing case, then the hand-off views, opened as the chip would open them (`views-check`); logs in `build/signoff/` |
| `make views`, `make views-check` | hand-off views in `build/views/` (GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC, bump map, pin order, IR map), and their check in OpenROAD under a small wrapper and in KLayout (runs/views-1.rst) |
| `make picture` | the routed layout with the main units marked (`runs/cpf_units.png`) |

`build/` is a scratch folder and is never committed. Each stage is keyed on
the content of its inputs: when it finishes it writes a stamp in
`build/flow/stamps` with the hash of each of its scripts, `flow/settings.tcl`
and the SDC (for synthesis, the RTL, `design.json` and `flow/config.mk`), the
trial settings, and the key of the stage that it reads. A stage reruns when
the stamp that it would write differs, and every later stage follows. File
dates do not count, so a fresh checkout on a kept `build/` reruns nothing
that did not change. The kit and the tools are not hashed, so clear `build/`
after updating either.

CI from an empty build folder took 37 min 53 s (commit 0651eba, OpenROAD held
to 4 threads, on a machine at a load of 19 to 26). The flow lane is the
longer one:

| step | lane | time (s) |
|---|---|---|
| bench (lock, design, bench) | RTL | 241 |
| mutants | RTL | 709 |
| coverage | RTL | 280 |
| synthesis | flow | 311 |
| floorplan | flow | 21 |
| power grid | flow | 142 |
| scan swap | flow | 9 |
| global placement and scan stitching | flow | 1,536 |
| early sign-off | flow | 233 |
| floorplan check and its failing cases | flow | 8 and 13 |
| whole run | | 2,273 |

Global placement takes most of the flow lane, nearly all of it in the one
timing-driven reweighting, so CI stays above the 20 minutes aimed at.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/model/` has the tag RAM's simulation model |
| `tb/` | the top-level testbench, and the harnesses of the scan shift and four-state reset simulations |
| `model/` | the cycle model and the Murphi models |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | synthesis settings, the OpenROAD stages, and the make fragments of the views, checks and netlist simulations |
| `scripts/` | bump map, scan swap and stitch, the project's own checks and view writers |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, the layout picture, the trials' scratch scripts, and `signoff.csv`, the main figures that `signoff run --record` wrote in run signoff-2 |
| `tests/cases/` | bad inputs that the project's own checks must reject |

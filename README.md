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
signoff` at commit 2c0996b, verdict SIGNOFF FAIL, runs/signoff-2.rst), on the
RTL before the clock-gating change and on a route that had run only the
router's first iteration. The current design has a complete route, and run
signoff-3 (`make signoff FINAL_FROM=route`, the final database straight from
the route, without the ECO; runs/signoff-3.rst) gave SIGNOFF FAIL: 21 checks
passed, and clocks and IR failed only on their pending rows, which had
nothing left under them and are removed. Among the passes are among them gate simulation (24 of 24 on the
routed netlist), equivalence, bench, mutants and coverage, and drc (4 M5
markers), lvs (2 shorts of north-edge pins to the grid), electrical (7 pins
at most 14 ps over the slew limit), routing (7 shorts, the same pins) and
slack (setup -33.0 ps, hold -0.15 ps) were open. The shorts come from M5 grid straps that ran past the core onto
the pins, which the grid stage now stops at the core's edge (commit
1e98dbe), so the layout must be run again from the floorplan.

The current RTL is that of commit 2534b4e: the tag RAM ports pass to the BIST
only during its march, so that a request checked in the first cycle of a
pending start keeps its tag RAM word, and each reset synchronizer holds its
reset for at least two cycles, so that a minimum `rst_n` pulse sampled low at
one edge still frees every tag. With the testbench of commit fbc389e it
passes all twelve bench runs (874 permille), 30 of 30 and 20 of 20 mutants
and 658 of 658 lines and 227 of 228 branches.

Its layout (run chain-9, from an empty build folder, with the stages of
commit fa8308f) reaches the end of the global-route stage at -21.2 ps of
setup (TNS -372.8 ps, 51 endpoints) and +5.0 ps of hold, with no overflow,
every port register inside the 42 ps window at SS, TT and FF, and a clock
slew of at most 58.4 ps at TT. These are the flow's estimates on global-route
parasitics, not sign-off's. The route stage then routed that database
completely (run route-16): 0 violations after 12 of its 58 steps, in 2 h 30
min on 14 threads, with a router peak of 25.4 GB. The ECO's repairs reached
-1.2 ps and hold +5.0 ps on its extracted parasitics, but its detailed route
was stopped at 45.6 GB (run eco-1).

**RTL freeze.** The RTL was frozen at commit ae35e06 on the outline of 275.40
x 183.60 um (3:2, 50,563 um², from 46% starting utilization of that RTL's
synthesized netlist). Two changes came after the freeze: the clock-gating
change, with the slack report of signoff-2 as its reason and the design
review's DR-17 to DR-27 on it, and the two mends of commit 2534b4e. The
outline stays as frozen and is fixed in the flow settings.

## Targets and results

Sign-off figures are from run signoff-2 (commit 2c0996b, the RTL before the
clock-gating change, the router's first iteration only, no ECO). Flow figures
of the current RTL are from run chain-9 (runs/chain-9.rst) and the route on
its database (run route-16, in the same record), and are the flow's own estimates, not sign-off's.
Rows that name an older run are from the RTL before commit 2534b4e, whose
netlist differs from the current one only in the reset synchronizers and the
BIST's RAM port selection.

| target | specification | result | from |
|---|---|---|---|
| throughput, sustained uniform random load | at least 850 permille per port | 874 permille on the RTL; 868 to 874 on the synthesized netlist of the frozen RTL from four starts | `make bench` at commit fbc389e; gate simulation before the clock-gating change |
| throughput on the final netlist | at least 850 permille | passed on the synthesized and the routed netlist of the current RTL (gate simulation, 24 of 24 runs, route-16's database without the ECO) | run signoff-3, check gatesim |
| request latency, no contention | at most 5 cycles | 5 | `+test=latency`, RTL |
| response latency, no contention | at most 6 cycles | 6 | `+test=latency`, RTL |
| returned credit to next flit | at most 3 cycles | 2 | `+test=latency`, RTL |
| output-queue depth | 2 planned, 2 to 3 accepted | 2 | cycle model, `model/throughput.txt` |
| BIST on the final netlist | passes | passed on the current RTL, its synthesized netlist and route-16's netlist, with requests on the pins around the start cycle | run signoff-3, check gatesim; `+test=bist` at commit fbc389e |
| setup at SS, 0.63 V, 100 C with OCV | WNS at least 0 | sign-off of the current RTL's route without the ECO: -33.0 ps, 311 of 56,753 endpoints, on the R1 arbitration chain; the ECO's repairs on the same extraction: -1.2 ps before its route (eco-1). Flow: -1.4 ps at placement (ideal clocks), -82.7 ps after the tree, -60.0 ps after the repair stage (placement parasitics), -129.9 ps (1,429 endpoints) at global route before its repairs, -21.2 ps (TNS -372.8 ps, 51 endpoints) at the end of the global-route stage, on the R1 arbitration chain from request ingress 6's tag allocation to request ingress 5's entry flags | run signoff-3; runs eco-1, chain-9 |
| hold at SS and FF | at least 0 | sign-off of the current RTL's route without the ECO: FF -0.15 ps at 1 endpoint, SS and TT met; +5.0 ps after the ECO's hold repair (eco-1), after the repair stage and after the global-route stage | run signoff-3; runs eco-1, chain-9 |
| global route overflow | none | 0 (2,002,850 um, M2 at 64.6%) | run chain-9 |
| detailed route | no violation | 0 from the router after 12 steps of the route stage's schedule (54,222 after step 0, 13,586 after step 1, 921 after step 2); sign-off's DRC: 4 M5.AUX.3 markers, two of them at a pin that a grid strap touched; LVS: 2 shorts of six north-edge pins to VDD and VSS through grid straps, no opens | runs route-16, signoff-3 |
| detailed router's memory | under 42 GB at a fixed thread count | 25.4 GB on 14 threads over the whole route | run route-16 |
| port registers within 42 ps of the mean clock arrival | every corner | current RTL, routed, extracted (project's clock check in signoff-3): -17.2 to +18.2 ps at SS, -13.9 to +13.5 ps at TT, -12.9 to +13.6 ps at FF. At the end of the global-route stage: -17.1 to +32.2 ps at SS, -13.5 to +29.6 ps at TT, -11.4 to +28.5 ps at FF, none outside (the project's clock check in a scratch copy on global-route parasitics) | run signoff-3, own checks; run chain-9 |
| clock slew at TT | at most 60 ps | current RTL, routed, extracted (project's clock check in signoff-3): 43.0 ps (47.5 ps at SS, 42.0 ps at FF); sign-off's clock check passed. Old RTL in signoff-2: 86.1 ps. At the end of the global-route stage: 58.4 ps (62.3 ps at SS, 56.9 ps at FF), at request ingress 2's entry 6 | run signoff-3, own checks; runs signoff-2, chain-9 |
| uncertainty, setup and hold | 25 ps, 10 ps | in both SDCs | `constraints/` |
| cluster, coprocessor and APB port delays | 458, 333 and 5,000 ps | in the SDC, from the mean clock arrival | `constraints/cpf_func.sdc` |
| SLVT share | at most 32% of cells | 9.3% of the 148,375 final cells of the current RTL's route | `make check-slvt` in run signoff-3 |
| starting utilization | 46% | the frozen outline, sized from 46% of the frozen RTL's cells and RAMs; 51% after placement, 54% after the tree, 55% at the end of the global-route stage | floorplan stage; run chain-9 |
| cells | about 46,000 planned, ceiling 1.5 x 92,000 logic cells | 134,633 placed cells | run place-11 |
| static IR drop | 3% per rail at 1.25 x peak power (2.4% at peak) | sign-off at peak on the current design's route: VDD 1.48%, VSS 1.82% (the locked tag RAM power included); signoff-2's own grid had 2.84% and 3.40% | run signoff-3, check ir |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | 30 of 30 and 20 of 20; 100% of lines, 99.6% of branches (658 of 658, 227 of 228) | `make mutants`, `make coverage` at commit fbc389e |

## What is closed and what is open

Closed:
- the specification, interface, integration notes and the design review table (`doc/`), with DR-17 to DR-27 on the clock-gating change and FP-1 to FP-12 on the first full pass
- the cycle model and the two Murphi models (`make model`)
- the RTL (`rtl/`) with every clock-gate enable taken from registers beside the gate, the BIST's RAM ports selected only in its march and resets of at least two cycles, and its testbench of twelve runs (`tb/`): all pass (874 permille), 100% of lines and 99.6% of branches, 30 of 30 and 20 of 20 mutants caught (commit fbc389e); assertions in the RTL that no valid flag is set behind a closed gate, with their failing cases (`make gate-checks-bad`)
- the mutant that an earlier draw left (request ingress 2's `any_held` without its reset) is argued harmless in the specification's Verification and checked against the RTL by `make ingress-reset-proof` (any `rst_n`, no difference in 16 steps, 16 min), whose failing case with a plain two-flop reset synchronizer is `make ingress-reset-proof-bad`; the check is bounded, and the argument carries the later cycles
- the flow from synthesis to GDS as committed scripts, keyed on content; the global-route stage balances the clock on its own parasitics, gives capture groups of setup misses one delay cell where their paths out and hold allow, and repairs in two rounds whose legalisation holds unchanged cells in place; the outline fixed at 275.40 x 183.60 um
- scan chains stitched by clock branch, without a hold cell on every scan input (run scan-hold-1: 426 hold buffers on shift paths instead of 27,779 cells)
- the power grid in the north band: both rails under 2.4% in sign-off's IR check on the current design's route (VDD 1.48%, VSS 1.82%, run signoff-3)
- CI through global placement in 38 minutes
- the hand-off views and their check as the chip would open them (runs/views-1.rst), and the layout picture with the units
- in run signoff-2 (old RTL): lock, size, design, structure, grid, equivalence, bench, coverage, gate simulation (throughput and BIST on the routed netlist), crossings, rtl, mutants, placement, corners, power, macros, exceptions, constrained, sdc and goals, and the project's own checks

Open (each in `signoff/pending` where the sign-off command has a check for it):
- LVS and DRC: signoff-3 found 2 shorts and 4 M5 markers on route-16. The shorts and two of the markers come from grid straps that touched north-edge pins, now stopped at the core's edge (commit 1e98dbe); the other two markers, inside the die, were not read. The layout must run again from the floorplan to show the fix
- detailed routing: the route is complete (route-16, 0 violations from the router). The route stage runs the router through its single-step mode, which the router's own Tcl calls an option for algorithm development
- setup: -33.0 ps on route-16's extracted parasitics before the ECO, and -21.2 ps at the end of the global-route stage (run chain-9), on the R1 arbitration chain from request ingress 6's tag allocation to request ingress 5's entry flags, whose registers share a gate group with port registers and so get no useful skew. Synthesis merges the eight ingresses' registered copies of the BIST state into one register, which drives all eight slices; the repairs buffer it off the worst paths. The ECO on the routed database is meant to close what is left
- the ECO: on route-16's database with extracted parasitics (run eco-1, runs/chain-9.rst) its repairs went from -33.0 ps and hold -0.2 ps to -1.2 ps (TNS -1.3 ps) and hold +5.0 ps; with the clock balance's target at the mean instead of 15 ps past it (scratch), to +0.2 ps with half the changed cells, which is not adopted yet because `flow/eco.py` is in the repair stage's key. Its detailed route (`flow/eco.tcl`) runs the router's own schedule, which held 45.6 GB at 20% of its first iteration, and it was stopped there, so no ECO has run through to its detailed route. It needs the route stage's schedule of workers of 14 global-route cells
- the clock balance on global-route parasitics does not settle to no change: from its third round a few groups go in and out by one delay cell a round, and its last round only adds delay (run chain-9)
- electrical: 7 pins at SS and 9 at FF up to 0.3334 ns against 0.32 ns on the route without the ECO (signoff-3), left to the ECO
- the locked power setting adds 2 mW to each tag RAM's Liberty power (6.59 mW), so sign-off counts 8.59 mW a RAM, where the requirements say to count 2 mW. The drop above includes the extra power, so the figure is conservative
- DR-25: an idle port still clocks its narrow control registers
- the tree stage's new block (ungated registers hung on the gates' tree) stops the stage on conditions it does not expect. `make cts-guards-bad` sees the stage stop on five small placed designs, on a RAM off the tree's leaves, on a clock without a register tree root, and on a clock walk that finds no gate net, no ungated register or fewer RAM buffers than RAMs. The check for a buffer on a RAM's clock after `insert_buffer` has no failing case. The target took 2 min 14 s at commit f85b38b, so `make signoff` leaves it out and it is run by hand
- `make signoff` within 6 h 30 min: not reached. On the machine of chain-9 the flow took 53 min from an empty build folder to the repair stage and about 47 min for the global-route stage; the route stage took 2 h 30 min (route-16), so the flow to a routed design took about 4 h 10 min. The ECO, the layout stream and the sign-off run come on top and have not been timed on this design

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
| `make ingress-reset-proof`, `make ingress-reset-proof-bad` | request ingress 2 without the reset of `any_held` against the RTL, by bounded model checking (SymbiYosys with ABC) under any `rst_n` (about 16 min), and its failing case with a plain two-flop reset synchronizer |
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

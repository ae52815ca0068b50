# Lapwing CPF

Lapwing CPF is the coprocessor request/response fabric of a 400 GbE network
processor. It joins the chip's 8 packet-engine clusters (north edge) to its 8
coprocessor ports (south edge) through a two-stage self-routing crossbar of 4x4
output-queued elements, returns responses over a mirror crossbar, and steers
each response into the issuing thread's transfer registers through a tag table
of one `fakeregfile_128x64` per cluster. It is one flat block, `cpf`, in ASAP7
at 1.2 GHz, with an APB register file, an error log, a March C- BIST over the
eight tag RAMs, full scan and a power grid fed from the package bumps.

![placed cpf](runs/cpf_place.png)

The picture is the placed design of run place-6 (the frozen RTL on its frozen
outline), without its supply wiring: the eight tag RAMs in the north band, the
20 bump pads on their 50 um grid and the M7 bands reserved for the chip's
buses.

**Status: not signed off.** The RTL, the testbench, the models and the whole
flow to GDS exist as committed scripts. The first full sign-off, run
signoff-1 (`make signoff FINAL_FROM=route` at commit 627b735 on the router's
first iteration, run route-6), was cut short by a machine shutdown before its
verdict: lock, size, design, structure, grid, bench, equivalence, crossings,
coverage, gate simulation (throughput and BIST on the final netlist included),
mutants, macros, placement, rtl, power and corners passed; LVS, DRC,
parasitics, electrical and slack failed, and routing, IR, clocks and the
constraint checks had not reported (runs/signoff-1.rst). The causes found
there are mended in the flow: the GDS unit of the bump cells, the nets that
the repair stage left without guides, the port buffers, the M9 width of the
bump pads and straps, and the reset input delays. Setup at the clock-gate
enables and hold after the route stay open. The rebuild of this commit's flow
has reached the repair stage (run repair-3: hold met, 0 nets without guides);
its detailed route (run route-7) was at 70% of the router's first iteration
when the session ended, and a second full sign-off has not run, so there is no
sign-off verdict and no `runs/signoff.csv` yet.

**RTL freeze.** The RTL is frozen at commit ae35e06 (the RTL files have not
changed since). The frozen outline is 275.40 x 183.60 um (3:2, 50,563 um²),
sized from 46% starting utilization of that RTL's synthesized netlist
(133,651 cells, 22,243 um² of cells and RAMs). After the freeze an RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

| target | specification | result | from |
|---|---|---|---|
| throughput, sustained uniform random load | at least 850 permille per port | 874 permille (RTL); 868 to 874 on the synthesized netlist from four starts | `+test=throughput`; gate simulation `signoff run --only gatesim` on the synthesized netlist of the frozen RTL |
| throughput on the final netlist | at least 850 permille | passes (at least 850, the run's own bar) on the synthesized and the routed netlist (gate simulation, 24 of 24 runs) | run signoff-1, `signoff run` check gatesim |
| request latency, no contention | at most 5 cycles | 5 | `+test=latency`, RTL |
| response latency, no contention | at most 6 cycles | 6 | `+test=latency`, RTL |
| returned credit to next flit | at most 3 cycles | 2 | `+test=latency`, RTL |
| output-queue depth | 2 planned, 2 to 3 accepted | 2 | cycle model, `model/throughput.txt` |
| BIST on the final netlist | passes | passes on the RTL, the synthesized and the routed netlist | run signoff-1, check gatesim |
| setup at SS, 0.63 V, 100 C with OCV | WNS at least 0 | sign-off: -186.7 ps, 1,854 of 56,881 endpoints (func), all at clock-gate enables; flow: +3.5 ps at placement (ideal clocks), -206.6 ps after the tree, -191.7 ps (1,528) after the repair stage | run signoff-1 (route-6 database); runs place-8, cts-7, repair-3; runs/clock_gates.rst |
| hold at SS and FF | at least 0 | sign-off: SS -39.5 ps (789 endpoints), TT -36.7 ps (1,777), FF -50.5 ps (3,914) on the route without the ECO; flow: +5.0 ps after the repair stage (global-route parasitics) | run signoff-1; run repair-3 |
| global route overflow | none | 0, with M2 at 61.4% and M7 at 4.5% of its resources | run grt-2 |
| detailed route | no violation | 73,591 after the router's first iteration (most on M2: end-of-line keep-out, shorts, spacing); later iterations not run | run route-6 |
| port registers within 42 ps of the mean clock arrival | every corner | SS -56.1 to +53.5 ps (272 outside), TT -40.4 to +39.5, FF -31.8 to +30.8 on the tree of cts-6; SS -14.0 to +32.6, TT -10.9 to +24.8, FF -8.8 to +19.7 after the ECO's clock balance, in a trial on the global-route database | `make check-clock` on cts-6 and on the trial's database; runs/eco.rst |
| clock slew at TT | at most 60 ps | 68.1 ps on cts-6; 46.7 ps after the clock balance (trial) | `make check-clock`; runs/eco.rst |
| uncertainty, setup and hold | 25 ps, 10 ps | in both SDCs | `constraints/` |
| cluster, coprocessor and APB port delays | 458, 333 and 5,000 ps | in the SDC, from the mean clock arrival | `constraints/cpf_func.sdc` |
| SLVT share | at most 32% of cells | 16.9% at synthesis, 8.8% at placement | synthesis of the frozen RTL, run place-6 |
| starting utilization | 46% | 46% of the synthesized cells and RAMs sets the core; 51% after placement, 60% after the tree and SI hold cells | floorplan, runs place-6 and cts-6 |
| cells | about 46,000 planned, ceiling 1.5 x 92,000 logic cells | 133,651 cells, 119,980 without buffers and ties | synthesis of the frozen RTL; `signoff --only logic` size check passes |
| static IR drop | 3% per rail at 1.25 x peak power (2.4% at peak) | estimate only: VDD 2.67%, VSS 4.77% (flat 20% activity, placed design, fed at the 20 bump pads); sign-off IR not run yet | `make ir-estimate` on the place-6 database |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | 29 of 30 and 20 of 20; 100% and 100% | `make mutants`, `make coverage` |

## What is closed and what is open

Closed:
- the specification, interface, integration notes and the design review table (`doc/`)
- the cycle model, which fixed ingress 8, queue 2 and link 6 entries, and two Murphi models of the link protocol and the tag-table pipeline (`make model`)
- the full RTL (`rtl/`), frozen, and a self-checking testbench of twelve runs (`tb/`): all pass, 100% of lines and branches, 29 of 30 and 20 of 20 mutants caught
- on the clock tree database (`signoff run signoff/cpf.toml -D stage=cts --only logic,gatesim`, then `--only crossings` after the configuration fix): size, structure, crossings, RTL-to-netlist and netlist equivalence pass, and gate simulation passes all twelve runs from four starts on both the synthesized netlist and the scan-stitched netlist after the tree (throughput and BIST included)
- synthesis, the floorplan with the frozen outline, 20 bump sites and the M7 bands, the power grid, scan swap and stitching, timing-driven placement with setup met (run place-6), and the early sign-off on the placed database
- scan shift through all 16 chains and the four-state reset simulation, on the placed netlist (`make scan-shift reset-x` with `NETLIST` set to it)
- in the full sign-off of the routed route-6 database (run signoff-1): lock, size, design, structure, grid, bench (16 of 16), equivalence, crossings, coverage, gate simulation of the synthesized and routed netlists (24 of 24), mutants, macros, placement, rtl, power and corners passed; the project's own checks ran beside it and failed on their bad cases as they must
- the layout deck on the power grid with the bump pads and taps alone (run grid-1): 0 markers in 107 of 532 windows after the M9 straps and pads were kept within the 2 um M9 width
- every signal port has a buffer after placement (place-8), and the early sign-off and `make check-floorplan` (with its failing cases) pass on the place-8 database

Open:
- a full `make signoff` to its verdict: run signoff-1 stopped with the machine before routing, IR, clocks and the constraint checks reported; a rebuild with the fixes from it has reached the repair stage (repair-3), its route (route-7) did not finish within the session, and its sign-off has not run; from a clean build the whole target takes about six and a half hours here
- detailed routing: the router's first iteration takes two hours on 14 threads and leaves about 74,000 violations (runs route-5, route-6), and each of its first three iterations reroutes everything, so a complete route takes about five hours at this size and has not fitted in a session with sign-off after it
- setup: -186.7 ps at sign-off (signoff-1), all at clock-gate enables; the worst paths lose about 190 ps to the gated branch's depth and carry about 400 ps of repeaters from the sender side of a link to its stage-2 buffer within one cycle; cloning the gates (trial gate-clone-1) gained 44.5 ps at the worst path but failed more endpoints and worsened hold, so it was not adopted (runs/clock_gates.rst)
- hold after routing: the repair stage meets hold on global-route parasitics, but the routed design missed by up to 50.5 ps at FF in signoff-1, where the final database was taken from the route without the ECO; the ECO stage gives no global route to nets that its own repairs create
- the clock tree as built by the tree stage misses the port window and the TT slew (cts-6: -56 to +54 ps at SS, 68 ps); the repair stage's clock balance meets both in a trial on the global-route database, but `make check-clock` has not run on a routed database
- static IR drop: the estimate misses 2.4% on VSS (4.77%) on the place-6 grid; the M9 straps are now five 2 um straps per supply in each channel in place of one 14 um strap, and no IR figure exists for that grid yet
- one mutant survives: the reset of the hold-back flag in one request ingress, which only a one-cycle `rst_n` pulse shows, and the interface requires at least two cycles
- CI takes about 100 minutes, not the 20 minutes aimed at, because synthesis and timing-driven placement of 134,000 cells take most of it

## Using it

Tools: OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), KLayout,
Verilator, Icarus Verilog, Python 3, and the machine's `signoff` command, which
is the project's sign-off. The routing stages run OpenROAD with jemalloc
(Debian package `libjemalloc2`); the router held up to 46 GB at a time on this
design, so a machine with 47 GB needs swap beside it. `rumur` (Debian package)
is needed only for `make model`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, mutants, coverage, synthesis and placement, the early sign-off on the placed database, and the floorplan and scan target check (with its failing case) |
| `make bench`, `make mutants`, `make coverage` | `signoff run signoff/cpf.toml --only ...` on the RTL |
| `make model` | the cycle model's table and both Murphi models (outside CI, a few minutes) |
| `make synth floorplan place cts grt repair route eco final gds` | ORFS synthesis, then the project's own OpenROAD stages, each saving a database under `build/flow/`, and the KLayout stream. `CPF_DROUTE_END_ITER=N` (environment) bounds the router's iterations (default 64), and `FINAL_FROM=route` takes the final database from the route without the ECO; both serve a first pass that has to reach sign-off within a session |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make signoff` | from a clean checkout: the flow to GDS, `signoff run signoff/cpf.toml --record` in full and beside it the project's own checks (scan shift, four-state reset, SLVT share, clock skew and port registers, M7 bands and layers, bump map), each with its failing case, then the hand-off views; logs in `build/signoff/` |
| `make views` | hand-off views in `build/views/`: GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC, bump map, pin order, IR map |

`build/` is a scratch folder and is never committed. The stages are judged
stale by date: after a fresh checkout on a kept `build/`, every committed input
is newer than the databases. Where `git diff` shows that no input of the flow
changed in content since a stage ran, the stage's outputs can be touched in
stage order (`build/flow/orfs/results/asap7/cpf/base/1_2_yosys.v`,
`build/cpf/synth.v`, then `build/flow/` floorplan, pdn, scan, place, cts, grt,
repair and route `.odb`) instead of rebuilt; where one did, the stages from it
on are rebuilt.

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
| `runs/` | run table, run records and the layout picture |
| `tests/cases/` | bad inputs that the project's own checks must reject |

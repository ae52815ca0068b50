"""cpf timing repair: clock balance, hold and setup repair. It runs twice (see flow/flow.mk): on the clock
tree's database ahead of the global route (openroad -python -exit flow/eco.py --stage repair, placement
parasitics, repair.odb), and as the ECO on the routed database (--stage eco, extracted parasitics,
eco_placed.odb).

Steps, in one session:
  1. the database's parasitics (extracted for the ECO), then the SDC, so that its port budgets count from a register
     near the tree's mean with the wires counted (read before the parasitics, it picked a register 57 ps early
     at SS, run grt-1);
  2. the gated branches and the ungated registers balanced and the clock slew mended (scripts/clock_balance.py);
  3. hold repair, then a bounded setup repair (flow/eco_repair.tcl);
  4. legalisation, with the unchanged cells held in place in the ECO, and fill for the ECO;
  5. every net whose pins changed, moved or were resized loses its wires;
  6. for the repair stage, repair.odb, which the global-route stage routes whole; for the ECO, an incremental
     global route of the changed nets, which fails if any signal net is left without guides, then eco_placed.odb,
     which flow/eco.tcl routes in a session of its own, extracts again and reports as eco.odb.
"""

import os
import sys

import argparse

import odb
from openroad import Design, Tech

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scripts"))
import clock_balance  # noqa: E402

tech = Tech()
design = Design(tech)


def tcl(command):
    # evalTclString hands a Tcl error back as a result, so each command is caught and stops the stage.
    if design.evalTclString(f"catch {{{command}}} ::cpf_eco_message") != "0":
        raise RuntimeError(f"cpf eco: {command.splitlines()[0]}: {design.evalTclString('set ::cpf_eco_message')}")


def log(text):
    print(text, flush=True)


# --stage repair runs the same repairs on the global-route database ahead of the detailed route, with
# placement parasitics, and writes repair.odb; --stage eco (the default) runs them on the routed database with
# extracted parasitics and writes eco_placed.odb for flow/eco.tcl.
parser = argparse.ArgumentParser()
parser.add_argument("--stage", choices=["repair", "eco"], default="eco")
stage = parser.parse_args().stage
source, parasitics, output = {"repair": ("cts", "placement", "repair"),
                              "eco": ("route", "extracted", "eco_placed")}[stage]
tcl(f"set ::cpf_stage {stage}")
tcl(f"set ::cpf_source {source}")
tcl(f"set ::cpf_parasitics {parasitics}")
tcl(f"source {os.path.join(HERE, 'eco_load.tcl')}")
block = design.getBlock()


def connections():
    """Each signal net's pins, to find the nets that the edits touched."""
    found = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        pins = [f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in net.getITerms()]
        pins += [b.getName() for b in net.getBTerms()]
        found[net.getName()] = frozenset(pins)
    return found


def cells():
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not (master.startswith("FILLER") or master.startswith("DECAP")):
            found[inst.getName()] = (master, tuple(inst.getLocation()))
    return found


nets_before = connections()
cells_before = cells()
tcl("remove_fillers")

# 2. clock balance; the stage legalises once, after all its edits
# Ahead of the route every group is raised to 15 ps past the mean. The ECO reads a tree that the global-route stage
# balanced and skewed on purpose, and that target would put a delay cell on nearly every group, so it only adds
# delay to groups more than EARLY_LIMIT_PS before the mean.
balancer = clock_balance.Balancer(design, tcl, estimate=False, log=log)
balancer.balance(clock="clk", target_offset=15.0 if stage == "repair" else 0.0)
balancer.mend_slew()
tcl("report_cpf_timing {after the clock balance}")

# 3. hold, then setup repair

tcl(f"source {os.path.join(HERE, 'eco_repair.tcl')}")

# 4. legalisation and fill
# In the ECO every cell that the balance and the repairs left as it was (same master, same place) is held LOCKED
# while the new and resized cells are legalised around it, so that its nets keep their wires; the stage ahead of
# the route lets the legaliser move any cell.
held_cells = []
if stage == "eco":
    for inst in block.getInsts():
        name = inst.getName()
        if inst.getPlacementStatus() == "PLACED" and cells_before.get(name) == (inst.getMaster().getName(),
                                                                                  tuple(inst.getLocation())):
            inst.setPlacementStatus("LOCKED")
            held_cells.append(inst)
    log(f"cpf eco: {len(held_cells)} unchanged cells held in place for the legalisation")
# padding as in flow/place.tcl
tcl("set_placement_padding -global -left 1 -right 1")
tcl("detailed_placement")
# The fillers close the padding's gaps, so the checks after them run without it.
tcl("set_placement_padding -global -left 0 -right 0")
for inst in held_cells:
    inst.setPlacementStatus("PLACED")
# The routed database gets its fillers back here. Ahead of the global route they wait for the route stage, since
# the global-route stage still resizes and legalises.
if stage == "eco":
    # Each flavour needs fillers of its own implant beside it, so both sets are given.
    fill_cells = " ".join(f"{size}_ASAP7_75t_{flavour}" for flavour in ("L", "SL")
                          for size in ("DECAPx10", "DECAPx6", "DECAPx4", "DECAPx2", "DECAPx1", "FILLER", "FILLERxp5"))
    tcl(f"filler_placement {{{fill_cells}}}")
    tcl("global_connect")
tcl("check_placement -verbose")

# 5. the nets to route again
changed = set()
nets_after = connections()
for name, pins in nets_after.items():
    if nets_before.get(name) != pins:
        changed.add(name)
moved = 0
for name, state in cells().items():
    if cells_before.get(name) == state:
        continue
    moved += 1
    inst = block.findInst(name)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial():
            changed.add(net.getName())
# 6. global route of those nets
# The stage ahead of the detailed route runs on the tree's database, and the global-route stage that follows
# routes the whole design once, so that no net that the repairs made is left without guides (run route-6).
if stage == "repair":
    tcl(f"write_db [file join $flow_dir {output}.odb]")
    sys.exit(0)

# The ECO routes the changed nets again with the incremental global route, and every other net keeps its wires.
# The router reroutes a net only where its pins on the routing grid differ between the opening of the increment
# and its end. Opened after the repairs, it saw no difference, so the nets that the repairs made got no guides (run
# route-6). Each changed net therefore gives up one pin, a load where it has one, before the increment opens and
# gets it back inside it. The repairs stay outside the increment, since the setup pass stopped there at its first
# move with GRT-0703 in a trial.
destroyed = 0
held = []
for name in sorted(changed):
    net = block.findNet(name)
    if net is None:
        continue
    wire = net.getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)
        destroyed += 1
    if net.getITermCount() + net.getBTermCount() < 2:
        continue
    iterms = sorted(net.getITerms(), key=lambda iterm: not iterm.isInputSignal())
    if iterms:
        iterms[0].disconnect()
        held.append((iterms[0], net))
wired = [net for net in block.getNets() if net.getWire() is not None]

tcl("global_route -start_incremental")
for iterm, net in held:
    iterm.connect(net)
log(f"cpf eco: {moved} cells new, moved or resized; {len(changed)} nets to route again, {destroyed} had wires, "
    f"{len(held)} given a pin back inside the increment")
# The detailed route runs in a session of its own (flow/eco.tcl), since the router alone reached 46 GB of this
# machine's 47 at a fifth of its first iteration in run route-2.
tcl("global_route -end_incremental -congestion_report_file [file join $report_dir eco_congestion.rpt]")

# every net with two pins or more needs guides
unrouted = [net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getITermCount() + net.getBTermCount() > 1 and not net.getGuides()]
log(f"cpf eco: {len(unrouted)} nets without a global route")
if unrouted:
    raise RuntimeError(f"cpf eco: no global route for {', '.join(unrouted[:5])} and more")

# The router rips up routed nets where the increment overflows, so the nets that lost their wires are counted.
lost = sum(1 for net in wired if net.getWire() is None)
log(f"cpf eco: {len(wired) - lost} unchanged nets keep their wires, {lost} lost them to the global router")
tcl(f"write_db [file join $flow_dir {output}.odb]")

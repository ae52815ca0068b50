"""Scratch trial, not part of the flow (runs/clock-grt-1.rst): the clock balance on global-route parasitics.

Reads a global-route database at SS, times it on global-route parasitics, and for each clock gate group and each
group of ungated registers of clk compares the registers' mean arrival with the mean of all clk registers. A group
later than LATE_LIMIT_PS loses the delay cells that the tree and repair stages put ahead of it (BUFx2 cells named
cpf_clock_delay_* or register_clock_delay_*), one at a time while it stays late; a group earlier than
EARLY_LIMIT_PS gets BUFx2 cells, as scripts/clock_balance.py does. Changed nets are routed again by the global
router's incremental mode before each new reading. Prints the port registers' spread before and after, and writes
the database when --out is given.

Run: openroad -python -exit runs/clock_grt_balance_trial.py --db DB [--out DB] [--rounds N]
"""

import argparse
import os
import re
import statistics
import sys

import odb
from openroad import Design, Tech, Timing

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scripts"))
import clock_balance  # noqa: E402
import clock_report  # noqa: E402

DELAY = re.compile(r"^(cpf_clock_delay_|register_clock_delay_)")
LATE_LIMIT_PS = 12.0
EARLY_LIMIT_PS = 12.0
STAGE_PS = 18.0
PORT = re.compile(r"^(cl|cp)\d+_")

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--out")
parser.add_argument("--rounds", type=int, default=3)
args = parser.parse_args()

tech = Tech()
design = Design(tech)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::trial_message") != "0":
        raise RuntimeError(f"{command}: {design.evalTclString('set ::trial_message')}")


tcl(f"source {os.path.join(HERE, '..', 'flow', 'settings.tcl')}")
tcl("read_cpf_libs [corner_libs SS]")
tcl(f"read_db {os.path.abspath(args.db)}")
tcl("set ::clock_tree_built 1")
tcl("read_sdc $func_sdc")
tcl("set_cpf_rc")
tcl("set_routing_layers -signal M2-M7 -clock M4-M7")
tcl("set_global_routing_layer_adjustment M2 0.5")
tcl("set_global_routing_layer_adjustment M3 0.3")
tcl("set_global_routing_layer_adjustment M4-M7 0.15")
tcl("estimate_parasitics -global_routing")
block = design.getBlock()
timing = Timing(design)
balancer = clock_balance.Balancer(design, tcl, estimate=False, log=print)


def arrival(pin):
    return 1e12 * timing.getPinArrival(pin, Timing.Rise, Timing.Max)


def driver_inst(net):
    driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
    return driver.getInst() if driver is not None else None


def groups():
    """(head instance, its clock input pin, register pins) for each gate and each ungated group on clk."""
    found = []
    for inst in block.getInsts():
        if balancer.is_gate(inst.getMaster()) and balancer.root(inst.findITerm("CLK").getNet()) == "clk":
            pins = balancer.registers_below(inst.findITerm("GCLK").getNet())
            if pins:
                found.append((inst, inst.findITerm("CLK"), pins))
    for name, pins in balancer.free_groups("clk").items():
        head = driver_inst(block.findNet(name))
        if head is not None:
            head_input = next(i for i in head.getITerms() if i.isInputSignal())
            found.append((head, head_input, pins))
    return found


def port_spread(registers, mean):
    """The port registers of scripts/clock_report.py against the mean."""
    names = clock_report.port_registers(design, block, registers)
    offsets = [registers[n] - mean for n in names]
    outside = sum(1 for o in offsets if abs(o) > 42.0)
    return len(offsets), min(offsets, default=0.0), max(offsets, default=0.0), outside


def reading(label):
    pins = [i.findITerm("CLK") for i in block.getInsts() if balancer.is_register(i.getMaster())]
    pins = [p for p in pins if p is not None and p.getNet() is not None and balancer.root(p.getNet()) == "clk"]
    values = {p.getInst().getName(): arrival(p) for p in pins}
    mean = statistics.fmean(values.values())
    count, low, high, outside = port_spread(values, mean)
    print(f"trial {label}: clk mean {mean:.1f} ps, min {min(values.values()):.1f}, max {max(values.values()):.1f}; "
          f"{count} port registers at {low:+.1f} to {high:+.1f} ps, {outside} outside 42 ps", flush=True)
    return mean


mean = reading("before")
added = 0
for round_number in range(args.rounds):
    tcl("global_route -start_incremental")
    removed = 0
    delayed = 0
    for head, head_input, pins in groups():
        offset = statistics.fmean(arrival(p) for p in pins) - mean
        if offset > LATE_LIMIT_PS:
            for _ in range(int(offset // STAGE_PS)):
                upstream = driver_inst(head_input.getNet())
                if upstream is None or not DELAY.match(upstream.getName()):
                    break
                upstream_input = next(i for i in upstream.getITerms() if i.isInputSignal())
                source = upstream_input.getNet()
                old_net = head_input.getNet()
                head_input.disconnect()
                head_input.connect(source)
                if sum(1 for i in old_net.getITerms() if i.isInputSignal()) == 0:
                    odb.dbInst_destroy(upstream)
                    odb.dbNet_destroy(old_net)
                removed += 1
        elif offset < -EARLY_LIMIT_PS:
            # Made in odb: insert_buffer stopped with SIGFPE in the legaliser's pointOffMacro here.
            x, y = head.getLocation()
            master = design.getDb().findMaster("BUFx2_ASAP7_75t_L")
            for _ in range(max(1, int(round(-offset / STAGE_PS)))):
                name = f"trial_clock_delay_{added}"
                source = head_input.getNet()
                buffer = odb.dbInst_create(block, master, name)
                net = odb.dbNet_create(block, f"{name}_net")
                net.setSigType("CLOCK")
                buffer.findITerm("A").connect(source)
                head_input.disconnect()
                head_input.connect(net)
                buffer.findITerm("Y").connect(net)
                buffer.setLocation(x, y)
                buffer.setPlacementStatus("PLACED")
                added += 1
                delayed += 1
    tcl("set_placement_padding -global -left 1 -right 1")
    tcl("detailed_placement")
    tcl("global_route -end_incremental")
    tcl("estimate_parasitics -global_routing")
    print(f"trial round {round_number}: {removed} delay cells removed, {delayed} added", flush=True)
    mean = reading(f"after round {round_number}")
    if removed == 0 and delayed == 0:
        break
if args.out:
    tcl(f"write_db {os.path.abspath(args.out)}")

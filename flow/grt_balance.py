"""cpf global route, second part: the clock balanced again on global-route parasitics.

Run by flow/flow.mk between flow/grt_route.tcl and flow/grt.tcl:
    openroad -python -exit flow/grt_balance.py
It reads grt_routed.odb at SS, and writes grt_balanced.odb.

The repair stage balances the gated branches and the ungated register groups of clk on placement parasitics
(scripts/clock_balance.py), which only adds delay. The global router then puts some clock nets on a detour, so on
its parasitics whole gate groups move: on chain-7's global route the port registers lay at -42.4 to +67.8 ps
from the mean arrival at SS, 119 of them outside the 42 ps window, against -37.1 to +31.0 ps on placement
parasitics (runs/clock-grt-1.rst). Here the clock pins over SLEW_LIMIT_PS at SS first get their driver upsized,
as scripts/clock_balance.py does on placement parasitics, since an upsized driver moves its groups. Then each gate
group and each ungated group is measured against the mean of all clk registers, and takes one step a round:
  - a group later than LATE_LIMIT_PS loses one delay cell that the tree or an earlier balance put ahead of its
    head (the gate's CLK pin or the group driver's input);
  - a group later than HOP_LIMIT_PS with no delay cell left ahead of it moves one level up the tree: its head
    is connected to the input of the clock buffer that drove it;
  - a group earlier than EARLY_LIMIT_PS gets one BUFx2 delay cell ahead of its head.
Changed nets are routed again by the global router's incremental mode, and the reading repeats, for up to
ROUNDS rounds, the last of which only adds delay. Last, a gate group that captures a setup miss worse than
SKEW_SETUP_PS, whose own paths out keep SKEW_GAIN_PS after giving a cell's delay and whose hold slack at SS
exceeds a cell's delay by SKEW_HOLD_PS, gets one delay cell (useful skew), in up to SKEW_ROUNDS rounds; groups
with port registers are left alone, so the port window holds.

Delay cells are made in odb and placed at the head, then legalised: the resizer's insert_buffer stopped with
SIGFPE in the legaliser (pointOffMacro) on a global-routed database in the trial.
"""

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

# delay cells of the tree stage (register_clock_delay_*), the repair stage's balance (cpf_clock_delay_*) and this one
DELAY = re.compile(r"^(cpf_clock_delay_|register_clock_delay_|grt_clock_delay_)")
DELAY_CELL = "BUFx2_ASAP7_75t_L"
LATE_LIMIT_PS = 12.0
EARLY_LIMIT_PS = 12.0
STAGE_PS = 18.0
# a late group with no delay cell ahead of it moves up one level of the tree beyond this
HOP_LIMIT_PS = 24.0
ROUNDS = 6
SKEW_ROUNDS = 2
# useful skew: capture groups under SKEW_SETUP_PS, keeping SKEW_GAIN_PS on the paths out and SKEW_HOLD_PS of hold
SKEW_SETUP_PS = -5.0
SKEW_GAIN_PS = 5.0
SKEW_HOLD_PS = 10.0
SLEW_ROUNDS = 3
SLEW_LIMIT_PS = clock_balance.SLEW_LIMIT_PS
PORT_WINDOW_PS = 42.0

tech = Tech()
design = Design(tech)


def tcl(command):
    # evalTclString hands a Tcl error back as a result, so each command is caught and stops the stage.
    if design.evalTclString(f"catch {{{command}}} ::cpf_grt_message") != "0":
        raise RuntimeError(f"cpf grt: {command}: {design.evalTclString('set ::cpf_grt_message')}")


def log(text):
    print(text, flush=True)


tcl(f"source {os.path.join(HERE, 'settings.tcl')}")
tcl(f"source {os.path.join(HERE, 'grt_layers.tcl')}")
tcl("read_cpf_libs [corner_libs SS]")
tcl("read_db [file join $flow_dir grt_routed.odb]")
tcl("set ::clock_tree_built 1")
tcl("read_sdc $func_sdc")
tcl("set_dont_use $dont_use_cells")
tcl("set_cpf_rc")
tcl("cpf_grt_layers")
tcl("estimate_parasitics -global_routing")
block = design.getBlock()
timing = Timing(design)
balancer = clock_balance.Balancer(design, tcl, estimate=False, log=log)
db = design.getDb()


def arrival(pin):
    return balancer.arrival(pin)


def driver_inst(net):
    driver = balancer.driver(net)
    return driver.getInst() if driver is not None else None


def input_pin(inst):
    return next(i for i in inst.getITerms() if i.isInputSignal())


def groups():
    """(head instance, its clock input pin, register clock pins) for each gate and each ungated group on clk."""
    found = []
    for inst in block.getInsts():
        if balancer.is_gate(inst.getMaster()) and balancer.root(inst.findITerm("CLK").getNet()) == "clk":
            pins = balancer.registers_below(inst.findITerm("GCLK").getNet())
            if pins:
                found.append((inst, inst.findITerm("CLK"), pins))
    for name, pins in balancer.free_groups("clk").items():
        head = driver_inst(block.findNet(name))
        if head is None:
            raise RuntimeError(f"cpf grt: ungated group {name} has no driver")
        found.append((head, input_pin(head), pins))
    return found


def reading(label):
    """The mean clk arrival and the port registers' spread around it (the registers of scripts/clock_report.py)."""
    pins = [i.findITerm("CLK") for i in block.getInsts() if balancer.is_register(i.getMaster())]
    pins = [p for p in pins if p is not None and p.getNet() is not None and balancer.root(p.getNet()) == "clk"]
    values = {p.getInst().getName(): arrival(p) for p in pins}
    mean = statistics.fmean(values.values())
    names = clock_report.port_registers(design, block, values)
    offsets = [values[n] - mean for n in names]
    outside = sum(1 for o in offsets if abs(o) > PORT_WINDOW_PS)
    log(f"cpf grt: clock {label}: clk mean {mean:.1f} ps over {len(values)} registers; {len(offsets)} port "
        f"registers at {min(offsets):+.1f} to {max(offsets):+.1f} ps from it, {outside} outside "
        f"{PORT_WINDOW_PS:.0f} ps")
    return mean


def remove_delay(head_input):
    """Takes the delay cell that drives head_input out of its path; False where the driver is no delay cell."""
    upstream = driver_inst(head_input.getNet())
    if upstream is None or not DELAY.match(upstream.getName()):
        return False
    source = input_pin(upstream).getNet()
    old_net = head_input.getNet()
    head_input.disconnect()
    head_input.connect(source)
    if not any(i.isInputSignal() for i in old_net.getITerms()):
        odb.dbInst_destroy(upstream)
        odb.dbNet_destroy(old_net)
    return True


def hop_up(head_input):
    """Moves head_input from its clock buffer's output to that buffer's input, one level up the tree, where the
    group is late with no delay cell ahead of it: on chain-8's global route the latest gate groups (up to +49 ps)
    sat behind leaf buffers of the tree with no delay cell to take out. Only a buffer is passed over, never an
    inverter or a gate, and never the buffer that the clock port drives. False where no such buffer drives it."""
    upstream = driver_inst(head_input.getNet())
    if upstream is None or not design.isBuffer(upstream.getMaster()):
        return False
    source = input_pin(upstream).getNet()
    if source is None or any(b.getIoType() == "INPUT" for b in source.getBTerms()):
        return False
    old_net = head_input.getNet()
    head_input.disconnect()
    head_input.connect(source)
    if not any(i.isInputSignal() for i in old_net.getITerms()):
        odb.dbInst_destroy(upstream)
        odb.dbNet_destroy(old_net)
    return True


added = 0
placed_at = {}


def add_delay(head, head_input):
    """A BUFx2 delay cell ahead of head_input, placed at the head; legalised afterwards."""
    global added
    master = db.findMaster(DELAY_CELL)
    name = f"grt_clock_delay_{added}"
    while block.findInst(name) is not None:
        added += 1
        name = f"grt_clock_delay_{added}"
    source = head_input.getNet()
    buffer = odb.dbInst_create(block, master, name)
    net = odb.dbNet_create(block, f"{name}_net")
    net.setSigType("CLOCK")
    buffer.findITerm("A").connect(source)
    head_input.disconnect()
    head_input.connect(net)
    buffer.findITerm("Y").connect(net)
    x, y = head.getLocation()
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    placed_at[buffer] = (x, y)
    added += 1


def legalise_and_route():
    # padding as in flow/place.tcl
    tcl("set_placement_padding -global -left 1 -right 1")
    tcl("detailed_placement")
    tcl("global_route -end_incremental")
    tcl("estimate_parasitics -global_routing")


# clock slew first: an upsized driver moves its groups, so the balance below reads the tree as it stays
for round_number in range(SLEW_ROUNDS):
    over = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            pins = [inst.findITerm("rclk"), inst.findITerm("wclk")]
        elif balancer.is_register(master) or balancer.is_gate(master):
            pins = [inst.findITerm("CLK")]
        else:
            continue
        for pin in pins:
            if pin is None or pin.getNet() is None:
                continue
            slew = 1e12 * timing.getPinSlew(pin, Timing.Max)
            driver = driver_inst(pin.getNet())
            if slew > SLEW_LIMIT_PS and driver is not None:
                over[driver.getName()] = max(slew, over.get(driver.getName(), 0.0))
    worst = sorted(over.items(), key=lambda item: -item[1])[:3]
    log(f"cpf grt: slew round {round_number}: {len(over)} clock drivers with a sink over {SLEW_LIMIT_PS:.0f} ps"
        + "".join(f", {n} {s:.1f} ps" for n, s in worst))
    if not over:
        break
    tcl("global_route -start_incremental")
    upsized = 0
    for name in over:
        inst = block.findInst(name)
        bigger = clock_balance.UPSIZE.get(inst.getMaster().getName())
        if bigger is None:
            log(f"cpf grt: {name} ({inst.getMaster().getName()}) has no larger size; its slew stays")
            continue
        inst.swapMaster(db.findMaster(bigger))
        upsized += 1
    legalise_and_route()
    log(f"cpf grt: slew round {round_number}: {upsized} drivers upsized")
    if upsized == 0:
        break

# One step a group in each round: a delay cell out, a move up the tree, or a delay cell in. Several steps at once
# overshot on chain-8's global route (round 1 of grt-8 added 105 cells and left 170 port registers outside the
# window). The last round only adds delay, so that no group is left late by a step it cannot check.
mean = reading("before the balance")
for round_number in range(ROUNDS):
    last = round_number == ROUNDS - 1
    tcl("global_route -start_incremental")
    removed = 0
    delayed = 0
    hopped = 0
    for head, head_input, pins in groups():
        offset = statistics.fmean(arrival(p) for p in pins) - mean
        if offset > LATE_LIMIT_PS and not last:
            if remove_delay(head_input):
                removed += 1
            elif offset > HOP_LIMIT_PS and hop_up(head_input):
                hopped += 1
        elif offset < -EARLY_LIMIT_PS:
            add_delay(head, head_input)
            delayed += 1
    legalise_and_route()
    moved = [abs(i.getLocation()[0] - x) + abs(i.getLocation()[1] - y) for i, (x, y) in placed_at.items()]
    log(f"cpf grt: balance round {round_number}: {removed} delay cells removed, {delayed} added, {hopped} groups "
        f"moved one level up the tree; new delay cells moved up to "
        f"{max(moved, default=0) / block.getDbUnitsPerMicron():.1f} um by legalisation")
    placed_at.clear()
    mean = reading(f"after balance round {round_number}")
    if removed == 0 and delayed == 0 and hopped == 0:
        break

# Useful skew: a gate group whose registers capture the worst setup paths, and whose own paths out have the
# slack to give, gets one delay cell more. Port registers stay where the balance put them.
def pin_slack(pin, limit):
    value = min(timing.getPinSlack(pin, Timing.Rise, limit), timing.getPinSlack(pin, Timing.Fall, limit))
    return 1e12 * value if abs(value) < 1e-6 else None


def worst(values):
    values = [v for v in values if v is not None]
    return min(values) if values else None


flops = {i.getName() for i in block.getInsts() if balancer.is_register(i.getMaster())}
port_names = set(clock_report.port_registers(design, block, {name: 0.0 for name in flops}))
for round_number in range(SKEW_ROUNDS):
    tcl("global_route -start_incremental")
    skewed = []
    for head, head_input, pins in groups():
        registers = [p.getInst() for p in pins]
        if any(r.getName() in port_names for r in registers):
            continue
        data = [t for r in registers for t in r.getITerms() if t.isInputSignal() and t.getMTerm().getName() == "D"]
        outputs = [t for r in registers for t in r.getITerms() if t.isOutputSignal()]
        capture = worst(pin_slack(t, Timing.Max) for t in data)
        launch = worst(pin_slack(t, Timing.Max) for t in outputs)
        hold = worst(pin_slack(t, Timing.Min) for t in data)
        if capture is None or capture > SKEW_SETUP_PS:
            continue
        if launch is not None and launch - STAGE_PS < capture + SKEW_GAIN_PS:
            continue
        if hold is not None and hold < STAGE_PS + SKEW_HOLD_PS:
            continue
        add_delay(head, head_input)
        skewed.append((head.getName(), capture, launch, hold))
    legalise_and_route()
    log(f"cpf grt: skew round {round_number}: {len(skewed)} capture groups delayed one cell"
        + "".join(f", {n} (setup {c:.1f}, out {l if l is None else round(l, 1)}, hold {h if h is None else round(h, 1)} ps)"
                  for n, c, l, h in sorted(skewed, key=lambda item: item[1])[:8]))
    tcl("report_worst_slack -max -digits 1")
    if not skewed:
        break

mean = reading("after the balance and the slew")
tcl("report_worst_slack -max -digits 1")
tcl("report_worst_slack -min -digits 1")
tcl("write_db [file join $flow_dir grt_balanced.odb]")

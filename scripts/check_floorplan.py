#!/usr/bin/env python3
"""Hold a placed cpf database and the flow settings to the floorplan and scan targets.

Run under OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py --db DB --settings TCL
"""

import argparse
import bisect
import math
import re
import sys

import odb

# the specification's targets
START_UTILIZATION = 0.46
PLACED_UTILIZATION_CEILING = 0.70
ASPECT = 1.5
TOP_SIGNAL_LAYER = 7
M7_SHARE = 1.0 / 3.0
BUMP_PITCH = 50.0
BUMP_FIRST = 25.0
BUMP_PAD = 16.0
RAM_MASTER = "fakeregfile_128x64"
RAM_COUNT = 8
RAM_PIN_ROOM_MIN = 10.0
TAP_REACH = 30.0
CLK_CHAINS = 15
PCLK_CHAINS = 1
CHAIN_SPREAD = 0.05
STRAP_SHARE = 0.2
SUPPLIES = ("VDD", "VSS")
PASS_THROUGH = ("BUF", "INV", "HB")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def read_settings(path):
    values = {}
    with open(path) as settings:
        for line in settings:
            match = re.match(r"^set\s+(\w+)\s+([-\w.]+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def meets(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def is_pass_through(inst):
    name = inst.getMaster().getName()
    return name.startswith(PASS_THROUGH) and len([i for i in inst.getITerms() if i.isInputSignal()]) == 1


def is_flop(inst):
    master = inst.getMaster()
    return master.findMTerm("CLK") is not None and not master.getName().startswith("ICG")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(net, memo):
    key = net.getName()
    if key in memo:
        return memo[key]
    root = ""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            root = bterm.getName()
    driver = driver_of(net)
    if not root and driver is not None:
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            root = clock_root(inst.findITerm("CLK").getNet(), memo)
        elif is_pass_through(inst):
            source = [i for i in inst.getITerms() if i.isInputSignal()][0].getNet()
            root = clock_root(source, memo) if source else ""
    memo[key] = root
    return root


def loads_through_buffers(net):
    """Input pins reached from a net, looking through buffers and inverters."""
    found = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_pass_through(inst) and not is_flop(inst):
                output = inst.getFirstOutput()
                if output is not None and output.getNet() is not None:
                    stack.append(output.getNet())
            else:
                found.append(iterm)
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(bterm)
    return found


# Nets of the scan enable's buffer tree are met once for each flop they reach, so each net's source is kept.
source_memo = {}


def source_through_buffers(net):
    """The driver of a net, looking back through buffers and inverters: a port name or an instance pin."""
    key = net.getId()
    if key not in source_memo:
        source_memo[key] = trace_source(net)
    return source_memo[key]


def trace_source(net):
    for _ in range(32):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        if not is_pass_through(inst) or is_flop(inst):
            return driver
        inputs = [i for i in inst.getITerms() if i.isInputSignal()]
        net = inputs[0].getNet()
        if net is None:
            return None
    return None


def is_first_stage(inst, domain):
    """An asynchronous reset pin or a register of the other clock within a few gates of D."""
    frontier = [inst.findITerm("D").getNet()]
    for _ in range(3):
        following = []
        for net in frontier:
            if net is None:
                continue
            if any(b.getName() in ("rst_n", "presetn") for b in net.getBTerms()):
                return True
            driver = driver_of(net)
            if driver is None:
                continue
            source = driver.getInst()
            if is_flop(source):
                if domain[source.getName()] != domain[inst.getName()]:
                    return True
                continue
            following += [i.getNet() for i in source.getITerms() if i.isInputSignal()]
        frontier = following
    return False


def check_settings(settings):
    try:
        check(float(settings["start_utilization"]) == START_UTILIZATION,
              f"settings: start_utilization is {settings['start_utilization']}, the target is {START_UTILIZATION}")
        share = int(settings["m7_band_tracks"]) / int(settings["m7_band_period"])
        check(abs(share - M7_SHARE) < 1e-9, f"settings: M7 bands take {share:.3f} of the tracks, not one third")
        check(float(settings["ram_halo"]) > 0, "settings: the RAMs have no keep-out")
        check(float(settings["ram_pin_room"]) >= RAM_PIN_ROOM_MIN,
              f"settings: ram_pin_room {settings['ram_pin_room']} um leaves no room for hold buffers "
              f"(at least {RAM_PIN_ROOM_MIN} um)")
        check(float(settings["tap_distance"]) <= 2 * TAP_REACH - 1,
              f"settings: taps every {settings['tap_distance']} um leave cells beyond {TAP_REACH} um")
        check(layer_number(settings["max_routing_layer"]) == TOP_SIGNAL_LAYER,
              f"settings: signals route up to {settings['max_routing_layer']}, not M{TOP_SIGNAL_LAYER}")
    except KeyError as missing:
        check(False, f"settings: {missing} is not set")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--unplaced", action="store_true",
                        help="a database from before placement: skip the tap reach and the scan chains")
    parser.add_argument("--global-placement", action="store_true",
                        help="a database from before legalization: taps by the nearest row, keep-outs by the rows")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    check_settings(settings)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea())
    core = box_of(block.getCoreArea())
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu

    # outline
    check(width > height and abs(width / height - ASPECT) < 1e-3,
          f"die: {width:.3f} x {height:.3f} um is not 3:2 and wider than tall")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    cell_area = 0.0
    ram_area = 0.0
    cells = []
    taps = []
    rams = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if master.getType() == "COVER_BUMP" or master.getName().startswith("cpf_bump"):
            continue
        if master.isBlock():
            ram_area += area
            rams.append(inst)
            continue
        cell_area += area
        if master.getName().startswith("TAPCELL"):
            taps.append(inst)
        else:
            cells.append(inst)
    utilization = (cell_area + ram_area) / core_area
    check(START_UTILIZATION - 0.005 <= utilization <= PLACED_UTILIZATION_CEILING,
          f"utilization: {utilization:.3f} lies outside {START_UTILIZATION} to {PLACED_UTILIZATION_CEILING}")
    print(f"check_floorplan: die {width:.3f} x {height:.3f} um, core {core_area:.0f} um2, "
          f"utilization {utilization:.3f}")

    # pins, which must not meet the grid: an abutting edge joins them as well as an overlap
    supply_shapes = {}
    for supply in SUPPLIES:
        net = block.findNet(supply)
        for wire in net.getSWires() if net is not None else []:
            for shape in wire.getWires():
                if not shape.isVia():
                    supply_shapes.setdefault(shape.getTechLayer().getName(), []).append(box_of(shape))
    check(supply_shapes, "pins: no supply wiring to check them against")
    slice_width = (die[2] - die[0]) / 8
    for bterm in block.getBTerms():
        name = bterm.getName()
        if name in SUPPLIES:
            continue
        pins = bterm.getBPins()
        if not check(len(pins) == 1, f"pin {name}: {len(pins)} pin shapes"):
            continue
        boxes = pins[0].getBoxes()
        layer = boxes[0].getTechLayer().getName()
        check(layer_number(layer) is not None and layer_number(layer) <= TOP_SIGNAL_LAYER,
              f"pin {name}: on {layer}, above M{TOP_SIGNAL_LAYER}")
        box = box_of(pins[0].getBBox())
        center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        side = ("north" if box[3] == die[3] else "south" if box[1] == die[1]
                else "west" if box[0] == die[0] else "east" if box[2] == die[2] else "inside")
        match = re.match(r"^(cl|cp)(\d)_", name)
        if match:
            expected = "north" if match.group(1) == "cl" else "south"
            index = int(match.group(2))
            check(side == expected, f"pin {name}: on the {side} edge, not the {expected}")
            check(index * slice_width <= center[0] - die[0] <= (index + 1) * slice_width,
                  f"pin {name}: outside eighth {index} of the {expected} edge")
        else:
            check(side == "west", f"pin {name}: on the {side} edge, not the west")
        if name == "clk":
            check(abs(center[1] - (die[1] + die[3]) / 2) <= 1.0 * dbu, "pin clk: not at the middle of the west edge")
        touching = [s for s in supply_shapes.get(layer, []) if meets(s, box)]
        check(not touching, f"pin {name}: touches a supply shape on {layer}")

    # tag RAMs
    manufacturing = tech.getManufacturingGrid()
    band_bottom = core[3] - (die[3] - die[1]) / 3
    halo = float(settings.get("ram_halo", 0)) * dbu
    pin_room = float(settings.get("ram_pin_room", 0)) * dbu
    check(len(rams) == RAM_COUNT, f"RAMs: {len(rams)} placed, not {RAM_COUNT}")
    slices = set()
    for inst in rams:
        name = inst.getName()
        check(inst.getMaster().getName() == RAM_MASTER, f"RAM {name}: master {inst.getMaster().getName()}")
        check(inst.getOrient() == "R0", f"RAM {name}: orientation {inst.getOrient()}, not R0")
        check(inst.isFixed(), f"RAM {name}: not fixed")
        box = box_of(inst.getBBox())
        check(all(value % manufacturing == 0 for value in box), f"RAM {name}: off the manufacturing grid")
        check(box[1] >= band_bottom, f"RAM {name}: below the north band")
        slice_index = int((box[0] + box[2]) / 2 // slice_width)
        slices.add(slice_index)
        number = re.search(r"(\d+)", name)
        check(number is not None and int(number.group(1)) == slice_index,
              f"RAM {name}: in slice {slice_index}, not its own cluster's")
        check(box[0] - slice_index * slice_width >= pin_room - 1,
              f"RAM {name}: less than {pin_room / dbu} um of its slice west of its pins")
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        crossing = [r.getName() for r in block.getRows() if overlaps(box_of(r.getBBox()), keep_out)]
        check(not crossing, f"RAM {name}: {len(crossing)} rows enter its keep-out, first {crossing[:3]}")
        # Global placement spreads cells over the keep-out too. Legalization moves them onto rows, which stay
        # clear of it, so until then only the taps are judged.
        movable = [] if args.global_placement else cells
        intruders = [c.getName() for c in movable + taps if overlaps(box_of(c.getBBox()), keep_out)]
        check(not intruders, f"RAM {name}: {len(intruders)} cells inside its keep-out, first {intruders[:3]}")
    check(len(slices) == RAM_COUNT, f"RAMs: {len(slices)} cluster slices hold one, not {RAM_COUNT}")

    # taps
    rows = {}
    for tap in taps:
        rows.setdefault(tap.getLocation()[1], []).append((tap.getBBox().xMin() + tap.getBBox().xMax()) / 2)
    for row in rows.values():
        row.sort()
    far = []
    unplaced = [c.getName() for c in cells if not c.isPlaced()]
    if not args.unplaced:
        check(not unplaced, f"placement: {len(unplaced)} cells are not placed, first {unplaced[:3]}")
    # Before legalization a cell sits between rows, so it is judged by the taps of the row nearest to it.
    tap_rows = sorted(rows)
    for inst in cells:
        if not inst.isPlaced():
            continue
        y = inst.getLocation()[1]
        if args.global_placement and tap_rows:
            index = bisect.bisect_left(tap_rows, y)
            y = min((tap_rows[i] for i in (index - 1, index) if 0 <= i < len(tap_rows)),
                    key=lambda row_y: abs(row_y - y))
        row = rows.get(y, [])
        center = (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2
        index = bisect.bisect_left(row, center)
        nearest = min([abs(row[i] - center) for i in (index - 1, index) if 0 <= i < len(row)], default=math.inf)
        if nearest > TAP_REACH * dbu:
            far.append(inst.getName())
    check(not far, f"taps: {len(far)} cells lie more than {TAP_REACH} um from a tap in their row, first {far[:3]}")

    # M7 reserved bands
    m7 = tech.findLayer("M7")
    bands = sorted(box_of(o.getBBox()) for o in block.getObstructions() if o.getBBox().getTechLayer() == m7)
    tracks = block.findTrackGrid(m7).getGridX()
    reserved = sum(1 for x in tracks if any(b[0] <= x <= b[2] for b in bands))
    check(reserved >= math.floor(len(tracks) * M7_SHARE),
          f"M7 bands: {reserved} of {len(tracks)} tracks reserved, under one third")
    check(all(b[1] <= die[1] and b[3] >= die[3] for b in bands), "M7 bands: a band does not span the die")
    full = [b for b in bands if b[0] > die[0] and b[2] < die[2]]
    check(len({b[2] - b[0] for b in full}) <= 1, "M7 bands: bands of unequal width")
    check(len({full[i + 1][0] - full[i][0] for i in range(len(full) - 1)}) <= 1, "M7 bands: uneven spacing")
    print(f"check_floorplan: {len(bands)} M7 bands hold {reserved} of {len(tracks)} tracks")
    v6 = tech.findLayer("V6")
    v7 = tech.findLayer("V7")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = {via.getTopLayer(), via.getBottomLayer()} if via else set()
                    touches = m7 in layers
                else:
                    touches = box.getTechLayer() in (m7, v6, v7)
                if touches and any(overlaps(box_of(box), b) for b in bands):
                    check(False, f"M7 bands: {net.getName()} has a wire or via in a reserved band")
                    break

    # supply share of the M5 to M7 tracks in the middle band
    band_low = core[1] + (core[3] - core[1]) / 3
    band_high = core[3] - (core[3] - core[1]) / 3
    for name in ("M5", "M6", "M7"):
        layer = tech.findLayer(name)
        vertical = layer.getDirection() == "VERTICAL"
        grid = block.findTrackGrid(layer)
        tracks = grid.getGridX() if vertical else [y for y in grid.getGridY() if band_low <= y <= band_high]
        pitch = tracks[1] - tracks[0]
        spans = []
        for net in SUPPLIES:
            for swire in block.findNet(net).getSWires():
                for box in swire.getWires():
                    if box.isVia() or box.getTechLayer() != layer:
                        continue
                    if box.yMax() < band_low or box.yMin() > band_high:
                        continue
                    low, high = (box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax())
                    spans.append((low - pitch / 2, high + pitch / 2))
        merged = []
        for low, high in sorted(spans):
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        taken = 0
        index = 0
        for track in sorted(tracks):
            while index < len(merged) and merged[index][1] <= track:
                index += 1
            if index < len(merged) and merged[index][0] < track:
                taken += 1
        share = taken / len(tracks)
        print(f"check_floorplan: supplies take {share:.3f} of the {name} tracks in the middle band")
        check(share <= STRAP_SHARE, f"straps: {share:.3f} of the {name} tracks in the middle band, over {STRAP_SHARE}")

    # bumps
    expected = {}
    row_index = 0
    y = BUMP_FIRST
    while y + BUMP_PAD / 2 <= height + 1e-9:
        column = 0
        x = BUMP_FIRST
        while x + BUMP_PAD / 2 <= width + 1e-9:
            net = "VDD" if (row_index + column) % 2 == 0 else "VSS"
            half = BUMP_PAD / 2
            expected.setdefault(net, set()).add(
                tuple(round(v * dbu) for v in (x - half, y - half, x + half, y + half)))
            x += BUMP_PITCH
            column += 1
        y += BUMP_PITCH
        row_index += 1
    for net in SUPPLIES:
        bterm = block.findBTerm(net)
        if not check(bterm is not None, f"bumps: no {net} pin"):
            continue
        # one pin a pad: the outline of its shapes is the pad's
        found = set()
        for pin in bterm.getBPins():
            outline = None
            for box in pin.getBoxes():
                check(box.getTechLayer().getName() == "M9", f"bumps: a {net} pin shape is not on M9")
                shape = box_of(box)
                outline = shape if outline is None else (min(outline[0], shape[0]), min(outline[1], shape[1]),
                                                          max(outline[2], shape[2]), max(outline[3], shape[3]))
            if outline is not None:
                found.add(outline)
        check(found == expected.get(net, set()),
              f"bumps: {net} pins are not exactly its {len(expected.get(net, ()))} pads "
              f"({len(found - expected.get(net, set()))} extra, {len(expected.get(net, set()) - found)} missing)")
        sites = {box_of(i.getBBox()) for i in block.getInsts()
                 if i.getMaster().getName() == f"cpf_bump_{net.lower()}"}
        check(sites == expected.get(net, set()), f"bumps: {net} bump cells do not sit on the {net} sites")

    # scan
    if not args.unplaced:
        check_scan(block)

    if failures:
        for failure in failures:
            print(f"check_floorplan: FAIL {failure}")
        print(f"check_floorplan: {len(failures)} failed")
        sys.exit(1)
    print("check_floorplan: all targets held")


def check_scan(block):
    memo = {}
    flops = [i for i in block.getInsts() if is_flop(i)]
    plain = [i.getName() for i in flops if not i.getMaster().getName().startswith("SDF")]
    check(not plain, f"scan: {len(plain)} flops are not scan flops, first {plain[:3]}")
    scan_enable = block.findBTerm("scan_en").getNet()
    domain = {i.getName(): clock_root(i.findITerm("CLK").getNet(), memo) for i in flops}
    unenabled = []
    for inst in flops:
        net = inst.findITerm("SE").getNet() if inst.findITerm("SE") else None
        source = source_through_buffers(net) if net else None
        if not (isinstance(source, odb.dbBTerm) and source.getName() == "scan_en"):
            unenabled.append(inst.getName())
    check(not unenabled, f"scan: {len(unenabled)} scan flops not enabled by scan_en, first {unenabled[:3]}")

    on_chain = set()
    lengths = {}
    for chain in range(CLK_CHAINS + PCLK_CHAINS):
        clock = "clk" if chain < CLK_CHAINS else "pclk"
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        order = []
        ended = False
        while net is not None and len(order) <= len(flops):
            loads = loads_through_buffers(net)
            outputs = [b for b in loads if isinstance(b, odb.dbBTerm) and b.getName() == f"scan_out[{chain}]"]
            shifts = [i for i in loads if isinstance(i, odb.dbITerm) and i.getMTerm().getName() == "SI"]
            if outputs and not shifts:
                ended = True
                break
            if not check(len(shifts) == 1, f"scan: chain {chain} forks or stops after {len(order)} flops"):
                break
            inst = shifts[0].getInst()
            order.append(inst.getName())
            net = inst.findITerm("QN").getNet()
        if not check(ended, f"scan: chain {chain} does not reach scan_out[{chain}]"):
            continue
        lengths[chain] = len(order)
        strangers = [n for n in order if domain[n] != clock]
        check(not strangers, f"scan: chain {chain} holds {len(strangers)} flops not on {clock}")
        check(not (set(order) & on_chain), f"scan: chain {chain} shares flops with another chain")
        on_chain.update(order)
        if order:
            check(not is_first_stage(block.findInst(order[-1]), domain),
                  f"scan: chain {chain} ends on a synchronizer's first stage ({order[-1]})")
    missing = [i.getName() for i in flops if i.getName() not in on_chain]
    check(not missing, f"scan: {len(missing)} scan flops on no chain, first {missing[:3]}")
    clk_lengths = [lengths[c] for c in range(CLK_CHAINS) if c in lengths]
    if clk_lengths:
        check(max(clk_lengths) - min(clk_lengths) <= max(1, CHAIN_SPREAD * max(clk_lengths)),
              f"scan: clk chains hold {min(clk_lengths)} to {max(clk_lengths)} flops")
    print(f"check_floorplan: chains {[lengths.get(c, 0) for c in range(CLK_CHAINS + PCLK_CHAINS)]}")


if __name__ == "__main__":
    main()

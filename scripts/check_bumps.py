#!/usr/bin/env python3
"""Hold the cpf bump map to the database's bump cells and supply pins.

Run under OpenROAD's Python: openroad -python -exit scripts/check_bumps.py --db DB --bumps CSV
"""

import argparse
import csv
import sys

import odb

PITCH = 50.0
FIRST = 25.0
SUPPLIES = ("VDD", "VSS")
HEADER = ["name", "net", "column", "row", "x_um", "y_um"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--bumps", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    failures = []

    with open(args.bumps, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, [])
        if header != HEADER:
            print(f"check_bumps: FAIL {args.bumps} starts with {header}, not {HEADER}")
            sys.exit(1)
        rows = list(reader)

    # the map itself
    sites = {}
    for line, row in enumerate(rows, start=2):
        try:
            name, net, column, row_index, x, y = row[0], row[1], int(row[2]), int(row[3]), float(row[4]), float(row[5])
        except (IndexError, ValueError):
            failures.append(f"line {line} of the map does not parse: {row}")
            continue
        expected_net = SUPPLIES[(column + row_index) % 2]
        if net != expected_net:
            failures.append(f"{name}: net {net}, the alternation gives {expected_net}")
        if abs(x - (FIRST + column * PITCH)) > 1e-6 or abs(y - (FIRST + row_index * PITCH)) > 1e-6:
            failures.append(f"{name}: at ({x}, {y}), off the {PITCH} um grid from ({FIRST}, {FIRST})")
        if (column, row_index) in sites:
            failures.append(f"{name}: column {column}, row {row_index} is listed twice")
        sites[(column, row_index)] = (name, net, round(x * dbu), round(y * dbu))

    # every pad that fits on the die is in the map
    pad = db.findMaster("cpf_bump_vdd")
    if pad is None:
        print("check_bumps: FAIL the database has no bump cell cpf_bump_vdd")
        sys.exit(1)
    half = pad.getWidth() // 2
    fitting = set()
    column = 0
    while round((FIRST + column * PITCH) * dbu) + half <= die.xMax():
        row_index = 0
        while round((FIRST + row_index * PITCH) * dbu) + half <= die.yMax():
            fitting.add((column, row_index))
            row_index += 1
        column += 1
    if set(sites) != fitting:
        failures.append(f"the map lists {len(sites)} sites, the die holds {len(fitting)} "
                        f"({len(fitting - set(sites))} left out, {len(set(sites) - fitting)} off the die)")

    # bump cells and pins at the sites
    # each pin of a supply is the set of its shapes (layer and rectangle)
    pins = {net: set() for net in SUPPLIES}
    for net in SUPPLIES:
        bterm = block.findBTerm(net)
        if bterm is None:
            failures.append(f"no {net} pin")
            continue
        for pin in bterm.getBPins():
            pins[net].add(frozenset((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                    for box in pin.getBoxes()))
    for name, net, x, y in sites.values():
        inst = block.findInst(name)
        if inst is None or inst.getMaster().getName() != f"cpf_bump_{net.lower()}":
            failures.append(f"{name}: no cpf_bump_{net.lower()} cell")
            continue
        box = inst.getBBox()
        if (box.xMin() + box.xMax()) // 2 != x or (box.yMin() + box.yMax()) // 2 != y or not inst.isPlaced():
            failures.append(f"{name}: the cell is not placed on its site")
        # the pin over the pad has exactly the pad cell's M9 shapes, placed with it
        origin_x, origin_y = inst.getOrigin()
        shape = frozenset(("M9", origin_x + g.xMin(), origin_y + g.yMin(), origin_x + g.xMax(), origin_y + g.yMax())
                          for mpin in inst.getMaster().findMTerm(net).getMPins() for g in mpin.getGeometry()
                          if g.getTechLayer() is not None and g.getTechLayer().getName() == "M9")
        if not shape or shape not in pins.get(net, set()):
            failures.append(f"{name}: no {net} pin with the pad's M9 shapes over the pad")
        pins.get(net, set()).discard(shape)
    for net in SUPPLIES:
        if pins[net]:
            failures.append(f"{net} has {len(pins[net])} pin shapes off the bump sites")
    others = [b.getName() for b in block.getBTerms()
              if b.getName() not in SUPPLIES and (b.getSigType() in ("POWER", "GROUND")
                                                  or (b.getNet() and b.getNet().getName() in SUPPLIES))]
    if others:
        failures.append(f"other supply pins: {others[:3]}")

    counts = {net: sum(1 for site in sites.values() if site[1] == net) for net in SUPPLIES}
    columns = len({c for c, _ in sites})
    row_count = len({r for _, r in sites})
    print(f"check_bumps: {len(sites)} sites ({counts['VDD']} VDD, {counts['VSS']} VSS), {columns} columns by "
          f"{row_count} rows, pad {2 * half / dbu:.1f} um, on a {block.getDieArea().dx() / dbu:.3f} x "
          f"{block.getDieArea().dy() / dbu:.3f} um die")
    if failures:
        for failure in failures:
            print(f"check_bumps: FAIL {failure}")
        sys.exit(1)
    print("check_bumps: every site has its bump cell and one pin of its net with the pad's M9 shapes, and no other supply pin exists")


if __name__ == "__main__":
    main()

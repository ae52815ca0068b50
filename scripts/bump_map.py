#!/usr/bin/env python3
"""Write the cpf bump map and the bump cell LEF from the die size."""

import argparse
import csv
import sys

PITCH = 50.0
FIRST = 25.0
# M9 landing pad of each bump; at 16 um a fourth row fits under the north edge
PAD = 16.0
# The layout rules allow M9 no wider than 2 um (M9.W.5), so the pad is drawn as a ladder: five 2 um rails
# across its height, 1.5 um apart (M9 spacing between wide edges is 1 um), joined by a 1 um bar at either end.
RAIL = 2.0
RAIL_PITCH = 3.5
BAR = 1.0


def pad_shapes():
    """The pad's M9 rectangles in um, from the cell's lower left corner."""
    shapes = []
    x = 0.0
    while x + RAIL <= PAD + 1e-9:
        shapes.append((x, 0.0, x + RAIL, PAD))
        x += RAIL_PITCH
    assert abs(shapes[-1][2] - PAD) < 1e-9, "the rails must end at the pad's edge"
    shapes.append((0.0, 0.0, PAD, BAR))
    shapes.append((0.0, PAD - BAR, PAD, PAD))
    return shapes


def sites(width, height):
    # A site is used when its whole pad lies on the die.
    rows = []
    row = 0
    y = FIRST
    while y + PAD / 2 <= height + 1e-9:
        column = 0
        x = FIRST
        while x + PAD / 2 <= width + 1e-9:
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            rows.append({"name": f"bump_{net.lower()}_c{column}_r{row}", "net": net,
                         "column": column, "row": row, "x_um": x, "y_um": y})
            x += PITCH
            column += 1
        y += PITCH
        row += 1
    return rows


def write_lef(path):
    with open(path, "w") as lef:
        lef.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n')
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            lef.write(f"MACRO cpf_bump_{net.lower()}\n")
            lef.write("  CLASS COVER BUMP ;\n  ORIGIN 0 0 ;\n")
            lef.write(f"  SIZE {PAD:.3f} BY {PAD:.3f} ;\n  SYMMETRY X Y R90 ;\n")
            lef.write(f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n")
            lef.write("    PORT\n      LAYER M9 ;\n")
            for x0, y0, x1, y1 in pad_shapes():
                lef.write(f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n")
            lef.write("    END\n")
            lef.write(f"  END {net}\nEND cpf_bump_{net.lower()}\n\n")
        lef.write("END LIBRARY\n")


def write_gds(path):
    # M9 (90/0) pad with its pin shapes and label (90/251, 90/2), as the layout's bump cells
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.dbu = 0.001
    for net in ("VDD", "VSS"):
        cell = layout.create_cell(f"cpf_bump_{net.lower()}")
        for datatype in (0, 251):
            for x0, y0, x1, y1 in pad_shapes():
                cell.shapes(layout.layer(90, datatype)).insert(
                    kdb.Box(*(round(v / layout.dbu) for v in (x0, y0, x1, y1))))
        # the label sits on the first rail
        cell.shapes(layout.layer(90, 2)).insert(
            kdb.Text(net, kdb.Trans(round(RAIL / 2 / layout.dbu), round(PAD / 2 / layout.dbu))))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", help="bump cell layout to write")
    args = parser.parse_args()

    bumps = sites(args.width, args.height)
    if not bumps:
        sys.exit(f"bump_map: no pad fits on a {args.width} x {args.height} um die")
    with open(args.csv, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=["name", "net", "column", "row", "x_um", "y_um"])
        writer.writeheader()
        writer.writerows(bumps)
    write_lef(args.lef)
    if args.gds:
        write_gds(args.gds)
    counts = {net: sum(b["net"] == net for b in bumps) for net in ("VDD", "VSS")}
    print(f"bump_map: {len(bumps)} sites ({counts['VDD']} VDD, {counts['VSS']} VSS) on {args.width} x {args.height} um")


if __name__ == "__main__":
    main()

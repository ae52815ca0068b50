"""Rewrite a GDS in another database unit, keeping its geometry."""
import argparse

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--dbu", type=float, required=True, help="database unit to write, in um")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.input)
    factor = layout.dbu / args.dbu
    layout.transform(kdb.ICplxTrans(factor))
    layout.dbu = args.dbu
    layout.write(args.output)
    print(f"gds_units: {args.input} from {factor * args.dbu:g} um to {args.dbu:g} um a unit")


if __name__ == "__main__":
    main()

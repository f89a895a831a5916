"""Worst static drop per tile from the sign-off command's NET.voltage.csv."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off drop analysis")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    parser.add_argument("--side", type=float, default=152.28, help="die side in um")
    parser.add_argument("--tiles", type=int, default=8)
    args = parser.parse_args()

    size = args.side / args.tiles
    worst = {}
    count = 0
    with open(args.voltages, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: unexpected header {header} in {args.voltages}")
        for number, row in enumerate(reader, start=2):
            try:
                instance, _, _, x, y, volts = row
                x, y, volts = float(x), float(y), float(volts)
            except ValueError:
                sys.exit(f"ir_map: cannot read line {number} of {args.voltages}: {row}")
            drop = args.supply - volts if args.net == "VDD" else volts
            key = (min(int(x / size), args.tiles - 1), min(int(y / size), args.tiles - 1))
            if key not in worst or drop > worst[key][0]:
                worst[key] = (drop, instance, x, y)
            count += 1
    if count == 0:
        sys.exit(f"ir_map: no pins in {args.voltages}")

    print(f"{args.net}: worst drop in % of {args.supply} V per {size:.1f} um tile, north at the top, "
          f"{count} pins; '-' holds no pin")
    print("y\\x   " + "".join(f"{column * size:7.0f}" for column in range(args.tiles)))
    for row in reversed(range(args.tiles)):
        cells = []
        for column in range(args.tiles):
            entry = worst.get((column, row))
            cells.append(f"{100 * entry[0] / args.supply:7.2f}" if entry else "      -")
        print(f"{row * size:5.0f} " + "".join(cells))
    drop, instance, x, y = max(worst.values())
    print(f"worst {100 * drop / args.supply:.2f}% ({1000 * drop:.1f} mV) at {instance} ({x:.2f}, {y:.2f}) um")


if __name__ == "__main__":
    main()

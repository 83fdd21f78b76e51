#!/usr/bin/env python3
# Routed trunk capacitance against the stage table

import argparse
import re
import statistics
import sys


def wire_capacitance(path):
    values = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] == "wire":
                values.append(float(fields[3]))
    if not values:
        raise ValueError(f"{path}: no wire record")
    return sum(values) / len(values)


def routed_lengths(path):
    branches = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] == "routed":
                branches.setdefault(fields[1], []).append(float(fields[4]))
    return branches


def spef_capacitance(path, nets):
    text = open(path).read()
    names = {}
    units = re.search(r"^\*C_UNIT\s+(\S+)\s+(\S+)", text, re.M)
    if not units:
        raise ValueError(f"{path}: no *C_UNIT line")
    scale = float(units.group(1)) * {"PF": 1000.0, "FF": 1.0}[units.group(2).upper()]
    for match in re.finditer(r"^\*(\d+)\s+(\S+)$", text, re.M):
        names[match.group(2)] = match.group(1)
    totals = {}
    for net in nets:
        key = names.get(net, net)
        match = re.search(r"^\*D_NET\s+\*?%s\s+(\S+)" % re.escape(key), text, re.M)
        if match:
            totals[net] = float(match.group(1)) * scale
    return totals


def main():
    parser = argparse.ArgumentParser(description="Routed trunk capacitance against the stage table")
    parser.add_argument("--name", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--measure", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--min-length", type=float, default=20.0)
    args = parser.parse_args()
    try:
        model = wire_capacitance(args.stages)
        branches = routed_lengths(args.measure)
        # nets with one load only, so the routed branch is the whole wire
        single = {net: lengths[0] for net, lengths in branches.items()
                  if len(lengths) == 1 and lengths[0] >= args.min_length}
        totals = spef_capacitance(args.spef, single)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.name}: {error}")
        return 1
    ratios = []
    for net, length in sorted(single.items()):
        if net not in totals:
            print(f"FAIL {args.name}: {net} is not in {args.spef}")
            return 1
        ratio = totals[net] / length / model
        ratios.append(ratio)
        print(f"  {net}: {length:.1f} um, {totals[net]:.2f} fF, {totals[net] / length:.4f} fF/um, {ratio:.2f} of the table")
    if len(ratios) < 3:
        print(f"FAIL {args.name}: only {len(ratios)} single-load trunk nets of {args.min_length} um or more")
        return 1
    middle = statistics.median(ratios)
    # The routed wire adds vias and pin stubs on lower layers to the lone
    # wire of the table, 0 to 25% on arrangement one
    if 0.9 <= middle <= 1.35:
        print(f"PASS {args.name}: routed trunk capacitance {middle:.2f} times the stage table's {model:.4f} fF/um (median of {len(ratios)} nets)")
        return 0
    print(f"FAIL {args.name}: routed trunk capacitance {middle:.2f} times the stage table's {model:.4f} fF/um (median of {len(ratios)} nets), outside 0.9 to 1.35")
    return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Mixed toy checks against its database

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "synthetic"))
import check_plan  # noqa: E402

EPSILON = 1e-3
DEF_ORIENTATIONS = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS"}
ROW_ORIENTATIONS = {"R0": {"N", "FN"}, "MX": {"FS", "S"}}
CHECKS = ("ports", "balanced", "route_blockages", "cell_sites", "replayed_cells", "narrow_channel")


def read_layout(path):
    layout = {"rows": [], "partitions": {}, "pins": {}, "place_blockages": [],
              "route_blockages": [], "cells": {}}
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            fields = line.split()
            if not fields:
                continue
            kind, rest = fields[0], fields[1:]
            try:
                if kind == "die" and len(rest) == 4:
                    layout["die"] = tuple(map(float, rest))
                elif kind == "row" and len(rest) == 6:
                    layout["rows"].append((rest[1], tuple(map(float, rest[2:]))))
                elif kind == "partition" and len(rest) == 11:
                    layout["partitions"][rest[0]] = {
                        "master": rest[1], "orientation": rest[2],
                        "box": tuple(map(float, rest[3:7])), "halo": tuple(map(float, rest[7:11]))}
                elif kind == "pin" and len(rest) == 6:
                    layout["pins"][rest[0] + "/" + rest[1]] = tuple(map(float, rest[2:]))
                elif kind == "place_blockage" and len(rest) == 4:
                    layout["place_blockages"].append(tuple(map(float, rest)))
                elif kind == "route_blockage" and len(rest) == 5:
                    layout["route_blockages"].append((rest[0], tuple(map(float, rest[1:]))))
                elif kind == "cell" and len(rest) == 8:
                    layout["cells"][rest[0]] = {"master": rest[1], "orientation": rest[2],
                                                "status": rest[3], "box": tuple(map(float, rest[4:]))}
                else:
                    raise ValueError
            except ValueError:
                raise check_plan.FormatError(f"{path}:{number}: cannot read '{line.strip()}'")
    if "die" not in layout or not layout["partitions"]:
        raise check_plan.FormatError(f"{path}: no die or no partitions")
    return layout


def read_lef_pins(path):
    """Size of each macro and the first rectangle of each of its pins."""
    sizes, pins = {}, {}
    macro = pin = None
    with open(path) as file:
        for line in file:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "SIZE" and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "END" and pin and fields[1:] == [pin]:
                pin = None
            elif fields[0] == "RECT" and pin and (macro, pin) not in pins:
                pins[(macro, pin)] = tuple(map(float, fields[1:5]))
    return sizes, pins


def turn(rect, orientation, width, height):
    """A rectangle of a macro as placed, from the lower left of the placed outline."""
    x0, y0, x1, y1 = rect
    if orientation == "R0":
        return rect
    if orientation == "R180":
        return (width - x1, height - y1, width - x0, height - y0)
    if orientation == "MY":
        return (width - x1, y0, width - x0, y1)
    if orientation == "MX":
        return (x0, height - y1, x1, height - y0)
    raise ValueError(orientation)


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def report(name, check, faults, notes=()):
    for note in notes:
        print(f"  {note}")
    if faults:
        print(f"FAIL {name}.{check}: {len(faults)} fault(s)")
        for fault in faults[:12]:
            print(f"  {fault}")
        if len(faults) > 12:
            print(f"  ... {len(faults) - 12} more")
    else:
        print(f"PASS {name}.{check}")
    return not faults


def sink_records(path):
    """Orientation and layer of each sink, which the plan checker's reader drops."""
    extra = {}
    with open(path) as file:
        for line in file:
            fields = line.split("#")[0].split()
            if fields[:1] == ["sink"] and len(fields) == 10:
                extra[fields[2] + "/" + fields[3]] = {"orientation": fields[8], "layer": fields[9]}
    return extra


def check_ports(args, layout, problem):
    faults, notes = [], []
    sizes, lef_pins = read_lef_pins(args.lef)
    extra = sink_records(args.problem)
    orientations = sorted({part["orientation"] for part in layout["partitions"].values()})
    notes.append(f"partition orientations {' '.join(orientations)}")
    for wanted in DEF_ORIENTATIONS:
        if wanted not in orientations:
            faults.append(f"no partition placed {wanted}")
    if set(layout["pins"]) != set(problem["sinks"]):
        faults.append(f"database clock pins {sorted(layout['pins'])}, problem sinks {sorted(problem['sinks'])}")

    for port, pin_box in sorted(layout["pins"].items()):
        instance, pin = port.split("/")
        part = layout["partitions"][instance]
        box, orientation = part["box"], part["orientation"]

        # the database's pin box against the LEF pin turned by hand
        rect = lef_pins.get((part["master"], pin))
        if rect is None or part["master"] not in sizes:
            faults.append(f"{port}: no pin {pin} of {part['master']} in {args.lef}")
            continue
        width, height = sizes[part["master"]]
        local = turn(rect, orientation, width, height)
        expected = (box[0] + local[0], box[1] + local[1], box[0] + local[2], box[1] + local[3])
        if max(abs(a - b) for a, b in zip(expected, pin_box)) > EPSILON:
            faults.append(f"{port} ({orientation}): database pin box {pin_box}, the LEF pin "
                          f"turned gives {tuple(round(v, 3) for v in expected)}")

        # the side the pin touches and the middle of its outer edge
        sides = [side for side, touches in (("W", abs(pin_box[0] - box[0]) < EPSILON),
                                            ("E", abs(pin_box[2] - box[2]) < EPSILON),
                                            ("S", abs(pin_box[1] - box[1]) < EPSILON),
                                            ("N", abs(pin_box[3] - box[3]) < EPSILON)) if touches]
        if len(sides) != 1:
            faults.append(f"{port}: pin box {pin_box} touches sides {sides} of {box}")
            continue
        side = sides[0]
        middle_x, middle_y = (pin_box[0] + pin_box[2]) / 2, (pin_box[1] + pin_box[3]) / 2
        position = {"W": (pin_box[0], middle_y), "E": (pin_box[2], middle_y),
                    "S": (middle_x, pin_box[1]), "N": (middle_x, pin_box[3])}[side]
        sink = problem["sinks"].get(port)
        if sink is None:
            faults.append(f"{port}: no sink record")
            continue
        got = sink["pin"]
        notes.append(f"{port} {orientation}: side {side} at ({position[0]:.3f}, {position[1]:.3f}), "
                     f"extract gives {sink['side']} at ({got[0]:.3f}, {got[1]:.3f})")
        if sink["side"] != side:
            faults.append(f"{port} ({orientation}): side {sink['side']}, the database gives {side}")
        if max(abs(got[0] - position[0]), abs(got[1] - position[1])) > 1.5 * EPSILON:
            faults.append(f"{port} ({orientation}): sink at ({got[0]:.3f}, {got[1]:.3f}), "
                          f"the database pin gives ({position[0]:.3f}, {position[1]:.3f})")
        if extra.get(port, {}).get("orientation") != DEF_ORIENTATIONS.get(orientation):
            faults.append(f"{port}: sink orientation {extra.get(port, {}).get('orientation')}, "
                          f"the instance is {orientation}")
    return report(args.name, "ports", faults, notes)


def check_balanced(args, problem, plan):
    faults, notes = [], []
    for record in plan["unbalanced"]:
        faults.append(f"plan line {record['line']}: {record['port']} unbalanced ({record['reason']})")
    loads = collections.Counter(branch["load"] for branch in plan["branches"])
    for port in problem["sinks"]:
        if loads[port] != 1:
            faults.append(f"{port} is the load of {loads[port]} branches")

    # A port's limit is a quarter of its corner's skew bar, and at least 1 ps.
    # The bar is the widest internal skew of any sink, its arcs' span where it
    # has no sink_skew record.
    worst = (0.0, None)
    for corner in problem["corners"]:
        spans = [problem["skews"].get((port, c), arc[1] - arc[0])
                 for (port, c), arc in problem["arcs"].items() if c == corner]
        if not spans:
            faults.append(f"no arcs at corner {corner}")
            continue
        limit = max(max(spans) / 4, 1.0)
        notes.append(f"corner {corner}: skew bar {max(spans):.2f} ps, limit {limit:.2f} ps")
        for mode in problem["modes"]:
            target = plan["targets"].get((mode, corner))
            if target is None:
                faults.append(f"no target for {mode} {corner}")
                continue
            for port in sorted(problem["sinks"]):
                prediction = plan["predictions"].get((port, mode, corner))
                if prediction is None:
                    faults.append(f"{port} {mode} {corner}: no prediction")
                    continue
                distance = prediction["latency"] - target
                if abs(distance) > worst[0]:
                    worst = (abs(distance), f"{port} {mode} {corner}")
                if abs(distance) > limit + EPSILON:
                    faults.append(f"{port} {mode} {corner}: latency {prediction['latency']:.3f} is "
                                  f"{distance:+.3f} ps from the target {target:.3f}, limit {limit:.2f}")
    notes.append(f"largest distance from the target {worst[0]:.3f} ps ({worst[1]})")
    return report(args.name, "balanced", faults, notes)


def crosses(segment, box):
    """Whether a straight piece runs through the inside of a box; a piece
    along an edge stays outside, as a gcell centre on an edge does."""
    (ax, ay), (bx, by) = segment["from"], segment["to"]
    low_x, high_x, low_y, high_y = min(ax, bx), max(ax, bx), min(ay, by), max(ay, by)
    if high_x - low_x < EPSILON:
        return box[0] + EPSILON < ax < box[2] - EPSILON and low_y < box[3] - EPSILON and high_y > box[1] + EPSILON
    return box[1] + EPSILON < ay < box[3] - EPSILON and low_x < box[2] - EPSILON and high_x > box[0] + EPSILON


def check_route_blockages(args, layout, plan):
    faults = []
    walls = collections.defaultdict(list)
    for layer, box in layout["route_blockages"]:
        walls[layer].append(("routing blockage", box))
    for name, part in layout["partitions"].items():
        walls["*"].append((f"partition {name}", part["box"]))
    blocked_layers = sorted({layer for layer, _ in layout["route_blockages"]})
    notes = [f"{len(plan['segments'])} segments against {len(layout['route_blockages'])} routing "
             f"blockages on {' '.join(blocked_layers) or 'no layer'} and {len(layout['partitions'])} outlines"]
    for segment in plan["segments"]:
        for kind, box in walls[segment["layer"]] + walls["*"]:
            if crosses(segment, box):
                faults.append(f"plan line {segment['line']}: {segment['net']} on {segment['layer']} "
                              f"{segment['from']} to {segment['to']} crosses the {kind} {box}")
    if not plan["segments"]:
        faults.append("the plan has no segments")
    return report(args.name, "route_blockages", faults, notes)


def check_cell_sites(args, layout, plan, cells):
    faults = []
    keep_clear = [("placement blockage", box) for box in layout["place_blockages"]]
    keep_clear += [("M1 routing blockage", box) for layer, box in layout["route_blockages"] if layer == "M1"]
    keep_clear += [(f"halo of {name}", part["halo"]) for name, part in layout["partitions"].items()]
    notes = [f"{len(plan['nodes'])} cells against {len(keep_clear)} keep-out boxes and {len(layout['rows'])} rows"]
    for name, node in sorted(plan["nodes"].items()):
        cell = cells.get(node["cell"])
        if cell is None:
            faults.append(f"{name}: master {node['cell']} not in the stage tables")
            continue
        box = (node["x"], node["y"], node["x"] + cell["width"], node["y"] + cell["height"])
        for kind, other in keep_clear:
            if overlaps(box, other):
                faults.append(f"{name} at ({box[0]:.3f}, {box[1]:.3f}) overlaps the {kind} {other}")
        rows = [(orientation, row) for orientation, row in layout["rows"]
                if row[0] - EPSILON <= box[0] and box[2] <= row[2] + EPSILON and
                abs(row[1] - box[1]) < EPSILON and abs(row[3] - box[3]) < EPSILON]
        if not rows:
            faults.append(f"{name} at ({box[0]:.3f}, {box[1]:.3f}) lies on no row")
        elif node["orientation"] not in ROW_ORIENTATIONS.get(rows[0][0], ()):
            faults.append(f"{name} is {node['orientation']} on a {rows[0][0]} row")
    return report(args.name, "cell_sites", faults, notes)


def check_replayed_cells(args, replayed, plan):
    faults = []
    placed = replayed["cells"]
    for name, node in sorted(plan["nodes"].items()):
        cell = placed.get(name)
        if cell is None:
            faults.append(f"{name} is not in the replayed database")
            continue
        if cell["master"] != node["cell"] or abs(cell["box"][0] - node["x"]) > EPSILON or \
                abs(cell["box"][1] - node["y"]) > EPSILON or \
                DEF_ORIENTATIONS.get(cell["orientation"]) != node["orientation"]:
            faults.append(f"{name}: replayed as {cell['master']} {cell['orientation']} at "
                          f"({cell['box'][0]:.3f}, {cell['box'][1]:.3f}), planned {node['cell']} "
                          f"{node['orientation']} at ({node['x']:.3f}, {node['y']:.3f})")
        if cell["status"] not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{name} is {cell['status']}, not fixed")
    for name in sorted(set(placed) - set(plan["nodes"])):
        faults.append(f"{name} is in the replayed database but not in the plan")
    return report(args.name, "replayed_cells", faults)


def narrow_channels(layout, widest):
    """Channels between two partitions whose facing edges are closer than
    widest, as (name, axis, box), axis 0 when the channel runs along x."""
    found = []
    parts = sorted(layout["partitions"].items())
    for index, (name_a, a) in enumerate(parts):
        for name_b, b in parts[index + 1:]:
            for axis in (0, 1):
                across = 1 - axis
                low, high = sorted((a["box"], b["box"]), key=lambda box: box[across])
                gap = high[across] - low[across + 2]
                start, end = max(low[axis], high[axis]), min(low[axis + 2], high[axis + 2])
                if 0 < gap < widest and end - start > 1.0:
                    box = [0.0] * 4
                    box[axis], box[axis + 2] = start, end
                    box[across], box[across + 2] = low[across + 2], high[across]
                    found.append((f"{name_a}-{name_b}", axis, tuple(box), gap))
    return found


def route_of(checker, plan, port):
    """Straight pieces of the planned way from the root to a port."""
    branches = {branch["load"]: branch for branch in plan["branches"]}
    by_net = checker.net_segments()
    pieces = []
    load = port
    for _ in range(len(plan["branches"]) + 1):
        branch = branches.get(load)
        if branch is None:
            return None
        start = checker.position_of(branch["driver"], branch["clock"], output=True)
        end = checker.position_of(branch["load"], branch["clock"])
        points = check_plan.polyline_path(by_net.get(branch["net"], []), start, end) if start and end else None
        if points is None:
            return None
        pieces.extend(zip(points, points[1:]))
        if branch["driver"] == "-":
            return pieces
        load = branch["driver"]
    return None


def covered(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1] + EPSILON:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def check_narrow_channel(args, layout, problem, plan, checker):
    faults, notes = [], []
    channels = narrow_channels(layout, args.narrow)
    if not channels:
        faults.append(f"no channel between two partitions is narrower than {args.narrow} um")
    pitch = problem["gcell"]
    through = []
    for name, axis, box, gap in channels:
        notes.append(f"narrow channel {name}, {gap:.3f} um, {box}")
        across = 1 - axis
        for port in sorted(problem["sinks"]):
            pieces = route_of(checker, plan, port)
            if pieces is None:
                continue

            # the lengths along the channel that the route runs inside it
            inside = []
            for a, b in pieces:
                if abs(a[across] - b[across]) < EPSILON and box[across] < a[across] < box[across + 2]:
                    low, high = max(min(a[axis], b[axis]), box[axis]), min(max(a[axis], b[axis]), box[axis + 2])
                    if high > low:
                        inside.append((low, high))
            runs = covered(inside)

            # A port that opens into the channel must be reached along it from
            # one of its ends, and any other port's way must run its length.
            pin = problem["sinks"][port]["pin"]
            if box[across] < pin[across] < box[across + 2] or abs(pin[across] - box[across]) < EPSILON or \
                    abs(pin[across] - box[across + 2]) < EPSILON:
                wanted = [(box[axis] + pitch, pin[axis]), (pin[axis], box[axis + 2] - pitch)]
            else:
                wanted = [(box[axis] + pitch, box[axis + 2] - pitch)]
            if any(low <= want[0] + EPSILON and want[1] <= high + EPSILON
                   for low, high in runs for want in wanted):
                through.append(port)
                notes.append(f"{port}: the planned way runs through {name} over "
                             f"{' '.join(f'{low:.3f}-{high:.3f}' for low, high in runs)}")
    if channels and not through:
        faults.append("no port's planned way from its root runs through a narrow channel")
    return report(args.name, "narrow_channel", faults, notes)


def main():
    parser = argparse.ArgumentParser(description="Check the mixed toy's problem and plan against its database")
    parser.add_argument("--name", required=True)
    parser.add_argument("--checks", nargs="+", choices=CHECKS, default=list(CHECKS))
    parser.add_argument("--layout", required=True, help="dump of tests/tcl/dump_layout.tcl of the placed top")
    parser.add_argument("--replayed", help="the same dump of the replayed database")
    parser.add_argument("--lef", help="the partitions' LEF")
    parser.add_argument("--problem", required=True)
    parser.add_argument("--plan")
    parser.add_argument("--stages", nargs="*", default=[])
    parser.add_argument("--narrow", type=float, default=6.0,
                        help="a channel narrower than this (um) is narrow: 2 um halos on both sides leave under 2 um")
    args = parser.parse_args()

    try:
        layout = read_layout(args.layout)
        problem = check_plan.read_problem(args.problem)
        plan = check_plan.read_plan(args.plan) if args.plan else None
        tables = [check_plan.read_stages(path) for path in args.stages]
        replayed = read_layout(args.replayed) if args.replayed else None
    except (OSError, check_plan.FormatError) as error:
        print(f"FAIL {args.name}.read: {error}")
        return 1
    needs = {"ports": args.lef, "balanced": plan, "route_blockages": plan, "cell_sites": plan and tables,
             "replayed_cells": plan and replayed, "narrow_channel": plan and tables}
    results = []
    for check in args.checks:
        if not needs[check]:
            results.append(report(args.name, check, ["not run: an input it reads was not given"]))
            continue
        if check == "ports":
            results.append(check_ports(args, layout, problem))
        elif check == "balanced":
            results.append(check_balanced(args, problem, plan))
        elif check == "route_blockages":
            results.append(check_route_blockages(args, layout, plan))
        elif check == "cell_sites":
            cells = {}
            for table in tables:
                cells.update(table["cells"])
            results.append(check_cell_sites(args, layout, plan, cells))
        elif check == "replayed_cells":
            results.append(check_replayed_cells(args, replayed, plan))
        elif check == "narrow_channel":
            checker = check_plan.Checker(args.name, problem, tables, plan, [], 60, "sinope_")
            results.append(check_narrow_channel(args, layout, problem, plan, checker))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())

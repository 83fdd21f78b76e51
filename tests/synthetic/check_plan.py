#!/usr/bin/env python3
# Trunk plan structure checker

import argparse
import collections
import math
import sys

REASONS = {"dont_touch", "no_site", "final_out_of_range", "blocked_channel",
           "unsupported_cell", "top_register"}
LEVEL_KINDS = {"root", "tree", "repeater", "final"}
ROW_ORIENTATIONS = {"N", "S", "FN", "FS"}
EPSILON = 1e-3


class FormatError(Exception):
    pass


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise FormatError(f"{path}:{line}: cannot read number '{text}'")
    if math.isnan(value) or math.isinf(value):
        raise FormatError(f"{path}:{line}: cannot read number '{text}'")
    return value


def integer(text, path, line):
    try:
        return int(text)
    except ValueError:
        raise FormatError(f"{path}:{line}: cannot read integer '{text}'")


def records(path, header, layout, version="2"):
    """Yields (line, keyword, fields) after checking the header and field counts.

    layout maps a keyword to its field count; a negative count is a minimum
    (the last field takes the rest of the line)."""
    with open(path) as file:
        lines = file.read().split("\n")
    first = lines[0].split("#")[0].split() if lines else []
    if first != [header, version]:
        raise FormatError(f"{path}:1: expected '{header} {version}', found '{lines[0] if lines else ''}'")
    for index, text in enumerate(lines[1:], start=2):
        fields = text.split("#")[0].split()
        if not fields:
            continue
        keyword, rest = fields[0], fields[1:]
        if keyword not in layout:
            raise FormatError(f"{path}:{index}: unknown keyword '{keyword}'")
        count = layout[keyword]
        if (count >= 0 and len(rest) != count) or (count < 0 and len(rest) < -count):
            raise FormatError(f"{path}:{index}: {keyword} has {len(rest)} fields")
        yield index, keyword, rest


def read_problem(path):
    layout = {"design": 1, "die": 4, "core": 4, "rows": 4, "gcell": 1, "corner": 1,
              "mode": 1, "obstacle": 6, "strap": 5, "clock": 5, "root_arrival": 5, "sink": 9,
              "sink_arc": 6, "sink_skew": 4, "tap": 7, "dont_touch": 1, "root_probe": 7,
              "port_ceiling": 6, "latency_ceiling": 3}
    problem = {"corners": [], "modes": [], "obstacles": [], "straps": [], "clocks": {}, "sinks": {},
               "arcs": {}, "skews": {}, "taps": [], "dont_touch": set()}
    for line, keyword, f in records(path, "sinope-problem", layout):
        n = lambda i: number(f[i], path, line)
        if keyword == "design":
            problem["design"] = f[0]
        elif keyword in ("die", "core"):
            problem[keyword] = (n(0), n(1), n(2), n(3))
        elif keyword == "rows":
            problem["row_height"], problem["site_width"] = n(0), n(1)
            problem["row_origin"] = (n(2), n(3))
        elif keyword == "gcell":
            problem["gcell"] = n(0)
        elif keyword in ("corner", "mode"):
            problem[keyword + "s"].append(f[0])
        elif keyword == "obstacle":
            problem["obstacles"].append((f[0], f[1], (n(2), n(3), n(4), n(5))))
        elif keyword == "strap":
            problem["straps"].append((f[0], (n(1), n(2), n(3), n(4))))
        elif keyword == "clock":
            problem["clocks"][f[0]] = {"root_pin": f[1], "root_net": f[2], "root": (n(3), n(4))}
        elif keyword == "sink":
            if f[6] not in ("N", "S", "E", "W"):
                raise FormatError(f"{path}:{line}: side '{f[6]}'")
            problem["sinks"][f[1] + "/" + f[2]] = {
                "clock": f[0], "master": f[3], "pin": (n(4), n(5)), "side": f[6]}
        elif keyword == "sink_arc":
            problem["arcs"][(f[0] + "/" + f[1], f[2])] = (n(3), n(4), n(5))
        elif keyword == "sink_skew":
            problem["skews"][(f[0] + "/" + f[1], f[2])] = n(3)
        elif keyword == "tap":
            problem["taps"].append({"clock": f[0], "port": f[1] + "/" + f[2], "reason": f[6],
                                    "position": (n(3), n(4))})
        elif keyword == "dont_touch":
            problem["dont_touch"].add(f[0])
        elif keyword == "root_arrival":
            n(3), n(4)
    for key in ("design", "die", "core", "row_height", "gcell"):
        if key not in problem:
            raise FormatError(f"{path}: no {key} record")
    return problem


def read_stages(path):
    layout = {"corner": 1, "wire": 4, "cell": -6, "stage": 7}
    table = {"cells": {}}
    for line, keyword, f in records(path, "sinope-stages", layout, "1"):
        if keyword == "corner":
            table["corner"] = f[0]
        elif keyword == "cell":
            if len(f) not in (6, 10):
                raise FormatError(f"{path}:{line}: cell has {len(f)} fields")
            values = [number(v, path, line) for v in f[1:]]
            cell = {"width": values[2], "height": values[3]}
            # pin centres from the lower left; the centre stands in without them
            cell["pins"] = len(f) == 10
            cell["input"] = (values[5], values[6]) if len(f) == 10 else (values[2] / 2, values[3] / 2)
            cell["output"] = (values[7], values[8]) if len(f) == 10 else (values[2] / 2, values[3] / 2)
            table["cells"][f[0]] = cell
        elif keyword == "wire":
            number(f[1], path, line), number(f[2], path, line)
        elif keyword == "stage":
            [number(v, path, line) for v in (f[1], f[3], f[4], f[5], f[6])]
            integer(f[2], path, line)
    return table


def read_plan(path):
    layout = {"target": 3, "level": 6, "node": 8, "branch": 6, "segment": 6,
              "predict": 7, "unbalanced": -3, "ceiling": 5}
    plan = {"targets": {}, "levels": {}, "nodes": {}, "branches": [], "segments": [],
            "predictions": {}, "unbalanced": []}
    for line, keyword, f in records(path, "sinope-plan", layout):
        n = lambda i: number(f[i], path, line)
        if keyword == "target":
            plan["targets"][(f[0], f[1])] = n(2)
        elif keyword == "level":
            if f[2] not in LEVEL_KINDS:
                raise FormatError(f"{path}:{line}: level kind '{f[2]}'")
            plan["levels"][(f[0], integer(f[1], path, line))] = {
                "kind": f[2], "cell": f[3], "length": n(4), "fanout": integer(f[5], path, line)}
        elif keyword == "node":
            if f[1] in plan["nodes"]:
                raise FormatError(f"{path}:{line}: node {f[1]} twice")
            plan["nodes"][f[1]] = {"clock": f[0], "level": integer(f[2], path, line),
                                   "cell": f[3], "x": n(4), "y": n(5),
                                   "orientation": f[6], "parent": f[7], "line": line}
        elif keyword == "branch":
            plan["branches"].append({"clock": f[0], "level": integer(f[1], path, line),
                                     "net": f[2], "driver": f[3], "load": f[4],
                                     "length": n(5), "line": line})
        elif keyword == "segment":
            plan["segments"].append({"net": f[0], "layer": f[1],
                                     "from": (n(2), n(3)), "to": (n(4), n(5)), "line": line})
        elif keyword == "predict":
            plan["predictions"][(f[0] + "/" + f[1], f[2], f[3])] = {
                "arrival": n(4), "slew": n(5), "latency": n(6)}
        elif keyword == "unbalanced":
            plan["unbalanced"].append({"clock": f[0], "port": f[1], "reason": f[2],
                                       "line": line})
    return plan


def read_changes(path):
    layout = {"design": 1, "add_inst": 5, "move_inst": 4, "swap_master": 2, "remove_inst": 1,
              "add_net": 1, "remove_net": 1, "connect": 3, "disconnect": 2, "set_ndr": 2,
              "add_guide": 6, "remove_guides": 1}
    changes = []
    for line, keyword, f in records(path, "sinope-changes", layout, "1"):
        if keyword == "add_inst":
            number(f[2], path, line), number(f[3], path, line)
        if keyword == "move_inst":
            number(f[1], path, line), number(f[2], path, line)
        if keyword == "add_guide":
            [number(v, path, line) for v in f[2:]]
        changes.append((line, keyword, f))
    return changes


def read_warned_close(path):
    """First repeaters that the planner kept within 4 gcells of another branch, with a warning"""
    warned = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields[:2] == ["sinope-plan:", "warning:"] and len(fields) > 2 and "within 4 gcells" in line:
                warned.append(fields[2].rstrip(":"))
    return warned


class Grid:
    """Gcell grid of the die with the gcells the specification removes."""

    def __init__(self, problem):
        self.x0, self.y0, x1, y1 = problem["die"]
        self.pitch = problem["gcell"]
        self.columns = int(math.ceil((x1 - self.x0) / self.pitch - EPSILON))
        self.rows = int(math.ceil((y1 - self.y0) / self.pitch - EPSILON))
        self.walls = [box for kind, _, box in problem["obstacles"]
                      if kind in ("partition", "macro", "route_blockage")]

    def centre(self, cell):
        return (self.x0 + (cell[0] + 0.5) * self.pitch, self.y0 + (cell[1] + 0.5) * self.pitch)

    def cell_of(self, point):
        # whole half nm, so that a pin on a gcell edge falls in the gcell to
        # its right or above, as the specification has it
        pitch = round(self.pitch * 2000)
        return (round((point[0] - self.x0) * 2000) // pitch, round((point[1] - self.y0) * 2000) // pitch)

    def inside_die(self, cell):
        return 0 <= cell[0] < self.columns and 0 <= cell[1] < self.rows

    def is_free(self, cell):
        if not self.inside_die(cell):
            return False
        # A centre on an outline edge is taken as free, so only a gcell the
        # specification removes without doubt counts against a route. The
        # comparison is in half nm, as the planner's, because a centre such
        # as 360.5 x 2.16 um lands above an edge at 778.68 in floating point.
        x, y = (round(value * 2000) for value in self.centre(cell))
        return not any(round(b[0] * 2000) < x < round(b[2] * 2000) and
                       round(b[1] * 2000) < y < round(b[3] * 2000) for b in self.walls)

    def cells_along(self, start, end):
        """Gcells that a straight piece overlaps with positive length, in order."""
        (ax, ay), (bx, by) = start, end
        if abs(ay - by) < EPSILON:
            fixed, low, high, horizontal = ay, ax, bx, True
        else:
            fixed, low, high, horizontal = ax, ay, by, False
        origin_fixed, origin_run = (self.y0, self.x0) if horizontal else (self.x0, self.y0)
        lane = (fixed - origin_fixed) / self.pitch
        lanes = [math.floor(lane)]
        if abs(lane - round(lane)) < EPSILON:
            lanes = [int(round(lane)) - 1, int(round(lane))]
        step = 1 if high >= low else -1
        first = math.floor((min(low, high) - origin_run) / self.pitch + EPSILON)
        last = math.ceil((max(low, high) - origin_run) / self.pitch - EPSILON) - 1
        runs = list(range(first, last + 1))
        if step < 0:
            runs.reverse()
        result = []
        for run in runs:
            options = [(run, lane) if horizontal else (lane, run) for lane in lanes]
            result.append(options)
        return result


def polyline_path(segments, start, end):
    """Shortest path along a net's segments from the point nearest start to the
    point nearest end; returns the list of points, or None."""
    points = set()
    for segment in segments:
        points.add(segment["from"])
        points.add(segment["to"])
    key = lambda p: (round(p[0], 3), round(p[1], 3))
    # split every piece at the points lying on it
    edges = collections.defaultdict(list)
    for segment in segments:
        (ax, ay), (bx, by) = segment["from"], segment["to"]
        on = [p for p in points
              if min(ax, bx) - EPSILON <= p[0] <= max(ax, bx) + EPSILON
              and min(ay, by) - EPSILON <= p[1] <= max(ay, by) + EPSILON
              and (abs(ax - bx) < EPSILON or abs(ay - by) < EPSILON)]
        on.sort(key=lambda p: (abs(p[0] - ax) + abs(p[1] - ay)))
        for a, b in zip(on, on[1:]):
            length = abs(a[0] - b[0]) + abs(a[1] - b[1])
            edges[key(a)].append((key(b), length))
            edges[key(b)].append((key(a), length))
    if not edges:
        return None
    near = lambda target: min(edges, key=lambda p: abs(p[0] - target[0]) + abs(p[1] - target[1]))
    source, sink = near(start), near(end)
    distance = {source: 0.0}
    previous = {}
    queue = [(0.0, source)]
    import heapq
    while queue:
        d, point = heapq.heappop(queue)
        if point == sink:
            break
        if d > distance.get(point, math.inf):
            continue
        for other, length in edges[point]:
            if d + length < distance.get(other, math.inf) - 1e-9:
                distance[other] = d + length
                previous[other] = point
                heapq.heappush(queue, (d + length, other))
    if sink not in distance:
        return None
    path = [sink]
    while path[-1] != source:
        path.append(previous[path[-1]])
    return list(reversed(path))


def chebyshev(a, b):
    return max(abs(a[0] - b[0]), abs(a[1] - b[1]))


def first_steps(cells):
    """Steps from the first gcell to the first visit of each gcell"""
    steps = {}
    for index, cell in enumerate(cells):
        steps.setdefault(cell, index)
    return steps


def route_steps(start, sequences):
    """Steps along the joined gcell sequences from start to every gcell they hold"""
    links = collections.defaultdict(set)
    for cells in sequences:
        for a, b in zip(cells, cells[1:]):
            if a != b:
                links[a].add(b)
                links[b].add(a)
    steps = {start: 0}
    frontier = [start]
    while frontier:
        following = []
        for cell in frontier:
            for other in links[cell]:
                if other not in steps:
                    steps[other] = steps[cell] + 1
                    following.append(other)
        frontier = following
    return steps


class Checker:
    def __init__(self, name, problem, tables, plan, changes, slew_limit, prefix, warned_close=()):
        self.name = name
        self.warned_close = set(warned_close)
        self.problem = problem
        self.tables = tables
        self.plan = plan
        self.changes = changes
        self.slew_limit = slew_limit
        self.prefix = prefix
        self.grid = Grid(problem)
        self.results = []
        self.cells = {}
        for table in tables:
            self.cells.update(table["cells"])
        self.pins_given = any(cell["pins"] for cell in self.cells.values())

    def report(self, check, faults, counted=None):
        note = f" ({counted})" if counted else ""
        if faults:
            print(f"FAIL {self.name}.{check}: {len(faults)} fault(s){note}")
            for fault in faults[:12]:
                print(f"  {fault}")
            if len(faults) > 12:
                print(f"  ... {len(faults) - 12} more")
        else:
            print(f"PASS {self.name}.{check}{note}")
        self.results.append(not faults)

    # Path queries

    def branch_of_load(self):
        loads = collections.defaultdict(list)
        for branch in self.plan["branches"]:
            loads[branch["load"]].append(branch)
        return loads

    def level_kind(self, clock, index):
        level = self.plan["levels"].get((clock, index))
        return level["kind"] if level else None

    def node_chain(self, start):
        """Nodes from the root pin down to start (a node name), or a fault text."""
        chain = []
        name = start
        while name != "-":
            node = self.plan["nodes"].get(name)
            if node is None:
                return None, f"node {name} is not in the plan"
            if len(chain) > len(self.plan["nodes"]):
                return None, f"parent loop at {name}"
            chain.append((name, node))
            name = node["parent"]
        return list(reversed(chain)), None

    def reached_ports(self):
        loads = self.branch_of_load()
        return {port: loads[port] for port in self.problem["sinks"] if port in loads}

    # Checks

    def check_structure(self):
        faults = []
        nodes = self.plan["nodes"]
        for name, node in nodes.items():
            if (node["clock"], node["level"]) not in self.plan["levels"]:
                faults.append(f"node {name} on level {node['level']} that has no level record")
                continue
            level = self.plan["levels"][(node["clock"], node["level"])]
            # the root and final stages are chains of cells chosen for their
            # delay, so only tree and repeater levels have one cell
            if level["kind"] in ("tree", "repeater") and node["cell"] != level["cell"]:
                faults.append(f"node {name} is {node['cell']}, its level {node['level']} is "
                              f"{level['cell']}")
            parent = nodes.get(node["parent"])
            if node["parent"] != "-" and parent is None:
                faults.append(f"node {name} has unknown parent {node['parent']}")
            elif parent is not None:
                chained = level["kind"] in ("root", "final") and parent["level"] == node["level"]
                if parent["level"] + 1 != node["level"] and not chained:
                    faults.append(f"node {name} on level {node['level']} under level "
                                  f"{parent['level']}")

        signatures = collections.defaultdict(dict)
        first_final = collections.defaultdict(dict)
        for port, branches in self.reached_ports().items():
            clock = self.problem["sinks"][port]["clock"]
            if len(branches) != 1:
                faults.append(f"{port} is the load of {len(branches)} branches")
                continue
            driver = branches[0]["driver"]
            chain, fault = self.node_chain(driver) if driver != "-" else ([], None)
            if fault:
                faults.append(f"{port}: {fault}")
                continue
            shared = tuple((node["level"], node["cell"]) for _, node in chain
                           if self.level_kind(clock, node["level"]) != "final")
            final = [node["cell"] for _, node in chain
                     if self.level_kind(clock, node["level"]) == "final"]
            if len(final) > 3:
                faults.append(f"{port} has {len(final)} final-stage cells")
            kinds = [self.level_kind(clock, node["level"]) == "final" for _, node in chain]
            if kinds != sorted(kinds):
                faults.append(f"{port}: a shared level follows a final-stage cell")
            signatures[clock].setdefault(shared, []).append(port)
            first_final[clock].setdefault(final[0] if final else "none", []).append(port)
        for clock, groups in signatures.items():
            if len(groups) > 1:
                shapes = "; ".join(f"{len(ports)} port(s) like {ports[0]}: "
                                   + " ".join(f"{level}:{cell}" for level, cell in shape)
                                   for shape, ports in groups.items())
                faults.append(f"clock {clock} has {len(groups)} path shapes: {shapes}")
        for clock, groups in first_final.items():
            if len(groups) > 1:
                faults.append(f"clock {clock}: first final-stage cell differs: "
                              + ", ".join(f"{cell} ({len(p)})" for cell, p in groups.items()))

        # every node of a shared level drives the same number of branches
        children = collections.Counter(branch["driver"] for branch in self.plan["branches"])
        per_level = collections.defaultdict(set)
        for name, node in nodes.items():
            if self.level_kind(node["clock"], node["level"]) not in ("final", None):
                if children[name] > 0:
                    per_level[(node["clock"], node["level"])].add(children[name])
        for (clock, level), counts in per_level.items():
            if len(counts) > 1:
                faults.append(f"clock {clock} level {level}: nodes drive {sorted(counts)} branches")
        self.report("structure", faults)

    def level_tolerance(self):
        # Lengths of a level agree to one site width once a stage table gives
        # pin centres, which lie off every grid. Without them they agree
        # exactly when the pitch is a whole number of rows and of sites, and
        # otherwise to the common step of all three.
        if self.pins_given:
            return self.problem["site_width"] + 1e-6
        steps = [round(1000 * self.problem[key]) for key in ("gcell", "row_height", "site_width")]
        pitch, row, site = steps
        if min(steps) <= 0 or (pitch % row == 0 and pitch % site == 0):
            return EPSILON
        return math.gcd(math.gcd(pitch, row), site) / 1000 + 1e-6

    def check_lengths(self):
        spread_faults, exact_faults = [], []
        tolerance = self.level_tolerance()
        groups = collections.defaultdict(list)
        for branch in self.plan["branches"]:
            if self.level_kind(branch["clock"], branch["level"]) in ("tree", "repeater"):
                groups[(branch["clock"], branch["level"])].append(branch)
        for (clock, level), branches in sorted(groups.items()):
            lengths = [branch["length"] for branch in branches]
            shortest, longest = min(lengths), max(lengths)
            if shortest <= 0 and longest > 0:
                spread_faults.append(f"clock {clock} level {level}: a branch of length 0")
            elif shortest > 0 and (longest - shortest) / shortest > 0.05:
                spread_faults.append(f"clock {clock} level {level}: {shortest:.3f} to "
                                     f"{longest:.3f} um, {100 * (longest - shortest) / shortest:.1f}%")
            if longest - shortest > tolerance:
                exact_faults.append(f"clock {clock} level {level}: {shortest:.3f} to {longest:.3f} um")
        self.report("level_spread", spread_faults)
        self.report("level_exact", exact_faults)

    def net_segments(self):
        by_net = collections.defaultdict(list)
        for segment in self.plan["segments"]:
            by_net[segment["net"]].append(segment)
        return by_net

    def check_segments(self):
        faults = []
        layers = {"horizontal": set(), "vertical": set()}
        for segment in self.plan["segments"]:
            (ax, ay), (bx, by) = segment["from"], segment["to"]
            if abs(ax - bx) > EPSILON and abs(ay - by) > EPSILON:
                faults.append(f"line {segment['line']}: segment of {segment['net']} is not straight")
                continue
            if abs(ax - bx) > EPSILON:
                layers["horizontal"].add(segment["layer"])
            elif abs(ay - by) > EPSILON:
                layers["vertical"].add(segment["layer"])
            # no piece may enter an outline, and every gcell centre that a
            # piece passes must be a free gcell; a stub from a pin to its
            # access gcell touches the outline only at its edge
            for wall in self.grid.walls:
                if min(ax, bx) < wall[2] - EPSILON and max(ax, bx) > wall[0] + EPSILON and \
                        min(ay, by) < wall[3] - EPSILON and max(ay, by) > wall[1] + EPSILON:
                    faults.append(f"line {segment['line']}: segment of {segment['net']} enters "
                                  f"the outline {wall}")
                    break
            for options in self.grid.cells_along(segment["from"], segment["to"]):
                for cell in options:
                    cx, cy = self.grid.centre(cell)
                    on_piece = (min(ax, bx) - EPSILON <= cx <= max(ax, bx) + EPSILON and
                                min(ay, by) - EPSILON <= cy <= max(ay, by) + EPSILON)
                    if on_piece and not self.grid.is_free(cell):
                        faults.append(f"line {segment['line']}: segment of {segment['net']} "
                                      f"passes the centre of removed gcell {cell}")
        if len(layers["horizontal"]) > 1 or len(layers["vertical"]) > 1 or \
                layers["horizontal"] & layers["vertical"]:
            faults.append(f"trunk layers mixed: horizontal {sorted(layers['horizontal'])}, "
                          f"vertical {sorted(layers['vertical'])}")
        self.report("free_gcells", faults)

    def position_of(self, name, clock, output=False):
        if name == "-":
            return self.problem["clocks"][clock]["root"]
        if name in self.plan["nodes"]:
            node = self.plan["nodes"][name]
            cell = self.cells.get(node["cell"], {"width": 0, "height": 0, "input": (0, 0), "output": (0, 0)})
            x, y = cell["output"] if output else cell["input"]
            # the row's orientation turns the pin inside the cell
            if node["orientation"] in ("FS", "S"):
                y = cell["height"] - y
            if node["orientation"] in ("FN", "S"):
                x = cell["width"] - x
            return (node["x"] + x, node["y"] + y)
        if name in self.problem["sinks"]:
            return self.problem["sinks"][name]["pin"]
        for tap in self.problem["taps"]:
            if tap["port"] == name:
                return tap["position"]
        return None

    def branch_cells(self, branch, segments):
        start = self.position_of(branch["driver"], branch["clock"], output=True)
        end = self.position_of(branch["load"], branch["clock"])
        if start is None or end is None or not segments:
            return None
        points = polyline_path(segments, start, end)
        if points is None:
            return None
        if len(points) == 1:
            return [self.grid.cell_of(points[0])]
        cells = []
        for a, b in zip(points, points[1:]):
            for options in self.grid.cells_along(a, b):
                cell = next((c for c in options if self.grid.is_free(c)), options[-1])
                if not cells or cells[-1] != cell:
                    cells.append(cell)
        return cells

    def check_route_lengths(self):
        faults = []
        by_net = self.net_segments()
        for branch in self.plan["branches"]:
            start = self.position_of(branch["driver"], branch["clock"], output=True)
            end = self.position_of(branch["load"], branch["clock"])
            segments = by_net.get(branch["net"], [])
            points = polyline_path(segments, start, end) if start and end and segments else None
            if points is None:
                faults.append(f"line {branch['line']}: no route along the segments of "
                              f"{branch['net']} to {branch['load']}")
                continue
            length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
            if abs(length - branch["length"]) > 0.01:
                faults.append(f"line {branch['line']}: {branch['net']} to {branch['load']} is "
                              f"{length:.3f} um along its segments, planned {branch['length']:.3f}")
        self.report("route_lengths", faults)

    def check_separation(self):
        faults = []
        by_net = self.net_segments()
        branches_by_net = collections.defaultdict(list)
        for branch in self.plan["branches"]:
            branches_by_net[branch["net"]].append(branch)
        for net, branches in sorted(branches_by_net.items()):
            neighbours = collections.defaultdict(set)
            pins = set()
            for branch in branches:
                cells = self.branch_cells(branch, by_net.get(net, []))
                if cells is None:
                    faults.append(f"net {net}: no route along its segments to {branch['load']}")
                    continue
                pins.update((cells[0], cells[-1]))
                for a, b in zip(cells, cells[1:]):
                    neighbours[a].add(b)
                    neighbours[b].add(a)
            # two gcells of a net that touch must be within two steps along
            # it; the gcells holding its pins are left out, because every
            # branch meets there and a stub may hook back into them
            for cell in neighbours:
                if cell in pins:
                    continue
                near = {cell}
                frontier = {cell}
                for _ in range(2):
                    frontier = {n for f in frontier for n in neighbours[f]} - near
                    near |= frontier
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        other = (cell[0] + dx, cell[1] + dy)
                        if other in neighbours and other not in near and other not in pins:
                            first, second = sorted((cell, other))
                            faults.append(f"net {net}: gcells {first} and {second} touch but "
                                          f"are apart along the route")
        # each touching pair is found from both ends; report it once
        self.report("separation", sorted(set(faults)))

    def check_sinks(self):
        faults = []
        loads = self.branch_of_load()
        listed = collections.defaultdict(list)
        for record in self.plan["unbalanced"]:
            listed[record["port"]].append(record)
            if record["reason"] not in REASONS:
                faults.append(f"line {record['line']}: reason '{record['reason']}' not in the set")
        for port in self.problem["sinks"]:
            if len(listed[port]) > 1:
                faults.append(f"{port} listed {len(listed[port])} times")
            if port not in loads and not listed[port]:
                faults.append(f"{port} neither reached nor listed unbalanced")
        taps = {tap["port"] for tap in self.problem["taps"]}
        for load in loads:
            if load not in self.problem["sinks"] and load not in self.plan["nodes"] and \
                    load not in taps:
                faults.append(f"branch load {load} is neither a sink, a tap nor a node")
        for tap in self.problem["taps"]:
            if tap["reason"] == "top_register":
                reasons = [record["reason"] for record in listed[tap["port"]]]
                if reasons != ["top_register"]:
                    faults.append(f"top register {tap['port']} listed with {reasons or 'nothing'}")
        self.report("sinks", faults)

    def check_connections(self):
        """Each branch to a port must be on the net that the change list
        leaves the port on (the root net unless it is moved)."""
        faults = []
        if not self.changes:
            self.report("connections", ["no change list to compare with"])
            return
        net_of = {port: self.problem["clocks"][sink["clock"]]["root_net"]
                  for port, sink in self.problem["sinks"].items()
                  if sink["clock"] in self.problem["clocks"]}
        for line, keyword, f in self.changes:
            if keyword == "disconnect":
                net_of[f[0] + "/" + f[1]] = None
            elif keyword == "connect":
                port = f[1] + "/" + f[2]
                if net_of.get(port) is not None and port in self.problem["sinks"]:
                    faults.append(f"change line {line}: connect {port} while it is on {net_of[port]}")
                net_of[port] = f[0]
        for branch in self.plan["branches"]:
            port = branch["load"]
            if port in self.problem["sinks"] and net_of.get(port) != branch["net"]:
                faults.append(f"line {branch['line']}: branch to {port} on {branch['net']}, but the "
                              f"change list leaves the port on {net_of.get(port)}")
        self.report("connections", faults)

    def check_sites(self):
        faults = []
        problem = self.problem
        ox, oy = problem["row_origin"]
        core = problem["core"]
        keep_clear = [(kind, name, box) for kind, name, box in problem["obstacles"]
                      if kind in ("partition", "macro", "halo", "place_blockage", "fixed_cell")]
        placed = {}
        for name, node in self.plan["nodes"].items():
            placed[name] = (node["cell"], node["x"], node["y"], node["orientation"])

        # the cells as the change list leaves them, moves and swaps applied
        final = {}
        for line, keyword, f in self.changes:
            if keyword == "add_inst":
                final[f[0]] = [f[1], float(f[2]), float(f[3]), f[4], line]
                if not f[0].startswith(self.prefix):
                    faults.append(f"change line {line}: {f[0]} lacks the prefix {self.prefix}")
            elif keyword == "move_inst" and f[0] in final:
                final[f[0]][1:5] = [float(f[1]), float(f[2]), f[3], line]
            elif keyword == "swap_master" and f[0] in final:
                final[f[0]][0] = f[1]
                final[f[0]][4] = line
            elif keyword == "remove_inst":
                final.pop(f[0], None)
        if self.changes:
            for name, (master, x, y, orientation, line) in final.items():
                node = self.plan["nodes"].get(name)
                if node is None:
                    faults.append(f"change line {line}: {name} is placed but is no plan node")
                elif node["cell"] != master or abs(node["x"] - x) > EPSILON or \
                        abs(node["y"] - y) > EPSILON:
                    faults.append(f"change line {line}: {name} ends as {master} at ({x:.3f}, {y:.3f}),"
                                  f" its node is {node['cell']} at ({node['x']:.3f}, {node['y']:.3f})")
            for name in self.plan["nodes"]:
                if name not in final:
                    faults.append(f"node {name} is not placed by the change list")
        boxes = []
        for name, (master, x, y, orientation) in sorted(placed.items()):
            cell = self.cells.get(master)
            if cell is None:
                faults.append(f"{name}: master {master} not in the stage tables")
                continue
            box = (x, y, x + cell["width"], y + cell["height"])
            column = (x - ox) / problem["site_width"]
            row = (y - oy) / problem["row_height"]
            if abs(column - round(column)) > 0.01 or abs(row - round(row)) > 0.01:
                faults.append(f"{name} at ({x:.3f}, {y:.3f}) is off the site grid")
            if orientation not in ROW_ORIENTATIONS:
                faults.append(f"{name} has orientation {orientation}")
            if box[0] < core[0] - EPSILON or box[1] < core[1] - EPSILON or \
                    box[2] > core[2] + EPSILON or box[3] > core[3] + EPSILON:
                faults.append(f"{name} lies outside the core")
            for kind, other, b in keep_clear:
                if box[0] < b[2] - EPSILON and b[0] < box[2] - EPSILON and \
                        box[1] < b[3] - EPSILON and b[1] < box[3] - EPSILON:
                    faults.append(f"{name} overlaps {kind} {other}")
            boxes.append((box, name))
        # overlaps between new cells, by row buckets
        buckets = collections.defaultdict(list)
        for box, name in boxes:
            buckets[round(box[1], 3)].append((box, name))
        for row in buckets.values():
            row.sort()
            for (a, name_a), (b, name_b) in zip(row, row[1:]):
                if b[0] < a[2] - EPSILON:
                    faults.append(f"{name_a} overlaps {name_b}")
        self.report("legal_sites", faults)

    def node_kind(self, name):
        node = self.plan["nodes"].get(name)
        return self.level_kind(node["clock"], node["level"]) if node else None

    def drivers(self):
        by_driver = collections.defaultdict(list)
        for branch in self.plan["branches"]:
            by_driver[(branch["clock"], branch["driver"])].append(branch)
        return by_driver

    def level_way(self, first, by_driver):
        """Branch records from a level's driver through its repeaters to the level's load"""
        way = [first]
        while self.node_kind(way[-1]["load"]) == "repeater" and len(way) <= len(self.plan["branches"]):
            onward = by_driver.get((first["clock"], way[-1]["load"]), [])
            if len(onward) != 1:
                break
            way.append(onward[0])
        return way

    def way_cells(self, way, by_net):
        cells = []
        for branch in way:
            piece = self.branch_cells(branch, by_net.get(branch["net"], []))
            if piece is None:
                return None
            cells += piece[1:] if cells and cells[-1] == piece[0] else piece
        return cells

    def pseudo_sink_ways(self):
        """Each pseudo-sink (a load that drives nothing) with its level's
        driver branch, its own way and every way from that driver"""
        by_driver = self.drivers()
        loads = self.branch_of_load()
        found = {}
        for name, node in sorted(self.plan["nodes"].items()):
            if name not in loads or (node["clock"], name) in by_driver:
                continue
            # walk up through the repeaters to the level's driver
            branch = loads[name][0]
            while self.node_kind(branch["driver"]) == "repeater" and loads.get(branch["driver"]):
                branch = loads[branch["driver"]][0]
            ways = [self.level_way(first, by_driver) for first in by_driver[(branch["clock"], branch["driver"])]]
            own = next((way for way in ways if way[-1]["load"] == name), None)
            found[name] = (branch, own, ways)
        return found

    def check_pseudo_sinks(self):
        faults = []
        by_net = self.net_segments()
        pseudo = self.pseudo_sink_ways()
        for name, (branch, own, ways) in pseudo.items():
            own_cells = self.way_cells(own, by_net) if own else None
            if own_cells is None:
                faults.append(f"pseudo-sink {name}: no route along its way from {branch['driver']}")
                continue
            start = own_cells[0]
            own_steps = first_steps(own_cells)

            # a pin on a gcell edge lies in the gcell to its right or above,
            # where the route's first gcell may be the one on the other side
            pin = self.grid.cell_of(self.position_of(branch["driver"], branch["clock"], output=True))
            driver_cells = {start, pin}

            # no shared gcell past the driver's, and a free gcell between the ways
            for way in ways:
                if way is own:
                    continue
                cells = self.way_cells(way, by_net)
                if cells is None:
                    faults.append(f"pseudo-sink {name}: no route along the way to {way[-1]['load']}")
                    continue
                steps = first_steps(cells)
                shared = [cell for cell in own_steps if cell not in driver_cells and cell in steps]
                if shared:
                    faults.append(f"pseudo-sink {name}: its way from {branch['driver']} shares "
                                  f"{len(shared)} gcell(s) with the way to {way[-1]['load']} past the "
                                  f"driver's gcell {start}, from {shared[0]} {own_steps[shared[0]]} steps out")
                    continue
                touching = sorted((own_steps[a], a, b, steps[b]) for a in own_steps for b in steps
                                  if a not in driver_cells and b not in driver_cells and chebyshev(a, b) <= 1
                                  and own_steps[a] + steps[b] > 2)
                if touching:
                    out, a, b, other = touching[0]
                    faults.append(f"pseudo-sink {name}: gcell {a}, {out} steps from {branch['driver']}, "
                                  f"touches {b} of the way to {way[-1]['load']} ({other} steps), "
                                  f"{len(touching)} pair(s) in all")
        self.report("pseudo_sinks", faults, f"{len(pseudo)} pseudo-sinks")

    def check_first_repeaters(self):
        faults = []
        by_net = self.net_segments()
        nets = collections.defaultdict(list)
        for branch in self.plan["branches"]:
            nets[branch["net"]].append(branch)

        # a pseudo-sink's branch parts from its siblings at the driver, so the
        # warning that excuses a first repeater kept too close never covers it
        pseudo_firsts = {way[0]["load"] for _, own, ways in self.pseudo_sink_ways().values()
                         if own for way in ways}
        counted, excused = 0, set()
        for net, branches in sorted(nets.items()):
            firsts = [branch for branch in branches if self.node_kind(branch["load"]) == "repeater"
                      and self.node_kind(branch["driver"]) != "repeater"]
            if not firsts:
                continue
            pieces = [self.branch_cells(branch, by_net.get(net, [])) for branch in branches]
            for branch in firsts:
                counted += 1
                pin = self.grid.cell_of(self.position_of(branch["load"], branch["clock"]))
                for other, cells in zip(branches, pieces):
                    if other is branch:
                        continue
                    if cells is None:
                        faults.append(f"net {net}: no route along its segments to {other['load']}")
                        continue
                    nearest = min(cells, key=lambda cell: chebyshev(pin, cell))
                    if chebyshev(pin, nearest) >= 4:
                        continue
                    if branch["load"] in self.warned_close and branch["load"] not in pseudo_firsts:
                        excused.add(branch["load"])
                        continue
                    faults.append(f"net {net}: first repeater {branch['load']} has its pin gcell {pin} "
                                  f"{chebyshev(pin, nearest)} gcell(s) from {nearest} of the piece to "
                                  f"{other['load']}")
        note = f"{counted} first repeaters"
        if excused:
            note += f", {len(excused)} within 4 gcells with a warning"
        self.report("first_repeaters", faults, note)

    def check_repeater_pins(self):
        faults = []
        by_net = self.net_segments()
        by_driver = self.drivers()
        loads = self.branch_of_load()
        repeaters = sorted(name for name in self.plan["nodes"] if self.node_kind(name) == "repeater")
        for name in repeaters:
            node = self.plan["nodes"][name]
            ahead, behind = loads.get(name, []), by_driver.get((node["clock"], name), [])
            if len(ahead) != 1 or len(behind) != 1:
                faults.append(f"repeater {name} has {len(ahead)} piece(s) ahead and {len(behind)} behind")
                continue
            cells_ahead = self.branch_cells(ahead[0], by_net.get(ahead[0]["net"], []))
            cells_behind = self.branch_cells(behind[0], by_net.get(behind[0]["net"], []))
            if cells_ahead is None or cells_behind is None:
                faults.append(f"repeater {name}: no route along the pieces beside it")
                continue
            cell = self.cells.get(node["cell"], {"width": 0, "height": 0})
            cut = self.grid.cell_of((node["x"] + cell["width"] / 2, node["y"] + cell["height"] / 2))
            sequences = [cells_ahead + [cut], [cut] + cells_behind]
            from_cut = route_steps(cut, sequences)
            route = set(cells_ahead) | set(cells_behind)

            # a pin gcell beside the cut in x joins the route one step out
            beside = []
            for pin in (cut, (cut[0] - 1, cut[1]), (cut[0] + 1, cut[1])):
                along = route_steps(pin, sequences) if from_cut.get(pin, 3) <= 1 else {}
                for leg in route:
                    if chebyshev(pin, leg) > 1 or leg == pin and pin == cut:
                        continue
                    steps = min((0 if pin == cut else 1) + from_cut.get(leg, math.inf),
                                along.get(leg, math.inf))
                    if steps > 2:
                        beside.append((from_cut.get(leg, math.inf), pin, leg))
            if beside:
                steps, pin, leg = min(beside)
                farthest = max(beside)[0]
                faults.append(f"repeater {name}: pin gcell {pin} lies beside {leg} of its own branch, "
                              f"{steps} steps from the cut {cut} ({len(beside)} pairs, up to {farthest} steps)")
        self.report("repeater_pins", faults, f"{len(repeaters)} repeaters")

    def check_own_legs(self):
        # The wire of a branch that is the one branch of its net, traced from
        # its driver pin to its load pin, must not run beside itself, or the
        # router joins the two legs. Final-stage wires are left to trim, which
        # times them as routed, as guide leaves them
        faults = []
        by_net = self.net_segments()
        counts = collections.Counter(branch["net"] for branch in self.plan["branches"])
        checked = 0
        for branch in self.plan["branches"]:
            if counts[branch["net"]] != 1 or branch["driver"] not in self.plan["nodes"]:
                continue
            if self.level_kind(branch["clock"], branch["level"]) == "final":
                continue
            cells = self.branch_cells(branch, by_net.get(branch["net"], []))
            if cells is None:
                faults.append(f"line {branch['line']}: no route along the segments of {branch['net']}")
                continue
            checked += 1
            trace = []
            for cell in cells:
                if cell in trace:
                    del trace[trace.index(cell) + 1:]
                else:
                    trace.append(cell)
            index = {cell: k for k, cell in enumerate(trace)}
            beside = [(cell, other) for k, cell in enumerate(trace)
                      for other in ((cell[0] + 1, cell[1]), (cell[0], cell[1] + 1))
                      if other in index and abs(index[other] - k) >= 2]
            if beside:
                faults.append(f"line {branch['line']}: {branch['net']} runs beside itself at "
                              f"{beside[0][0]} and {beside[0][1]} ({len(beside)} pairs)")
        self.report("own_legs", faults, f"{checked} single branches")

    def check_predictions(self):
        faults = []
        unbalanced = {record["port"] for record in self.plan["unbalanced"]}
        for mode in self.problem["modes"]:
            for corner in self.problem["corners"]:
                target = self.plan["targets"].get((mode, corner))
                if target is None:
                    faults.append(f"no target for {mode} {corner}")
                    continue
                # skew bar: the widest internal skew of any partition, its
                # arcs' span where its owner gives none
                bar = max((self.problem["skews"].get((port, c), arc[1] - arc[0])
                           for (port, c), arc in self.problem["arcs"].items() if c == corner), default=0.0)
                for port in self.problem["sinks"]:
                    if port in unbalanced:
                        continue
                    prediction = self.plan["predictions"].get((port, mode, corner))
                    arc = self.problem["arcs"].get((port, corner))
                    if prediction is None or arc is None:
                        faults.append(f"{port} {mode} {corner}: no prediction or no arc")
                        continue
                    midrange = (arc[0] + arc[1]) / 2
                    if (port, corner) in self.problem["skews"]:
                        midrange = arc[1] - self.problem["skews"][(port, corner)] / 2
                    if abs(prediction["arrival"] + midrange - prediction["latency"]) > 0.01:
                        faults.append(f"{port} {mode} {corner}: latency {prediction['latency']:.3f}"
                                      f" is not arrival plus midrange {prediction['arrival'] + midrange:.3f}")
                    if abs(prediction["latency"] - target) > bar / 2 + EPSILON:
                        faults.append(f"{port} {mode} {corner}: latency {prediction['latency']:.3f}"
                                      f" is {prediction['latency'] - target:+.3f} from target "
                                      f"{target:.3f} (allowed {bar / 2:.3f})")
                    if prediction["slew"] > self.slew_limit + EPSILON:
                        faults.append(f"{port} {mode} {corner}: slew {prediction['slew']:.1f} ps")
        self.report("predictions", faults)


def main():
    parser = argparse.ArgumentParser(description="Check a trunk plan's invariants")
    parser.add_argument("--name", required=True)
    parser.add_argument("--problem", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--changes")
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--slew-limit", type=float, default=60)
    parser.add_argument("--prefix", default="sinope_")
    parser.add_argument("--log", help="the planner's log, whose warnings excuse a first repeater "
                        "kept within 4 gcells of another branch of its net")
    parser.add_argument("--only", nargs="+", help="run these checks alone, by name")
    args = parser.parse_args()

    try:
        problem = read_problem(args.problem)
        tables = [read_stages(path) for path in args.stages]
        plan = read_plan(args.plan)
        changes = read_changes(args.changes) if args.changes else []
        warned_close = read_warned_close(args.log) if args.log else []
    except (OSError, FormatError) as error:
        print(f"FAIL {args.name}.read: {error}")
        return 1

    checker = Checker(args.name, problem, tables, plan, changes, args.slew_limit, args.prefix, warned_close)
    if not plan["branches"] or not plan["nodes"]:
        checker.report("read", ["the plan has no nodes or no branches"])
        return 1
    if args.only:
        for name in args.only:
            check = getattr(checker, f"check_{name}", None)
            if check is None:
                checker.report(name, [f"no check named {name}"])
            else:
                check()
        return 0 if all(checker.results) else 1
    checker.check_structure()
    checker.check_lengths()
    checker.check_segments()
    checker.check_route_lengths()
    checker.check_separation()
    checker.check_sinks()
    checker.check_connections()
    checker.check_sites()
    checker.check_predictions()
    checker.check_pseudo_sinks()
    checker.check_first_repeaters()
    checker.check_repeater_pins()
    checker.check_own_legs()
    return 0 if all(checker.results) else 1


if __name__ == "__main__":
    sys.exit(main())

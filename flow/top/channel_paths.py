#!/usr/bin/env python3
"""Shortest channel paths from the clock roots to the partitions' clock ports"""

import argparse
import collections
import sys

STEP = 0.25

parser = argparse.ArgumentParser()
parser.add_argument("geometry", help="dump of flow/top/channel_paths.tcl")
parser.add_argument("--blocked", type=int, default=0,
                    help="fail unless the obstacles lengthen at least this many ports' paths from every root")
args = parser.parse_args()

# Read the dump
die = None
partitions, ports, roots, obstacles = [], {}, {}, []
with open(args.geometry) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        kind, name, values = words[0], words[1], [float(value) for value in words[2:]]
        if kind == "die":
            die = values
        elif kind == "partition":
            partitions.append((name, values))
        elif kind == "port":
            ports[name] = values
        elif kind == "root":
            roots[name] = values
        elif kind == "obstacle":
            obstacles.append((name, values))
        else:
            sys.exit(f"channel_paths: unknown line: {line.strip()}")
if die is None or not partitions or not ports or not roots:
    sys.exit("channel_paths: the dump lacks the die, partitions, ports or roots")
if not obstacles:
    print("channel_paths: no obstacles in the database")

columns = int(round((die[2] - die[0]) / STEP))
rows = int(round((die[3] - die[1]) / STEP))


def cell(x, y):
    return (min(columns - 1, max(0, int((x - die[0]) / STEP))), min(rows - 1, max(0, int((y - die[1]) / STEP))))


def free_map(rectangles):
    """A grid of the die where a cell is free unless its centre lies in a rectangle."""
    free = bytearray([1]) * (columns * rows)
    for x1, y1, x2, y2 in rectangles:
        c1, c2 = int((x1 - die[0]) / STEP + 0.5), int((x2 - die[0]) / STEP + 0.5)
        r1, r2 = int((y1 - die[1]) / STEP + 0.5), int((y2 - die[1]) / STEP + 0.5)
        for row in range(max(0, r1), min(rows, r2)):
            base = row * columns
            free[base + max(0, c1):base + min(columns, c2)] = bytes(max(0, min(columns, c2) - max(0, c1)))
    return free


def distances(free, start):
    """Breadth-first distances in grid steps over free cells, 4-connected."""
    far = -1
    result = [far] * (columns * rows)
    column, row = start
    index = row * columns + column
    if not free[index]:
        sys.exit(f"channel_paths: a root lies in a blocked cell at {start}")
    result[index] = 0
    queue = collections.deque([index])
    while queue:
        index = queue.popleft()
        step = result[index] + 1
        row, column = divmod(index, columns)
        for neighbour, valid in ((index - 1, column > 0), (index + 1, column < columns - 1),
                                 (index - columns, row > 0), (index + columns, row < rows - 1)):
            if valid and free[neighbour] and result[neighbour] == far:
                result[neighbour] = step
                queue.append(neighbour)
    return result


def port_cell(free, name):
    """The first free cell outside the partition edge at the port.

    The port is the pin's centre, up to half a pin depth inside the edge, and
    an outline rounded to the grid can cover the first step beyond it, so the
    search goes up to 1 um out."""
    x, y, side = ports[name]
    dx, dy = {0: (0, -1), 1: (0, 1), 2: (-1, 0), 3: (1, 0)}[int(side)]
    for steps in range(1, int(1.0 / STEP) + 1):
        column, row = cell(x + dx * steps * STEP, y + dy * steps * STEP)
        if free[row * columns + column]:
            return row * columns + column
    sys.exit(f"channel_paths: the port of {name} opens on a blocked cell")


outlines = [values for _, values in partitions]
plain = free_map(outlines)
with_obstacles = free_map(outlines + [values for _, values in obstacles])
for name, values in obstacles:
    print(f"obstacle on {name}: {values[0]:.2f} {values[1]:.2f} to {values[2]:.2f} {values[3]:.2f} um")

failed = False
for root, (x, y) in sorted(roots.items()):
    start = cell(x, y)
    before = distances(plain, start)
    after = distances(with_obstacles, start)
    print(f"\nroot {root} at {x:.2f} {y:.2f} um")
    print(f"{'port':10s} {'without':>9s} {'with':>9s} {'longer':>9s}")
    lengthened = 0
    for name in sorted(ports):
        a, b = before[port_cell(plain, name)], after[port_cell(with_obstacles, name)]
        if a < 0:
            sys.exit(f"channel_paths: no channel path from {root} to {name}")
        if b < 0:
            print(f"{name:10s} {a * STEP:9.1f} {'none':>9s}")
            failed = True
            continue
        if b > a:
            lengthened += 1
        print(f"{name:10s} {a * STEP:9.1f} {b * STEP:9.1f} {(b - a) * STEP:9.1f}")
    print(f"{lengthened} ports' shortest paths are lengthened by the obstacles")
    if lengthened < args.blocked:
        print(f"channel_paths: FAIL, fewer than {args.blocked} ports lengthened from {root}")
        failed = True
sys.exit(1 if failed else 0)

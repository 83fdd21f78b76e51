#!/usr/bin/env python3
# Extract checks on the toy chip

import sys

ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN",
                "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

# Worked out by hand from the toy generator's arguments: partitions 29.592 by
# 22.68 um, toy_a's clock pin on its west side 11.292 um up, toy_b's on its
# north side 14.604 um along, each pin 0.4 um deep. u_a0 (N) and u_b0 (N) sit
# at x 17.28, u_a1 (FN) and u_b1 (FS) at x 73.44, the a row at y 17.28 and the
# b row at y 64.8. Fields: instance, side, orientation, x range, y range, root.
#   u_a0: west edge at x 17.28, y 17.28 + 11.292 = 28.572
#   u_a1: mirrored about y, so the west pin faces east at 73.44 + 29.592 = 103.032
#   u_b0: north edge at y 64.8 + 22.68 = 87.48, x 17.28 + 14.604 = 31.884
#   u_b1: mirrored about x, so the north pin faces south at y 64.8, x 88.044
SINKS = [
    ("u_a0", "W", "N", (17.28, 17.68), (28.572, 28.572), "u_clk_mux/Y"),
    ("u_a1", "E", "FN", (102.632, 103.032), (28.572, 28.572), "u_clk_mux/Y"),
    ("u_b0", "N", "N", (31.884, 31.884), (87.08, 87.48), "u_div_buf/Y"),
    ("u_b1", "S", "FS", (88.044, 88.044), (64.8, 65.2), "u_div_buf/Y"),
]

# clock-tree path arcs: slow min and max, fast min and max, then the
# generator's -shift S adds S at SS and S/2 at FF to toy_b
ARCS = {"toy_a": (150, 170, 78, 90), "toy_b": (180, 200, 96, 108)}

PARTITIONS = {
    "u_a0": (17.28, 17.28, 46.872, 39.96), "u_a1": (73.44, 17.28, 103.032, 39.96),
    "u_b0": (17.28, 64.8, 46.872, 87.48), "u_b1": (73.44, 64.8, 103.032, 87.48),
}


def main():
    path, top_register = sys.argv[1], sys.argv[2] == "1"
    faults = []
    records = []
    with open(path) as file:
        lines = file.read().split("\n")
    if lines[0].split() != ["sinope-problem", "2"]:
        faults.append(f"header '{lines[0]}'")
    for line in lines[1:]:
        fields = line.split("#")[0].split()
        if fields:
            records.append(fields)

    root_of_clock = {r[1]: r[2] for r in records if r[0] == "clock"}
    sinks = {r[2]: r for r in records if r[0] == "sink"}
    if sorted(root_of_clock.values()) != ["u_clk_mux/Y", "u_div_buf/Y"]:
        faults.append(f"clock roots {sorted(root_of_clock.values())}")
    if len(sinks) != 4:
        faults.append(f"{len(sinks)} sinks")

    tolerance = 0.0015
    for instance, side, orientation, xs, ys, root in SINKS:
        record = sinks.get(instance)
        if record is None:
            faults.append(f"no sink {instance}")
            continue
        clock, _, pin, master, x, y, got_side, got_orientation, layer = record[1:10]
        x, y = float(x), float(y)
        if pin != "clk":
            faults.append(f"{instance} pin {pin}")
        if got_side != side:
            faults.append(f"{instance} side {got_side}, expected {side}")
        if ORIENTATIONS.get(got_orientation, got_orientation) != orientation:
            faults.append(f"{instance} orientation {got_orientation}, expected {orientation}")
        if not (xs[0] - tolerance <= x <= xs[1] + tolerance and
                ys[0] - tolerance <= y <= ys[1] + tolerance):
            faults.append(f"{instance} pin at ({x:.3f}, {y:.3f}), expected x {xs} y {ys}")
        if root_of_clock.get(clock) != root:
            faults.append(f"{instance} on clock {clock} rooted at {root_of_clock.get(clock)}")

    shift = float(sys.argv[3]) if len(sys.argv) > 3 else 0.0
    for r in records:
        if r[0] != "sink_arc":
            continue
        master = sinks[r[1]][4] if r[1] in sinks else None
        if master not in ARCS:
            faults.append(f"sink_arc for unknown sink {r[1]}")
            continue
        slow_min, slow_max, fast_min, fast_max = ARCS[master]
        if master == "toy_b":
            slow_min, slow_max = slow_min + shift, slow_max + shift
            fast_min, fast_max = fast_min + shift / 2, fast_max + shift / 2
        expected = (slow_min, slow_max) if r[3] == "ss" else (fast_min, fast_max)
        if abs(float(r[4]) - expected[0]) > 0.01 or abs(float(r[5]) - expected[1]) > 0.01:
            faults.append(f"{r[1]} {r[3]} arcs {r[4]} {r[5]}, expected {expected}")
        if abs(float(r[6]) - 2.4) > 0.001:
            faults.append(f"{r[1]} pin capacitance {r[6]}")
    arc_count = sum(1 for r in records if r[0] == "sink_arc")
    if arc_count != 8:
        faults.append(f"{arc_count} sink_arc records, expected 4 sinks by 2 corners")

    taps = {(r[2], r[3]): r[7] for r in records if r[0] == "tap"}
    if taps.get(("u_div", "CLK")) != "divider":
        faults.append(f"divider tap {taps.get(('u_div', 'CLK'))}")
    if top_register and taps.get(("u_top_reg", "CLK")) != "top_register":
        faults.append(f"top register tap {taps.get(('u_top_reg', 'CLK'))}")
    if not top_register and ("u_top_reg", "CLK") in taps:
        faults.append("a top register tap without a top register")

    dont_touch = {r[1] for r in records if r[0] == "dont_touch"}
    if not {"test_mode", "clk_test"} <= dont_touch:
        faults.append(f"dont_touch {sorted(dont_touch)}")

    partitions = {r[2]: tuple(map(float, r[3:7])) for r in records
                  if r[0] == "obstacle" and r[1] == "partition"}
    for name, box in PARTITIONS.items():
        got = partitions.get(name)
        if got is None or max(abs(a - b) for a, b in zip(got, box)) > tolerance:
            faults.append(f"partition {name} {got}, expected {box}")

    arrivals = {(r[1], r[2], r[3]) for r in records if r[0] == "root_arrival"}
    for clock in root_of_clock:
        for mode in ("func", "test"):
            for corner in ("ss", "ff"):
                if (clock, mode, corner) not in arrivals:
                    faults.append(f"no root_arrival {clock} {mode} {corner}")

    # two probe loads on every root net, each timing every root
    probes = {}
    for r in records:
        if r[0] == "root_probe":
            probes.setdefault((r[1], r[2], r[3], r[4]), set()).add(r[5])
    for clock in root_of_clock:
        for probed in root_of_clock:
            for mode in ("func", "test"):
                for corner in ("ss", "ff"):
                    if len(probes.get((clock, mode, corner, probed), ())) != 2:
                        faults.append(f"not two root_probe loads of {clock} {mode} {corner} on {probed}")

    # the second load is the first plus 60 um of trunk wire, which the
    # stage table puts at about 0.1 fF/um on M6 and M7
    for key, loads in probes.items():
        if len(loads) != 2:
            continue
        first, second = sorted(float(load) for load in loads)
        if not 2.0 <= second - first <= 15.0:
            faults.append(f"root_probe loads of {' '.join(key)} are {first} and {second} fF, "
                          f"not 60 um of wire apart")

    for fault in faults:
        print(f"  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Spoiled copies of a problem or a plan

import sys

USAGE = """usage:
  bad_copy.py sink PROBLEM OUT PORT X Y SIDE
  bad_copy.py latency PLAN OUT PORT MODE CORNER DELTA
  bad_copy.py unbalanced PLAN OUT PORT REASON
  bad_copy.py drop PLAN OUT PORT
  bad_copy.py segment PLAN OUT PORT LAYER X0 Y0 X1 Y1
  bad_copy.py into PLAN OUT PROBLEM X0 Y0 X1 Y1"""
COUNTS = {"sink": 4, "latency": 4, "unbalanced": 2, "drop": 1, "segment": 6, "into": 5}


def lines_of(path):
    return open(path).read().split("\n")


def fields_of(line):
    return line.split("#")[0].split()


def write(path, lines, note):
    lines.insert(1, f"# {note}")
    open(path, "w").write("\n".join(lines))
    print(note)


def branch_of(lines, port):
    for line in lines:
        fields = fields_of(line)
        if fields[:1] == ["branch"] and fields[5] == port:
            return fields
    sys.exit(f"bad_copy: no branch to {port}")


def main():
    if len(sys.argv) < 4 or COUNTS.get(sys.argv[1]) != len(sys.argv) - 4:
        sys.exit(USAGE)
    operation, source, target, *rest = sys.argv[1:]
    lines = lines_of(source)
    port = rest[0] if rest else None

    if operation == "sink":
        instance, pin = port.split("/")
        x, y, side = float(rest[1]), float(rest[2]), rest[3]
        for index, line in enumerate(lines):
            fields = fields_of(line)
            if fields[:1] == ["sink"] and fields[2:4] == [instance, pin]:
                fields[5:8] = [f"{x:.3f}", f"{y:.3f}", side]
                lines[index] = " ".join(fields)
                return write(target, lines, f"{port} moved to ({x:.3f}, {y:.3f}) on side {side}")
        sys.exit(f"bad_copy: no sink {port}")

    if operation == "latency":
        instance, pin = port.split("/")
        mode, corner, delta = rest[1], rest[2], float(rest[3])
        for index, line in enumerate(lines):
            fields = fields_of(line)
            if fields[:5] == ["predict", instance, pin, mode, corner]:
                fields[5] = f"{float(fields[5]) + delta:.3f}"
                fields[7] = f"{float(fields[7]) + delta:.3f}"
                lines[index] = " ".join(fields)
                return write(target, lines, f"{port} {mode} {corner} predicted {delta:+.3f} ps later")
        sys.exit(f"bad_copy: no prediction of {port} {mode} {corner}")

    if operation in ("unbalanced", "drop"):
        clock = branch_of(lines, port)[1]
        if operation == "drop":
            lines = [line for line in lines if not (fields_of(line)[:1] == ["branch"] and
                                                    fields_of(line)[5] == port)]
        reason = rest[1] if operation == "unbalanced" else "blocked_channel"
        lines.append(f"unbalanced {clock} {port} {reason} spoiled copy")
        what = "left on its root net" if operation == "drop" else "listed"
        return write(target, lines, f"{port} {what} as {reason}")

    if operation == "segment":
        net = branch_of(lines, port)[3]
        layer, box = rest[1], [float(value) for value in rest[2:6]]
        lines.append(f"segment {net} {layer} " + " ".join(f"{value:.3f}" for value in box))
        return write(target, lines, f"segment of {net} on {layer} added from ({box[0]:.3f}, {box[1]:.3f}) "
                                    f"to ({box[2]:.3f}, {box[3]:.3f})")

    if operation == "into":
        problem = [fields_of(line) for line in lines_of(port)]
        rows = next(fields for fields in problem if fields[:1] == ["rows"])
        height, site = float(rows[1]), float(rows[2])
        x0, y0, x1, y1 = (float(value) for value in rest[1:5])
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)

        # move the nearest node by whole sites and pairs of rows, so that it
        # stays on the grid and keeps its row's orientation
        nodes = [(index, fields_of(line)) for index, line in enumerate(lines)
                 if fields_of(line)[:1] == ["node"]]
        index, fields = min(nodes, key=lambda item: abs(float(item[1][5]) - centre[0]) +
                            abs(float(item[1][6]) - centre[1]))
        x, y = float(fields[5]), float(fields[6])
        x += round((centre[0] - x) / site) * site
        y += round((centre[1] - y) / (2 * height)) * 2 * height
        fields[5:7] = [f"{x:.3f}", f"{y:.3f}"]
        lines[index] = " ".join(fields)
        return write(target, lines, f"node {fields[2]} moved to ({x:.3f}, {y:.3f})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Trim's choice between the routed and the rerouted chip
"""Runs the planner's choose on hand-made measurements of the hand-written
four-port case and checks the database it keeps and the reason it gives.

The plan is tests/cases/plan_small/good.plan. Its skew bars are 20 ps at SS
and 12 ps at FF (the arcs' span), its insertion delays the arcs' midrange.
Its shared levels are the root pin's load (1), sinope_t1 (2), the two
branches to sinope_t2a and sinope_t2b (3) and the four branches to the final
cells (4). The final wires to the ports lie below the last shared level, and
every case routes them 1.080 and 3.000 um, a spread that must not count.
"""

import argparse
import pathlib
import shutil
import subprocess
import sys

# Each case: name, routed chip, rerouted chip (or the reason there is none),
# expected database kept and reason. A chip is (skew figure as a share of
# the bar, level 3 routed as shortest and longest um, limit violations).
# The level figure of a chip is the spread of its level 3.
CASES = [
    # more bars met wins over a lower skew figure (7.09% misses the level bar)
    ("bars_beat_skew", (0.400, (10.000, 10.709), 0), (0.406, (10.000, 10.121), 0), "refit", "bars"),
    # both meet every bar, the lower skew figure wins
    ("skew_both_meet", (0.5144, (25.372, 26.172), 0), (0.2566, (25.372, 26.172), 0), "refit", "skew"),
    # both miss the skew bar, the lower skew figure wins
    ("skew_both_miss", (1.050, (10.000, 10.100), 0), (1.121, (10.000, 10.100), 0), "routed", "skew"),
    # a skew figure of exactly 1 meets the bar
    ("skew_bar_inclusive", (1.000, (10.000, 10.100), 0), (0.900, (10.000, 10.600), 0), "routed", "bars"),
    # equal skew figures, the narrower level wins
    ("level_after_skew", (0.500, (10.000, 10.400), 0), (0.500, (10.000, 10.200), 0), "refit", "level"),
    # a level spread of 5.0038% reads 5.00 but misses the bar, which takes
    # the spread unrounded
    ("level_rounded", (0.300, (26.000, 27.301), 0), (0.400, (10.000, 10.100), 0), "refit", "bars"),
    # a violation misses its bar, so it outweighs a lower skew figure
    ("violations_bar", (0.300, (10.000, 10.200), 0), (0.100, (10.000, 10.200), 1), "routed", "bars"),
    # equal skew and level figures, both with violations, the fewer win
    ("violations_last", (0.500, (10.000, 10.200), 3), (0.500, (10.000, 10.200), 2), "refit", "violations"),
    # every figure equal, the routed chip is kept
    ("tie", (0.500, (10.000, 10.200), 0), (0.500, (10.000, 10.200), 0), "routed", "tie"),
    # no reroute, or a failed one, keeps the routed chip without a second timing
    ("no_reroute", (1.500, (10.000, 11.000), 2), "no_reroute", "routed", "no_reroute"),
    ("reroute_failed", (1.500, (10.000, 11.000), 2), "reroute_failed", "routed", "reroute_failed"),
]

# Ports left unbalanced: u_p1 is 30 ps late on the routed chip. A port left
# for no_site is out of the skew figure, one left for final_out_of_range is in.
UNBALANCED_CASES = [
    ("unbalanced_left_out", "no_site", (0.100, 0.200), "routed", "skew", 0.100),
    ("final_out_of_range_counted", "final_out_of_range", (0.100, 0.200), "refit", "bars", 1.500),
]

# Figures with nothing, or nothing but zero, to measure, on the routed chip
# alone: name, ports left unbalanced, whether the plan keeps its tree, skew
# figure as a share of the bar, level 3 routed lengths, then the expected
# skew, mode and corner, and the expected level, clock and index. A mode,
# corner or index of None stands for any of the problem's or the plan's.
FIGURE_CASES = [
    # no trunk built: every port unbalanced and no shared level
    ("figures_no_trunk", ["u_p0", "u_p1", "u_p2", "u_p3"], False, 0.0, None,
     ["-", "-", "-"], ["-", "-", "-"]),
    # every port unbalanced on a routed tree: no skew figure, the level stays
    ("figures_none_balanced", ["u_p0", "u_p1", "u_p2", "u_p3"], True, 0.0, (10.000, 10.200),
     ["-", "-", "-"], ["2.00", "clk", "3"]),
    # a single balanced port spreads nothing, and still names a mode and corner
    ("figures_one_balanced", ["u_p1", "u_p2", "u_p3"], True, 0.0, (10.000, 10.200),
     ["0.00", None, None], ["2.00", "clk", "3"]),
    # balanced ports of equal latency
    ("figures_equal_latencies", [], True, 0.0, (10.000, 10.200),
     ["0.00", None, None], ["2.00", "clk", "3"]),
    # a level of zero spread keeps its clock and index; every shared level
    # then ties at zero, so any of them may be named
    ("figures_level_zero_spread", [], True, 0.300, (10.000, 10.000),
     ["30.00", "func", "ss"], ["0.00", "clk", None]),
]

PORTS = ["u_p0", "u_p1", "u_p2", "u_p3"]
BARS = {"ss": 20.0, "ff": 12.0}
BASE_ARRIVAL = {"ss": 290.0, "ff": 164.0}


def routed_records(plan_lines, level3):
    """routed records of every plan branch; shared level 3 (the plan's
    level 1) at the given lengths, the final wires 1.080 and 3.000 um"""
    roots = {"clk_root": "u_mux/Y"}
    nodes = {line.split()[2] for line in plan_lines if line.startswith("node ")}
    records = []
    level3_seen = 0
    final_seen = 0
    for line in plan_lines:
        fields = line.split()
        if not fields or fields[0] != "branch":
            continue
        _, _, level, net, driver, load, length = fields
        driver_pin = roots[net] if driver == "-" else driver + "/Y"
        load_pin = load + "/A" if load in nodes else load
        length = float(length)
        if level == "1":
            length = level3[level3_seen]
            level3_seen += 1
        elif level == "3":
            length = [1.080, 3.000][final_seen % 2]
            final_seen += 1
        records.append(f"routed {net} {driver_pin} {load_pin} {length:.3f}")
    return records


def measure_file(path, plan_lines, chip, late_port=None):
    """Measurements whose skew figure, level figure and violations are the chip's"""
    skew, level3, violations = chip
    lines = ["sinope-measure 2", "# Generated by tests/synthetic/choose.py"]
    for corner in ("ss", "ff"):
        for port in PORTS:
            arrival = BASE_ARRIVAL[corner]
            if corner == "ss" and port == "u_p0":
                arrival += skew * BARS["ss"]
            if late_port and port == late_port[0] and corner == "ss":
                arrival += late_port[1]
            lines.append(f"measure {port} clk func {corner} {arrival:.3f} 30.000")
    # split the violations over both corners and both kinds, so that they must be summed
    slew = violations // 2
    lines.append(f"limits func ss {slew} 0")
    lines.append(f"limits func ff 0 {violations - slew}")
    if level3 is not None:
        lines += routed_records(plan_lines, level3)
    path.write_text("\n".join(lines) + "\n")


def read_choice(path):
    """kept record and figures records of a choice file"""
    lines = [line.split() for line in path.read_text().splitlines()]
    lines = [fields for fields in lines if fields and not fields[0].startswith("#")]
    if not lines or lines[0] != ["sinope-choice", "1"]:
        raise ValueError(f"{path} does not start with 'sinope-choice 1'")
    kept = [fields[1:] for fields in lines if fields[0] == "kept"]
    figures = {fields[1]: fields[2:] for fields in lines if fields[0] == "figures"}
    unknown = [fields[0] for fields in lines[1:] if fields[0] not in ("kept", "figures")]
    if unknown:
        raise ValueError(f"{path} has unknown records {unknown}")
    if len(kept) != 1:
        raise ValueError(f"{path} has {len(kept)} kept records, expected 1")
    return kept[0], figures


def check_figures(figures, database, chip, skew=None):
    """figures record: skew %, mode, corner, level %, clock, index, violations"""
    if database not in figures:
        return f"no figures record for {database}"
    fields = figures[database]
    if len(fields) != 7:
        return f"figures {database} has {len(fields)} fields, expected 7: {' '.join(fields)}"
    want_skew = 100 * (chip[0] if skew is None else skew)
    shortest, longest = chip[1]
    want_level = 100 * (longest - shortest) / shortest
    problems = []
    try:
        if abs(float(fields[0]) - want_skew) > 0.011:
            problems.append(f"skew figure {fields[0]}, expected {want_skew:.2f}")
        if want_skew > 0 and fields[1:3] != ["func", "ss"]:
            problems.append(f"skew at {' '.join(fields[1:3])}, expected func ss")
        if abs(float(fields[3]) - want_level) > 0.011:
            problems.append(f"level figure {fields[3]}, expected {want_level:.2f}")
        if fields[4:6] != ["clk", "3"]:
            problems.append(f"widest level {' '.join(fields[4:6])}, expected clk 3")
        if int(fields[6]) != chip[2]:
            problems.append(f"{fields[6]} violations, expected {chip[2]}")
    except ValueError:
        problems.append(f"unreadable figures {' '.join(fields)}")
    return "; ".join(problems)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--planner", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    cases = pathlib.Path(args.cases)
    out = pathlib.Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    plan_text = (cases / "good.plan").read_text()
    plan_lines = plan_text.splitlines()
    failed = 0

    def run(name, plans, routed, refit, expected, skews=None):
        nonlocal failed
        folder = out / name
        folder.mkdir()
        plan = folder / "plan"
        plan.write_text(plans)
        (folder / "plan.refit").write_text(plans)
        late = (skews[2], skews[3]) if skews else None
        measure_file(folder / "measure", plan_lines, routed, late)
        command = [args.planner, "choose", "--problem", str(cases / "problem"), "--plan", str(plan),
                   "--measure", str(folder / "measure")]
        if isinstance(refit, str):
            command += ["--no-refit", refit]
        else:
            measure_file(folder / "measure.refit", plan_lines, refit, late and (late[0], 0.0))
            command += ["--plan-refit", str(folder / "plan.refit"), "--measure-refit", str(folder / "measure.refit")]
        command += ["--out", str(folder / "trim.choice")]
        log = folder / "choose.log"
        with open(log, "w") as stream:
            try:
                status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=60).returncode
            except subprocess.TimeoutExpired:
                status = "timed out"
        if status != 0:
            lines = log.read_text().strip().splitlines()
            errors = [line for line in lines if line.startswith("sinope error")] or lines[-1:]
            print(f"FAIL synthetic.choose.{name}: choose ended with status {status}: {' | '.join(errors)} (log {log})")
            failed += 1
            return
        try:
            kept, figures = read_choice(folder / "trim.choice")
        except (OSError, ValueError) as error:
            print(f"FAIL synthetic.choose.{name}: {error}")
            failed += 1
            return
        problems = []
        if kept[:2] != list(expected):
            problems.append(f"kept {' '.join(kept)}, expected {' '.join(expected)}")
        routed_skew = skews[4] if skews else None
        problem = check_figures(figures, "routed", routed, routed_skew)
        if problem:
            problems.append(problem)
        if isinstance(refit, str):
            if "refit" in figures:
                problems.append(f"figures for a rerouted chip that was not timed: {' '.join(figures['refit'])}")
        else:
            problem = check_figures(figures, "refit", refit, skews[1] if skews else None)
            if problem:
                problems.append(problem)
        if problems:
            print(f"FAIL synthetic.choose.{name}: {'; '.join(problems)}")
            failed += 1
        else:
            print(f"PASS synthetic.choose.{name}: kept {' '.join(kept)}")

    def run_figures(name, unbalanced, tree, skew, level3, want_skew, want_level):
        nonlocal failed
        folder = out / name
        folder.mkdir()
        kept = [line for line in plan_lines if tree or line.startswith("target ") or line.startswith("sinope-plan")]
        kept += [f"unbalanced clk {port}/clk no_site left by the test" for port in unbalanced]
        plan = folder / "plan"
        plan.write_text("\n".join(kept) + "\n")
        measure_file(folder / "measure", kept, (skew, level3, 0))
        command = [args.planner, "choose", "--problem", str(cases / "problem"), "--plan", str(plan),
                   "--measure", str(folder / "measure"), "--no-refit", "no_reroute",
                   "--out", str(folder / "trim.choice")]
        log = folder / "choose.log"
        with open(log, "w") as stream:
            try:
                status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=60).returncode
            except subprocess.TimeoutExpired:
                status = "timed out"
        if status != 0:
            print(f"FAIL synthetic.choose.{name}: choose ended with status {status} (log {log})")
            failed += 1
            return
        try:
            kept_record, figures = read_choice(folder / "trim.choice")
        except (OSError, ValueError) as error:
            print(f"FAIL synthetic.choose.{name}: {error}")
            failed += 1
            return
        fields = figures.get("routed")
        problems = []
        if kept_record[:2] != ["routed", "no_reroute"]:
            problems.append(f"kept {' '.join(kept_record)}, expected routed no_reroute")
        if fields is None or len(fields) != 7:
            problems.append(f"figures routed is {fields}, expected 7 fields")
        else:
            allowed = [{"func"}, {"ss", "ff"}]
            for label, got, want, choices in (("skew", fields[0:3], want_skew, allowed),
                                              ("level", fields[3:6], want_level, [{"clk"}, {"1", "2", "3", "4"}])):
                matches = got[0] == want[0] and all(
                    field == expected if expected is not None else field in choice
                    for field, expected, choice in zip(got[1:], want[1:], choices))
                if not matches:
                    shown = " ".join(field or "any" for field in want)
                    problems.append(f"{label} figure '{' '.join(got)}', expected '{shown}'")
            if fields[6] != "0":
                problems.append(f"{fields[6]} violations, expected 0")
        if problems:
            print(f"FAIL synthetic.choose.{name}: {'; '.join(problems)}")
            failed += 1
        else:
            print(f"PASS synthetic.choose.{name}: figures {' '.join(fields)}")

    for name, routed, refit, database, reason in CASES:
        run(name, plan_text, routed, refit, (database, reason))
    for name, reason, (routed_skew, refit_skew), database, why, counted in UNBALANCED_CASES:
        plans = plan_text + f"unbalanced clk u_p1/clk {reason} left by the test\n"
        level = (10.000, 10.200)
        run(name, plans, (routed_skew, level, 0), (refit_skew, level, 0), (database, why),
            skews=(routed_skew, refit_skew, "u_p1", 30.0, counted))
    for case in FIGURE_CASES:
        run_figures(*case)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

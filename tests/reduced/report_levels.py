#!/usr/bin/env python3
# Report levels against the judge's audit
"""Checks that the trunk report gives the judge's shared levels, structure,
spread and final lengths line for line, that it lists the final-stage
pieces apart, that its cut records are the branches routed short by more
than the pin allowance and 2%, and that its closing count agrees.

Numbers are compared at the precision the report writes: lengths to
thousandths of a um, spreads to hundredths of a percent.
"""

import argparse
import pathlib
import sys

SAME_LINES = ("level", "structure", "spread", "final")


def records(path, keywords):
    """Lines of a report or audit whose keyword is one of those given"""
    found = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in keywords:
            found.append(fields)
    return found


def number(text, digits):
    try:
        return f"{float(text):.{digits}f}"
    except ValueError:
        return text


def normal(fields):
    """A level, structure, spread or final line with its numbers rounded"""
    keyword = fields[0]
    if keyword == "level" and len(fields) == 8:
        return " ".join(fields[:5] + [number(fields[5], 3), number(fields[6], 3), number(fields[7], 2)])
    if keyword == "spread" and len(fields) == 4:
        return " ".join([fields[0], fields[1], number(fields[2], 2), fields[3]])
    if keyword == "final" and len(fields) == 4:
        return " ".join(fields[:3] + [number(fields[3], 3)])
    return " ".join(fields)


def plan_records(path):
    """levels (clock index) -> kind, branches as (clock, level, net, driver, load, length)"""
    kinds = {}
    branches = []
    for fields in records(path, ("level", "branch")):
        if fields[0] == "level":
            kinds[(fields[1], fields[2])] = fields[3]
        else:
            branches.append(fields[1:6] + [float(fields[6])])
    return kinds, branches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--audit", required=True)
    parser.add_argument("--work", required=True, help="the trunk's work folder")
    args = parser.parse_args()
    failed = 0

    def verdict(check, problems):
        nonlocal failed
        if problems:
            failed += 1
            print(f"FAIL {args.name}.{check}: {problems[0]}" + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
            for problem in problems[1:8]:
                print(f"  {problem}")
        else:
            print(f"PASS {args.name}.{check}")

    for path in (args.report, args.audit):
        if not pathlib.Path(path).is_file():
            print(f"FAIL {args.name}: missing {path}")
            return 1
    report = records(args.report, SAME_LINES + ("final_level", "cut"))
    audit = records(args.audit, SAME_LINES)

    # the judge's lines, line for line
    for keyword in SAME_LINES:
        want = sorted(normal(fields) for fields in audit if fields[0] == keyword)
        have = sorted(normal(fields) for fields in report if fields[0] == keyword)
        problems = []
        if not want:
            problems.append(f"the audit {args.audit} has no {keyword} line")
        problems += [f"judge has '{line}', the report has not" for line in want if line not in have]
        problems += [f"report has '{line}', the judge has not" for line in have if line not in want]
        verdict(keyword, problems)

    # final-stage pieces listed apart, for every clock
    clocks = sorted({fields[1] for fields in audit if fields[0] == "structure"})
    problems = []
    final_levels = [fields for fields in report if fields[0] == "final_level"]
    for clock in clocks:
        if not any(fields[1] == clock for fields in final_levels):
            problems.append(f"no final_level record for {clock}")
    for fields in final_levels:
        if len(fields) != 9:
            problems.append(f"final_level with {len(fields) - 1} fields, expected 8: {' '.join(fields)}")
        elif fields[3] == "final" and fields[8] != "-":
            problems.append(f"final kind with a spread: {' '.join(fields)}")
    verdict("final_level", problems)

    # cut records: tree and repeater branches of the kept plan routed short
    # by more than two gcell pitches and 2% of their planned length
    work = pathlib.Path(args.work)
    problems = []
    choice = work / "trim.choice"
    kept = [fields for fields in records(choice, ("kept",))] if choice.is_file() else []
    if len(kept) != 1:
        problems.append(f"no single kept record in {choice}, so the kept plan and its routed lengths are unknown")
    else:
        refit = kept[0][1] == "refit"
        plan = work / ("plan.refit" if refit else "plan")
        measure = work / ("measure.refit" if refit else "measure")
        gcell = [float(fields[1]) for fields in records(work / "problem", ("gcell",))]
        if not gcell or not plan.is_file() or not measure.is_file():
            problems.append(f"missing the gcell of {work / 'problem'}, {plan} or {measure}")
        else:
            allowance = 2 * gcell[0]
            kinds, branches = plan_records(plan)
            routed = {}
            for fields in records(measure, ("routed",)):
                # a cell's load pin is named by its instance in the plan
                routed[(fields[1], fields[3])] = routed[(fields[1], fields[3].split("/")[0])] = float(fields[4])
            want = set()
            for clock, level, net, driver, load, planned in branches:
                if kinds.get((clock, level)) not in ("tree", "repeater"):
                    continue
                length = routed.get((net, load))
                if length is None:
                    problems.append(f"no routed length of {net} to {load} in {measure}")
                elif planned - length > allowance + 0.02 * planned:
                    want.add(f"cut {clock} {level} {net} {driver} {load} {planned:.3f} {length:.3f}")
            have = {" ".join(fields[:6] + [number(fields[6], 3), number(fields[7], 3)]) if len(fields) == 8
                    else " ".join(fields) for fields in report if fields[0] == "cut"}
            problems += [f"expected '{line}'" for line in sorted(want - have)]
            problems += [f"unexpected '{line}'" for line in sorted(have - want)]
    verdict("cut", problems)

    # closing count: shared levels over 5% of all, and the cuts
    levels = [fields for fields in report if fields[0] == "level"]
    wide = sum(1 for fields in levels if fields[7] == "inf" or float(number(fields[7], 2)) > 5.0)
    cuts = sum(1 for fields in report if fields[0] == "cut")
    text = pathlib.Path(args.report).read_text()
    problems = []
    if f"{wide} of {len(levels)} shared levels over 5% spread" not in text:
        problems.append(f"the count does not read '{wide} of {len(levels)} shared levels over 5% spread'")
    if f"{cuts} cut detours" not in text:
        problems.append(f"the count does not read '{cuts} cut detours'")
    verdict("count", problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

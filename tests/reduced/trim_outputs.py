#!/usr/bin/env python3
# Trim's outputs against its choice
"""Checks that trim recorded its choice and that its outputs are those of
the database it kept. When it kept the routed chip, the output database is
a copy of the input, plan.trimmed a copy of the plan and the delta holds
its format line and design record alone. When it kept the rerouted chip,
plan.trimmed and the delta are the refit's and the rerouted chip was timed.
The report's trim record names the same choice.
"""

import argparse
import filecmp
import pathlib
import sys

REASONS = {"bars", "skew", "level", "violations", "tie", "no_reroute", "reroute_failed"}
ROUTED_ONLY = {"tie", "no_reroute", "reroute_failed"}
UNTIMED = {"no_reroute", "reroute_failed"}


def lines(path):
    return [line.split() for line in pathlib.Path(path).read_text().splitlines()
            if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--work", required=True, help="the trunk's work folder")
    parser.add_argument("--db", required=True, help="the database trim read")
    parser.add_argument("--out", required=True, help="the database trim wrote")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    failed = 0

    def verdict(check, problems):
        nonlocal failed
        if problems:
            failed += 1
            print(f"FAIL {args.name}.{check}: {'; '.join(problems)}")
        else:
            print(f"PASS {args.name}.{check}")

    # the choice file
    choice = work / "trim.choice"
    problems = []
    kept = None
    if not choice.is_file():
        problems.append(f"no {choice}")
    else:
        records = lines(choice)
        if not records or records[0] != ["sinope-choice", "1"]:
            problems.append(f"{choice} does not start with 'sinope-choice 1'")
        kept_records = [fields for fields in records if fields[0] == "kept"]
        figures = {fields[1] for fields in records if fields[0] == "figures" and len(fields) > 1}
        if len(kept_records) != 1 or len(kept_records[0]) != 3:
            problems.append(f"{choice} has no single kept record of two fields")
        else:
            kept = kept_records[0][1:]
            if kept[0] not in ("routed", "refit") or kept[1] not in REASONS:
                problems.append(f"kept {' '.join(kept)} names no database and reason")
            elif kept[1] in ROUTED_ONLY and kept[0] != "routed":
                problems.append(f"kept {' '.join(kept)}, but that reason keeps the routed chip")
            want_figures = {"routed"} if kept[1] in UNTIMED else {"routed", "refit"}
            if figures != want_figures:
                problems.append(f"figures for {sorted(figures)}, expected {sorted(want_figures)}")
    verdict("choice", problems)
    if kept is None or failed:
        print(f"FAIL {args.name}.outputs: not checked, the choice is unreadable")
        return 1

    # the outputs of the kept database
    problems = []
    for name in ("plan", "plan.trimmed", "delta", "measure", "plan.refit", "delta.refit"):
        if not (work / name).is_file():
            problems.append(f"no {work / name}")
    if not problems:
        if kept[0] == "routed":
            if not filecmp.cmp(work / "plan.trimmed", work / "plan", shallow=False):
                problems.append("plan.trimmed differs from plan")
            delta = lines(work / "delta")
            keywords = [fields[0] for fields in delta]
            if keywords != ["sinope-changes", "design"]:
                problems.append(f"the delta holds {', '.join(keywords[2:]) or 'too little'} beyond its headers")
            if pathlib.Path(args.db).resolve() != pathlib.Path(args.out).resolve() and not (
                    pathlib.Path(args.out).is_file() and filecmp.cmp(args.db, args.out, shallow=False)):
                problems.append(f"{args.out} is not a copy of {args.db}")
        else:
            if not filecmp.cmp(work / "plan.trimmed", work / "plan.refit", shallow=False):
                problems.append("plan.trimmed differs from plan.refit")
            if not filecmp.cmp(work / "delta", work / "delta.refit", shallow=False):
                problems.append("the delta differs from delta.refit")
            if pathlib.Path(args.out).is_file() and filecmp.cmp(args.db, args.out, shallow=False):
                problems.append(f"{args.out} is still a copy of {args.db}")
        if kept[1] not in UNTIMED and not (work / "measure.refit").is_file():
            problems.append("no measure.refit, though the rerouted chip was timed")
    verdict("outputs", problems)

    # the report's trim record
    problems = []
    if not pathlib.Path(args.report).is_file():
        problems.append(f"no {args.report}")
    else:
        trims = [fields for fields in lines(args.report) if fields[0] == "trim"]
        if len(trims) != 1:
            problems.append(f"{len(trims)} trim records in {args.report}, expected 1")
        elif trims[0][1:3] != kept or len(trims[0]) != 9:
            problems.append(f"'{' '.join(trims[0])}' against kept {' '.join(kept)} and eight fields")
    verdict("report", problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

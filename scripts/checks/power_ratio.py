#!/usr/bin/env python3
import argparse
import re
import sys

import power_units


def figures(log):
    found = {}
    passed = False
    for line in open(log, errors="replace"):
        match = re.match(r"^FIGURE (\w+) (\S+)", line)
        if match:
            found[match.group(1)] = float(match.group(2))
        if line.strip() == "BENCH PASS":
            passed = True
    return found, passed


def window(args):
    found, passed = figures(args.log)
    start, end = found.get(f"{args.run}_start_ns"), found.get(f"{args.run}_end_ns")
    if not passed or start is None or end is None:
        sys.exit(f"power ratio: the {args.run} run did not pass or gave no window ({args.log})")
    print(f"{max(0.0, start - args.margin)} {end + args.margin}")


def session_groups(path):
    """the session's power groups, total power of each, and its pin counts"""
    groups = {}
    annotated = None
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["power"] and len(fields) == 6:
            groups[fields[1]] = float(fields[5])
        elif fields[:1] == ["pins"] and len(fields) == 3:
            annotated = (int(fields[1]), int(fields[2]))
    for group in ("Total", "Macro", "Pad"):
        if group not in groups:
            sys.exit(f"power ratio: no {group} power in {path}")
    if annotated is None:
        sys.exit(f"power ratio: no pin count in {path}")
    return groups, annotated


def standard_cell_power(path):
    """total less macros and pads, and the share of pins that the dump annotated"""
    groups, annotated = session_groups(path)
    return groups["Total"] - groups["Macro"] - groups["Pad"], annotated


def ratio(args):
    failures = []
    totals = {}
    for run, paths, logs in (("idle", args.idle, args.idle_log), ("workload", args.workload, args.workload_log)):
        total = 0.0
        for path in paths:
            power, (pins, annotated) = standard_cell_power(path)
            share = 100.0 * annotated / pins if pins else 0.0
            print(f"{run:8s} {path}: {power * 1e3:9.4f} mW standard cells, {annotated} of {pins} pins from the dump ({share:.1f}%)")
            if share < args.min_annotated:
                failures.append(f"only {share:.1f}% of the pins of {path} have activity from the dump")
            total += power
        totals[run] = total
        found, passed = figures(logs[0])
        if not passed:
            failures.append(f"the {run} run on the netlists did not pass ({logs[0]})")
    if not args.connections:
        return verdict(args.name, totals, "standard cells", args.limit, failures)

    own, own_failures = power_units.own_logic(args, session_groups)
    status = verdict(args.name, totals, "standard cells", args.limit, failures)
    return status | verdict(f"{args.name} own logic", own, "standard cells outside the lanes", args.limit,
                            failures + own_failures)


def verdict(name, totals, cells, limit, failures):
    failures = list(failures)
    if totals["workload"] <= 0.0:
        failures.append("no workload power")
        share = float("inf")
    else:
        share = 100.0 * totals["idle"] / totals["workload"]
    summary = (f"idle {totals['idle'] * 1e3:.3f} mW against full load {totals['workload'] * 1e3:.3f} mW of {cells}, "
               f"{share:.1f}% (limit {limit:g}%)")
    if share > limit:
        failures.append(f"idle power over {limit:g}% of full load")
    if failures:
        print(f"idle power {name}: FAIL, {summary}; {'; '.join(failures)}")
        return 1
    print(f"idle power {name}: PASS, {summary}")
    return 0


def summary_ratio(path, name):
    """idle and full-load power of one summary line of a ratio.txt"""
    pattern = re.compile(rf"^idle power {re.escape(name)}: (PASS|FAIL), idle (\S+) mW against full load (\S+) mW")
    for line in open(path):
        match = pattern.match(line)
        if match:
            return float(match.group(2)), float(match.group(3))
    sys.exit(f"power ratio: no line for {name} in {path}")


def compare(args):
    failures = []
    lines = []
    for name in args.names:
        idle, load = summary_ratio(args.changed, name)
        idle_before, load_before = summary_ratio(args.before, name)
        share, share_before = 100.0 * idle / load, 100.0 * idle_before / load_before
        lines.append(f"{name} {share:.2f}% against {share_before:.2f}% (idle {1e3 * (idle - idle_before):+.0f} uW)")
        if share > share_before + args.margin:
            failures.append(f"{name} is worse")
    summary = "; ".join(lines)
    if failures:
        print(f"idle power against the release: FAIL, {summary}; {'; '.join(failures)}")
        return 1
    print(f"idle power against the release: PASS, {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="idle against full-load standard-cell power")
    commands = parser.add_subparsers(dest="command", required=True)
    find = commands.add_parser("window", help="print a run's window in ns")
    find.add_argument("--log", required=True)
    find.add_argument("--run", required=True, choices=["idle", "workload"])
    find.add_argument("--margin", type=float, default=0.0, help="ns added on both sides")
    judge = commands.add_parser("ratio")
    judge.add_argument("--name", required=True)
    judge.add_argument("--idle", nargs="+", required=True, help="power sessions of the idle window")
    judge.add_argument("--workload", nargs="+", required=True, help="power sessions of the workload window")
    judge.add_argument("--idle-log", nargs=1, required=True)
    judge.add_argument("--workload-log", nargs=1, required=True)
    judge.add_argument("--limit", type=float, default=15.0)
    judge.add_argument("--min-annotated", type=float, default=95.0)
    units = judge.add_argument_group("the top's own logic, from the per-instance reports of one session each")
    units.add_argument("--connections", help="the top's cells and nets as the idle session wrote them")
    units.add_argument("--idle-instances")
    units.add_argument("--workload-instances")
    units.add_argument("--netlist", action="append", default=[], help="every netlist of the block")
    units.add_argument("--top")
    units.add_argument("--breakdown", help="table by unit, written here")
    units.add_argument("--tolerance", type=float, default=0.5, help="percent between the sum of instances and the total")
    against = commands.add_parser("compare", help="a changed layout's ratios against the release's")
    against.add_argument("--changed", required=True, help="ratio.txt of the changed layout")
    against.add_argument("--before", required=True, help="ratio.txt of the release")
    against.add_argument("--names", nargs="+", required=True, help="names of the summary lines to compare")
    against.add_argument("--margin", type=float, default=0.0, help="percentage points that a ratio may rise by")
    args = parser.parse_args()
    if args.command == "compare":
        return compare(args)
    if args.command == "window":
        window(args)
        return 0
    return ratio(args)


if __name__ == "__main__":
    sys.exit(main())

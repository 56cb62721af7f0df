#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

CORNERS = ("SS", "TT", "FF")

# clock, group of flops whose latest arrival is the insertion, largest insertion and skew in ps
CLOCK_TARGETS = (
    ("clk_core", "lanes", 600.0, 100.0),
    ("clk_cfg", "all", 700.0, None),
    ("clk_tx*", "all", 600.0, 80.0),
)


def read_session(path):
    figures = {"clocks": {}, "pins": {}, "references": {}}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "clock_makers":
            figures["clock_makers"] = fields[2:]
        elif fields[0] == "reference" and len(fields) == 3:
            figures["references"][fields[1]] = fields[2]
        elif fields[0] == "unannotated":
            figures["unannotated"] = (int(fields[1]), fields[2:])
        elif fields[0] in ("setup", "hold", "gating_setup", "gating_hold") and len(fields) == 4:
            figures[fields[0]] = (float(fields[1]), float(fields[2]), int(fields[3]))
        elif fields[0] == "clock" and len(fields) == 9:
            figures["clocks"][(fields[1], fields[2])] = (int(fields[3]), float(fields[4]), float(fields[5]), float(fields[6]))
            figures["pins"][(fields[1], fields[2])] = (fields[7], fields[8])
        else:
            sys.exit(f"timing: unparsed line in {path}: {line.strip()}")
    for key in ("unannotated", "setup", "hold"):
        if key not in figures:
            sys.exit(f"timing: {path} has no {key} line")
    return figures


def sessions(directory, modes):
    found = {}
    missing = []
    for mode in modes:
        for corner in CORNERS:
            path = os.path.join(directory, f"{mode}_{corner}.txt")
            if os.path.exists(path):
                found[(mode, corner)] = read_session(path)
            else:
                missing.append(f"{mode}/{corner}")
    return found, missing


def judge_flat(args):
    found, missing = sessions(args.dir, args.modes)
    failures = [f"no session for {', '.join(missing)}"] if missing else []
    worst = {}
    for (mode, corner), figures in sorted(found.items()):
        setup, hold = figures["setup"], figures["hold"]
        count, names = figures["unannotated"]
        gating = [f"clock gating {key[7:]} {figures[key][0]:+.1f} ps, {figures[key][2]} failing"
                  for key in ("gating_setup", "gating_hold") if key in figures and figures[key][2]]
        print(f"{mode:6s} {corner}  setup {setup[0]:+8.1f} ps  tns {setup[1]:9.1f}  failing {setup[2]:5d}"
              f"   hold {hold[0]:+8.1f} ps  tns {hold[1]:9.1f}  failing {hold[2]:5d}   unannotated {count}"
              + (f"   ({'; '.join(gating)}, judged by sign-off)" if gating else "")
              + "".join(f"   reference {clock} {pin}" for clock, pin in sorted(figures["references"].items())))
        if args.references and not figures["references"]:
            failures.append(f"no port reference from the top's own session in {mode} at {corner}")
        for key, value in (("setup", setup[0]), ("hold", hold[0])):
            if key not in worst or value < worst[key][0]:
                worst[key] = (value, mode, corner)
            if value < 0:
                failures.append(f"{key} {value:+.1f} ps in {mode} at {corner}")
        if count:
            failures.append(f"{count} loaded nets without parasitics in {mode} at {corner} ({' '.join(names[:3])})")
    figure = ", ".join(f"{key} {value:+.1f} ps ({mode} {corner})" for key, (value, mode, corner) in sorted(worst.items(), reverse=True))
    summary = f"{len(found)} of {len(args.modes) * len(CORNERS)} mode and corner sessions, worst {figure or 'none'}"
    if failures:
        print(f"flat timing {args.name}: FAIL, {summary}; {'; '.join(failures)}")
        return 1
    print(f"flat timing {args.name}: PASS, {summary}")
    return 0


def judge_clocks(args):
    found, missing = sessions(args.dir, [args.mode])
    failures = [f"no session for {', '.join(missing)}"] if missing else []
    clocks = sorted({clock for figures in found.values() for clock, _ in figures["clocks"]})
    if found and not clocks:
        failures.append("no clock reaches a flip-flop")
    worst_of = {}
    for clock in clocks:
        target = next((item for item in CLOCK_TARGETS if fnmatch.fnmatch(clock, item[0])), None)
        if target is None:
            continue
        pattern, group, insertion_limit, skew_limit = target
        worst_insertion = None
        worst_skew = None
        for corner in CORNERS:
            figures = found.get((args.mode, corner))
            if not figures:
                continue
            table = figures["clocks"]
            where = group if (clock, group) in table else "all"
            if (clock, where) not in table:
                failures.append(f"{clock} reaches no flip-flop at {corner}")
                continue
            pins, low, high, _ = table[(clock, where)]
            pins_all, low_all, high_all, skew = table[(clock, "all")]
            earliest, latest = figures["pins"][(clock, "all")]
            print(f"{clock:9s} {corner}  flops {pins_all:6d}  arrival {low_all:6.1f} to {high_all:6.1f} ps  skew {skew:6.1f} ps"
                  f"  insertion at {where} flops {high:6.1f} ps  earliest {earliest}  latest {latest}")
            if worst_insertion is None or high > worst_insertion[0]:
                worst_insertion = (high, corner)
            if worst_skew is None or skew > worst_skew[0]:
                worst_skew = (skew, corner)
            if high > insertion_limit:
                failures.append(f"{clock} insertion {high:.1f} ps at {corner} over {insertion_limit:g}")
            if skew_limit is not None and skew > skew_limit:
                failures.append(f"{clock} skew {skew:.1f} ps at {corner} over {skew_limit:g}")
        if worst_insertion:
            insertion, skew_value = worst_of.get(pattern, (0.0, 0.0))
            worst_of[pattern] = (max(insertion, worst_insertion[0]), max(skew_value, worst_skew[0]))
    figures_out = []
    for pattern, insertion_limit, skew_limit in ((item[0], item[2], item[3]) for item in CLOCK_TARGETS):
        if pattern not in worst_of:
            continue
        insertion, skew_value = worst_of[pattern]
        text = f"{pattern} {insertion:.0f}/{insertion_limit:g} ps"
        if skew_limit is not None:
            text += f" skew {skew_value:.0f}/{skew_limit:g}"
        figures_out.append(text)
    summary = f"worst insertion and skew against the limit: {', '.join(figures_out) or 'none measured'}"
    if failures:
        print(f"clock trees {args.name}: FAIL, {summary}; {'; '.join(failures)}")
        return 1
    print(f"clock trees {args.name}: PASS, {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="judge the timing sessions of a level")
    commands = parser.add_subparsers(dest="command", required=True)
    flat = commands.add_parser("flat")
    flat.add_argument("--dir", required=True)
    flat.add_argument("--name", required=True)
    flat.add_argument("--modes", nargs="+", default=["func", "shift"])
    flat.add_argument("--references", action="store_true", help="every session must name its port reference")
    clocks = commands.add_parser("clocks")
    clocks.add_argument("--dir", required=True)
    clocks.add_argument("--name", required=True)
    clocks.add_argument("--mode", default="func")
    args = parser.parse_args()
    return judge_flat(args) if args.command == "flat" else judge_clocks(args)


if __name__ == "__main__":
    sys.exit(main())

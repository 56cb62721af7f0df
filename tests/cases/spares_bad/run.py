#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "..", "scripts", "spares", "spares.py")
KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")


def run(command, log):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log, "w") as file:
        file.write(result.stdout)
    return result.returncode, result.stdout.splitlines()


def covering(def_path, result, listing, reach):
    worst = None
    for line in open(result):
        match = re.match(r"reach: worst \S+ um from (\S+) to ", line)
        if match:
            worst = match.group(1)
    if worst is None:
        sys.exit(f"run: no worst register in {result}")
    place = None
    units = 1000.0
    for line in open(def_path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        match = re.match(r"\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match and match.group(1).replace("\\", "") == worst:
            place = (int(match.group(2)) / units, int(match.group(3)) / units)
            break
    if place is None:
        sys.exit(f"run: {worst} is not placed in {def_path}")
    found = set()
    for line in open(listing):
        fields = line.split()
        if len(fields) >= 5 and fields[1].startswith("spare_") and fields[2].startswith("SDFH"):
            if abs(float(fields[3]) - place[0]) + abs(float(fields[4]) - place[1]) <= reach + 2.0:
                found.add(fields[0])
    if not found:
        sys.exit(f"run: no cluster reaches {worst}")
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description="the spare check on a good layout and on two bad variants of it")
    parser.add_argument("--out", required=True, help="folder for the variants and the reports")
    parser.add_argument("--def", dest="def_path", default=os.path.join(HERE, "tiny.def"), help="layout with good spares")
    parser.add_argument("--name", default="spares_tiny")
    parser.add_argument("--lef", action="append", help="LEF files (repeatable), the kit's RVT cells and one SRAM when not given")
    parser.add_argument("--reach-um", default="25")
    parser.add_argument("--share-min", default="10")
    parser.add_argument("--share-max", default="40")
    parser.add_argument("--move", action="append", help="cluster to move out of reach (repeatable, c01 when not given, auto for those that reach the worst register)")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lefs = args.lef or [os.path.join(KIT_LEF, "asap7sc7p5t_28_R_1x_220121a.lef"), os.path.join(KIT_LEF, "fakeram_256x64.lef")]
    check = [sys.executable, CHECK, "--reach-um", args.reach_um, "--share-min", args.share_min, "--share-max", args.share_max]
    for lef in lefs:
        check += ["--lef", lef]
    passed = failed = 0

    def report(case, good, detail):
        nonlocal passed, failed
        good = bool(good)
        print(f"{'PASS' if good else 'FAIL'}  {case:<8} {detail}")
        passed += good
        failed += not good

    # good layout
    code, lines = run(check + ["--name", args.name, "--def", args.def_path,
                               "--list", os.path.join(args.out, "good.list")], os.path.join(args.out, "good.txt"))
    report("good", code == 0 and lines[-1:] and lines[-1].startswith(f"spares {args.name}: PASS"),
           lines[-1] if lines else "no output")

    # one spare input left open
    untied = os.path.join(args.out, "untied.def")
    code, lines = run([sys.executable, os.path.join(HERE, "untie.py"), args.def_path, untied], os.path.join(args.out, "untie.txt"))
    taken = re.match(r"untie: (\S+) taken off", lines[-1]) if code == 0 and lines else None
    if taken:
        code, lines = run(check + ["--name", f"{args.name}_untied", "--def", untied,
                                   "--list", os.path.join(args.out, "untied.list")], os.path.join(args.out, "untied.txt"))
        expected = f"FAIL tie: {taken.group(1)} is open"
        report("untied", code == 1 and expected in lines, expected if expected in lines else f"no '{expected}'")
    else:
        report("untied", False, "the edit did not take a pin off its net")

    # clusters moved 200 um away; auto takes every cluster whose flip-flops reach the good layout's worst register
    moved = os.path.join(args.out, "moved.def")
    command = [sys.executable, os.path.join(HERE, "move_cluster.py"), args.def_path, moved]
    clusters = args.move or ["c01"]
    if clusters == ["auto"]:
        clusters = covering(args.def_path, os.path.join(args.out, "good.txt"), os.path.join(args.out, "good.list"), float(args.reach_um))
        print(f"auto: clusters {' '.join(clusters)} reach the worst register")
    for cluster in clusters:
        command += ["--cluster", cluster]
    code, lines = run(command, os.path.join(args.out, "move.txt"))
    if code == 0:
        code, lines = run(check + ["--name", f"{args.name}_moved", "--def", moved,
                                   "--list", os.path.join(args.out, "moved.list")], os.path.join(args.out, "moved.txt"))
        reach = [line for line in lines if line.startswith("FAIL reach: ")]
        report("moved", code == 1 and bool(reach), reach[0] if reach else "no 'FAIL reach' line")
    else:
        report("moved", False, "the edit moved no cell")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys

DUT = "bsf_tb.dut"
RTL_GATE = ("u_ingress.u_capture_gate", "u_ingress.clk", "u_ingress.clk_capture", "u_ingress.capture_enable")

# a clone of the capture gate in a netlist: ICGx5_ASAP7_75t_L \u_ingress.u_capture_gate.u_icg_0  (.ENA(...
CLONE = re.compile(r"^\s*ICG\w+\s+\\(u_ingress\.u_capture_gate\.\S+)\s+\(", re.M)


def netlist_gates(path):
    text = open(path).read()
    gates = []
    for instance in CLONE.findall(text):
        reference = f"{DUT}.\\{instance} "
        gates.append((instance, f"{reference}.CLK", f"{reference}.GCLK", f"{reference}.ENA"))
    return gates


def main():
    parser = argparse.ArgumentParser(description="write the module that ties the capture gate monitor to the gates of a design")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true", help="the RTL's one gate")
    source.add_argument("--netlist", help="a netlist of the top, whose gate stands in clones")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.rtl:
        gates = [(RTL_GATE[0],) + tuple(f"{DUT}.{pin}" for pin in RTL_GATE[1:])]
    else:
        gates = netlist_gates(args.netlist)
        if not gates:
            sys.exit(f"capture probe: no clone of u_ingress.u_capture_gate in {args.netlist}")

    # the highest gate first, so that gate k stands on bit k
    ports = []
    for index, name in enumerate(("clock_in", "clock_out", "enable"), start=1):
        pins = ",\n      ".join(gate[index] for gate in reversed(gates))
        ports.append(f"    .{name}({{\n      {pins}}})")
    lines = ["module capture_free_probe;", f"  capture_free #(.GATES({len(gates)})) u_monitor (",
             ",\n".join(ports), "  );", "endmodule", ""]
    with open(args.out, "w") as file:
        file.write("\n".join(lines))
    for index, gate in enumerate(gates):
        print(f"gate {index} {gate[0]}")
    print(f"capture probe: {len(gates)} gates")


if __name__ == "__main__":
    main()

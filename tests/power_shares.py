#!/usr/bin/env python3
"""Cell power of rtm by group, and the activity of its gated clocks, from the sign-off's
power table (power/instances.tsv) and activity annotation (activity/activity.tcl)."""

import re
import sys
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(clkbuf|macro_clock_buffer|macro_clock_feeder)", instance):
        return "clock tree buffers"
    if cell.startswith("BUF"):
        return "hold buffers" if instance.startswith("hold") else "other buffers"
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return "fill and taps"
    return "logic"


def read_power(path):
    count = defaultdict(int)
    total = defaultdict(float)
    leakage = 0.0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"{path}: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            instance, cell = fields[0], fields[1]
            internal, switching, leak, whole = (float(value) for value in fields[2:])
            if abs(internal + switching + leak - whole) > 1e-9 + 1e-6 * abs(whole):
                sys.exit(f"{path}:{number}: parts do not add up to the total")
            group = group_of(instance, cell)
            count[group] += 1
            total[group] += internal + switching
            if group != "macros":
                leakage += leak
    if not count["flops"] or not count["logic"]:
        sys.exit(f"{path}: no flops or no logic found")
    return count, total, leakage


def read_activity(path):
    clock = {}
    gated = {}
    # The annotation is one block of set lines, then the code that applies it.
    annotated = True
    with open(path) as annotation:
        for number, line in enumerate(annotation, start=1):
            found = ACTIVITY.match(line.strip())
            if annotated and not found:
                annotated = False
            if not found:
                if line.startswith("set "):
                    sys.exit(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
                continue
            if not annotated:
                sys.exit(f"{path}:{number}: activity after the annotation block")
            name, density = found.group(1).replace("\\", ""), float(found.group(2))
            if name.endswith("u_icg.CLK"):
                clock[name[: -len("CLK")]] = density
            elif name.endswith("u_icg.GCLK"):
                gated[name[: -len("GCLK")]] = density
    gates = sorted(set(clock) & set(gated))
    if not gates or len(gates) != len(gated):
        sys.exit(f"{path}: {len(gated)} gated clocks, {len(gates)} with their input clock")
    return {gate: gated[gate] / clock[gate] for gate in gates if clock[gate] > 0}


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: power_shares.py power/instances.tsv [activity/activity.tcl]")
    count, total, leakage = read_power(sys.argv[1])
    order = ["flops", "clock gates", "clock tree buffers", "logic", "other buffers", "hold buffers"]
    cells = sum(total[group] for group in order) + leakage
    print(f"{'group':20s} {'cells':>8s} {'mW':>8s}")
    for group in order:
        print(f"{group:20s} {count[group]:8d} {total[group] * 1e3:8.2f}")
    print(f"{'leakage, every cell':20s} {'':8s} {leakage * 1e3:8.2f}")
    print(f"{'cells in all':20s} {'':8s} {cells * 1e3:8.2f}")
    print(f"{'macros':20s} {count['macros']:8d} {total['macros'] * 1e3:8.2f}")
    if len(sys.argv) == 3:
        activity = read_activity(sys.argv[2])
        units = defaultdict(list)
        for gate, share in activity.items():
            units[gate.split(".")[0].split("[")[0]].append(share)
        print(f"gated clocks: {len(activity)}, mean activity {sum(activity.values()) / len(activity):.4f}")
        for unit in sorted(units):
            shares = units[unit]
            print(f"  {unit:20s} {len(shares):5d} gates, mean {sum(shares) / len(shares):.4f}")


main()

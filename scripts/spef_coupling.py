#!/usr/bin/env python3
"""Compares one net's capacitance in two SPEF files.

Prints the net's total capacitance in each file and every neighbour whose
coupling capacitance to it differs, in fF. A diagnostic for run records,
not a check: it fails when the net is missing from either file.

Usage: spef_coupling.py BEFORE.spef AFTER.spef NET
"""
import collections
import sys


def read_net(path, net):
    names = {}
    total = None
    coupling = collections.defaultdict(float)
    unit = None
    net_id = None
    in_map = in_net = in_cap = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                unit = float(fields[1]) * {"FF": 1.0, "PF": 1e3}[fields[2].upper()]
            elif fields[0] == "*NAME_MAP":
                in_map = True
            elif in_map and fields[0].startswith("*") and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
                if fields[1] == net:
                    net_id = fields[0]
            elif fields[0] == "*D_NET":
                in_map = False
                in_net = fields[1] in (net_id, net)
                in_cap = False
                if in_net:
                    total = float(fields[2])
            elif in_net and fields[0] == "*CAP":
                in_cap = True
            elif in_net and fields[0] in ("*RES", "*END"):
                if fields[0] == "*END":
                    break
                in_cap = False
            elif in_net and in_cap and len(fields) == 4:
                own = (net_id, net)
                first, second = (f.split(":")[0] for f in fields[1:3])
                other = second if first in own else first
                coupling[names.get(other, other)] += float(fields[3])
    if total is None:
        sys.exit(f"spef_coupling: net {net} not found in {path}")
    if unit is None:
        sys.exit(f"spef_coupling: no *C_UNIT line in {path}")
    return total * unit, {k: v * unit for k, v in coupling.items()}


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    before_path, after_path, net = sys.argv[1:]
    before_total, before = read_net(before_path, net)
    after_total, after = read_net(after_path, net)
    print(f"{net}: total {before_total:.3f} fF before, {after_total:.3f} fF after")
    rows = sorted(set(before) | set(after), key=lambda k: before.get(k, 0) - after.get(k, 0))
    for other in rows:
        delta = after.get(other, 0) - before.get(other, 0)
        if abs(delta) >= 0.001:
            print(f"  {other:40s} {before.get(other, 0):7.3f} -> {after.get(other, 0):7.3f} fF")


if __name__ == "__main__":
    main()

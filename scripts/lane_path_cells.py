#!/usr/bin/env python3
"""Lists the cells from each lane input pin to its capture flop in two netlists.

The capture paths are the buffer and hold delay cells between the pin and the
flop's D input. Where the two netlists differ, both chains are printed, with a
count by the last cell ahead of the flop, whose output transition sets the
flop's setup and hold times.

    lane_path_cells.py BEFORE.v AFTER.v
"""
import re
import sys
from collections import Counter

LANE_PORTS = re.compile(r"^(dq0_data|dq0_dmi|dq1_data|dq1_dmi|ca_data|ca_cs)(\[\d+\])?$")
INSTANCE = re.compile(r"^\s+(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*?)\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK"}


def load(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"lane_path_cells: FAIL {error}")
    ports = re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M)
    names = []
    for high, low, name in ports:
        if high:
            names += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        else:
            names.append(name)
    loads = {}
    for cell, _, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((cell, pins))
    lanes = sorted(name for name in names if LANE_PORTS.match(name))
    if not lanes:
        sys.exit(f"lane_path_cells: FAIL no lane input ports in {path}")
    return lanes, loads


def chain(loads, port):
    net = port
    cells = []
    for _ in range(16):
        found = loads.get(net)
        if not found or len(found) != 1:
            return None
        cell, pins = found[0]
        cells.append(cell.replace("_ASAP7_75t", ""))
        if "Y" not in pins:
            return cells
        net = pins["Y"]
    return None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lane_path_cells.py BEFORE.v AFTER.v")
    (before_ports, before), (after_ports, after) = load(sys.argv[1]), load(sys.argv[2])
    if before_ports != after_ports:
        sys.exit("lane_path_cells: FAIL the two netlists have other lane ports")
    changed = 0
    last = Counter()
    for port in before_ports:
        old, new = chain(before, port), chain(after, port)
        if old is None or new is None:
            sys.exit(f"lane_path_cells: FAIL the path from {port} is not a single chain to one flop")
        if old != new:
            changed += 1
            last[(old[-2] if len(old) > 1 else "-", new[-2] if len(new) > 1 else "-")] += 1
            print(f"{port:14s} {' '.join(old):40s} -> {' '.join(new)}")
    print(f"lane_path_cells: {changed} of {len(before_ports)} lane paths changed")
    for (old, new), count in last.most_common():
        print(f"lane_path_cells: last cell ahead of the flop {old} -> {new}: {count} paths")


if __name__ == "__main__":
    main()

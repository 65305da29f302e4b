#!/usr/bin/env python3
"""Checks that scan_en reaches the test enable of every clock gate of a routed netlist."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
BUFFERS = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"^ICGx\w*_ASAP7_75t_\w+$")


def fail(message):
    print(f"gate test enable: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--min-gates", type=int, default=1, help="fewest clock gates the netlist must hold")
    args = parser.parse_args()
    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(str(error))

    # NETS DRIVEN BY BUFFERS AND INVERTERS
    driver_of = {}
    gates = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if BUFFERS.match(cell):
            # A buffer with an open output, such as an unused spare cell, is on no path.
            if "Y" not in pins:
                continue
            if "A" not in pins:
                fail(f"buffer {name} ({cell}) has no A pin")
            driver_of[pins["Y"]] = (pins["A"], cell.startswith("INV"))
        elif GATE.match(cell):
            gates.append((name, pins.get("SE")))
    if not re.search(rf"^\s*input\s+{re.escape(args.enable)}\s*;", text, re.M):
        fail(f"{args.netlist} has no input {args.enable}")
    if len(gates) < args.min_gates:
        fail(f"{len(gates)} clock gates, fewer than {args.min_gates}")

    # EACH TEST ENABLE BACK TO THE PORT
    depths = []
    for name, net in gates:
        if not net:
            fail(f"clock gate {name} has no test enable connected")
        depth, inverted = 0, False
        while net != args.enable:
            if net not in driver_of or depth > 32:
                fail(f"the test enable of {name} comes from {net}, not from {args.enable} through buffers")
            net, inverting = driver_of[net]
            inverted ^= inverting
            depth += 1
        if inverted:
            fail(f"the test enable of {name} is the complement of {args.enable}")
        depths.append(depth)
    print(f"gate test enable: PASS, {args.enable} reaches SE of all {len(gates)} clock gates "
          f"through 0 to {max(depths)} buffers and inverters")


if __name__ == "__main__":
    main()

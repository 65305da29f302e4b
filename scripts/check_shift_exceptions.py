#!/usr/bin/env python3
"""Proves the shift mode's hold exceptions on the routed netlist: no value that they let through is shifted."""

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys
from collections import deque

LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
MACRO_LIBRARY = LIBRARY_DIR + "/fakeram_256x128.lib"


def fail(message):
    print(f"shift exceptions: FAIL {message}")
    sys.exit(1)


# SDC
def read_exceptions(path):
    """Returns the endpoint patterns of each hold exception with -to, by line."""
    with open(path) as handle:
        text = handle.read()
    statements = re.sub(r"\\\n", " ", text).split("\n")
    variables, exceptions = {}, []
    for number, statement in enumerate(statements, 1):
        statement = statement.strip()
        assignment = re.match(r"set (\w+) \[get_pins \{?([^\]}]*)\}?\]$", statement)
        if assignment:
            variables[assignment.group(1)] = assignment.group(2).split()
            continue
        if not statement.startswith("set_false_path") or "-hold" not in statement:
            continue
        target = re.search(r"-to (\$(\w+)|\[get_pins \{?([^\]}]*)\}?\])", statement)
        if "-to" not in statement:
            continue
        if not target:
            fail(f"cannot read the -to of line {number}: {statement}")
        patterns = variables.get(target.group(2)) if target.group(2) else target.group(3).split()
        if not patterns:
            fail(f"line {number} names {target.group(1)}, which holds no pins")
        exceptions.append((number, patterns))
    if not exceptions:
        fail(f"no hold exception with -to in {path}")
    return exceptions


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        with (gzip.open if path.endswith(".gz") else open)(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\"?(\w+)\"?\)", chunk).group(1)
            pins = {}
            for pin in re.split(r"(?<!pg_)pin\s*\(", chunk)[1:]:
                pin_name = re.match(r"\"?(\w+)\"?\)", pin).group(1)
                head = pin.split("timing (")[0]
                direction = re.search(r"direction : (\w+)", head)
                function = re.search(r"(?<!_)function : \"([^\"]+)\"", head)
                if direction:
                    pins[pin_name] = (direction.group(1), function.group(1).strip() if function else None)
            for bus in re.finditer(r"bus\s*\((\w+)\)\s*\{[^}]*?direction : (\w+)", chunk, re.S):
                pins[bus.group(1)] = (bus.group(2), None)
            flop = re.search(r"ff \(\S+\) \{[^}]*next_state : \"([^\"]+)\"", chunk)
            cells[name] = {"pins": pins, "next_state": flop.group(1) if flop else None,
                           "gate": "clock_gating_integrated_cell" in chunk, "macro": "bus (" in chunk}
    if not cells:
        fail("no cells in the Liberty files")
    return cells


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    for pin, value in values.items():
        expression = re.sub(rf"\b{pin}\b", str(value), expression)
    return eval(expression, {"__builtins__": {}})


def ignores_d_in_shift(function):
    return all(len({evaluate(function, {"D": d, "SE": 1, "SI": scan_in}) for d in (0, 1)}) == 1
               for scan_in in (0, 1))


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        fail(f"no instances in {path}")
    ports = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\w+)", text, re.M))
    return instances, ports


class Design:
    def __init__(self, instances, ports, cells, enable):
        self.instances, self.ports, self.cells, self.enable = instances, ports, cells, enable
        self.drivers, self.loads = {}, {}
        for name, (master, pins) in instances.items():
            if master not in cells:
                fail(f"no Liberty for {master} ({name})")
            for pin, net in pins.items():
                direction = cells[master]["pins"].get(re.sub(r"\[\d+\]$", "", pin), ("input",))[0]
                table = self.drivers if direction == "output" else self.loads
                table.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.cells[self.instances[name][0]]

    def is_scan_flop(self, name):
        cell = self.cell(name)
        return cell["next_state"] is not None and "SE" in cell["pins"] and "SI" in cell["pins"]

    def held_by_enable(self, net):
        """True when the net is the scan enable through buffers and an even number of inverters."""
        inverted = False
        for _ in range(64):
            if net == self.enable:
                return not inverted
            driving = self.drivers.get(net, [])
            if len(driving) != 1:
                return False
            name, pin = driving[0]
            master, pins = self.instances[name]
            inputs = [p for p, (direction, _) in self.cells[master]["pins"].items() if direction == "input"]
            function = self.cells[master]["pins"][pin][1]
            if len(inputs) != 1 or function not in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})"):
                return False
            inverted ^= function != inputs[0]
            net = pins.get(inputs[0], "")
        return False

    def shift_safe_sinks(self, start):
        """Follows the outputs of a flop that is on no chain. Returns the sinks that could change a shift."""
        bad, seen, work = [], {start}, deque([start])
        while work:
            name = work.popleft()
            master, pins = self.instances[name]
            for pin, net in pins.items():
                if self.cells[master]["pins"].get(pin, ("input",))[0] != "output":
                    continue
                if net in self.ports:
                    bad.append(f"port {net}")
                for load, load_pin in self.loads.get(net, []):
                    cell = self.cell(load)
                    if cell["gate"]:
                        enable = self.instances[load][1].get("SE", "")
                        if load_pin != "ENA" or not self.held_by_enable(enable):
                            bad.append(f"{load}/{load_pin}")
                    elif cell["next_state"] is not None:
                        if load_pin != "D":
                            bad.append(f"{load}/{load_pin}")
                        elif self.is_scan_flop(load):
                            if not (ignores_d_in_shift(cell["next_state"])
                                    and self.held_by_enable(self.instances[load][1].get("SE", ""))):
                                bad.append(f"{load}/{load_pin}")
                        elif load not in seen:
                            seen.add(load)
                            work.append(load)
                    elif load not in seen:
                        seen.add(load)
                        work.append(load)
        return bad


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", default="constraints/dcc_shift.sdc")
    parser.add_argument("--netlist", default="build/pnr/6_final.v")
    parser.add_argument("--liberty", nargs="+",
                        default=sorted(glob.glob(f"{LIBRARY_DIR}/asap7sc7p5t_[A-Z]*_[RLS]*VT_SS_nldm_2*.lib*"))
                        + [MACRO_LIBRARY])
    parser.add_argument("--enable", default="scan_en")
    arguments = parser.parse_args()

    exceptions = read_exceptions(arguments.sdc)
    cells = read_liberty(arguments.liberty)
    instances, ports = read_netlist(arguments.netlist)
    design = Design(instances, ports, cells, arguments.enable)

    failures = []
    for number, patterns in exceptions:
        scan, held = 0, 0
        for pattern in patterns:
            if not pattern.endswith("/D"):
                fail(f"line {number}: {pattern} is not a D pin")
            flops = [name for name in instances
                     if fnmatch.fnmatchcase(name, pattern[:-2]) and "D" in instances[name][1]]
            if not flops:
                fail(f"line {number}: {pattern} matches no register")
            for name in flops:
                cell = design.cell(name)
                if cell["next_state"] is None:
                    failures.append(f"line {number}: {name} is not a flop")
                elif design.is_scan_flop(name):
                    scan += 1
                    if not ignores_d_in_shift(cell["next_state"]):
                        failures.append(f"line {number}: {name} takes D while SE is high")
                    elif not design.held_by_enable(instances[name][1]["SE"]):
                        failures.append(f"line {number}: SE of {name} is not {arguments.enable}")
                else:
                    held += 1
                    failures += [f"line {number}: {name} reaches {sink}" for sink in design.shift_safe_sinks(name)]
        print(f"shift exceptions: line {number}: {scan} scan flops ignore D while {arguments.enable} is high, "
              f"{held} flops on no chain reach no scan input, clock, port or ungated enable")
    for failure in failures[:10]:
        print(f"shift exceptions: {failure}")
    if failures:
        fail(f"{len(failures)} endpoints where a value could reach a shift")
    print(f"shift exceptions: PASS, {len(exceptions)} exceptions")


if __name__ == "__main__":
    main()

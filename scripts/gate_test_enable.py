#!/usr/bin/env python3
"""Moves the test enable of every inferred clock gate from its tie to scan_en."""
import re
import sys

GATE = re.compile(r"^(  (ICGx\w+_ASAP7_75t_\w+) (\\?\S+) +\()\n((?:    \.\w+\([^()]*\),?\n)+)(  \);)$", re.M)
PIN = re.compile(r"^    \.(\w+)\(([^()]*)\)(,?)$")


# Root gates (instances named *u_icg) come from the RTL and must already be on scan_en.
def rewrite(text):
    if not re.search(r"^  input scan_en;$", text, re.M):
        sys.exit("gate_test_enable: the netlist has no scalar input scan_en")
    counts = {"inferred": 0, "root": 0}

    def gate(match):
        name = match.group(3).lstrip("\\")
        pins = []
        se = None
        for line in match.group(4).rstrip("\n").split("\n"):
            pin = PIN.match(line)
            if not pin:
                sys.exit(f"gate_test_enable: cannot read pin line {line!r} of {name}")
            pins.append([pin.group(1), pin.group(2), pin.group(3)])
            if pin.group(1) == "SE":
                se = pins[-1]
        if se is None:
            sys.exit(f"gate_test_enable: clock gate {name} has no SE pin")
        if name.endswith("u_icg"):
            if se[1] != "scan_en":
                sys.exit(f"gate_test_enable: root gate {name} has SE on {se[1]}, not scan_en")
            counts["root"] += 1
            return match.group(0)
        if not re.fullmatch(r"\\?[\w$.\[\]]+ ?", se[1]):
            sys.exit(f"gate_test_enable: inferred gate {name} has SE on {se[1]!r}, not one net")
        se[1] = "scan_en"
        counts["inferred"] += 1
        body = "".join(f"    .{p}({n}){c}\n" for p, n, c in pins)
        return f"{match.group(1)}\n{body}{match.group(5)}"

    result = GATE.sub(gate, text)
    if counts["inferred"] == 0:
        sys.exit("gate_test_enable: the netlist has no inferred clock gate")
    return result, counts


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gate_test_enable.py IN.v OUT.v")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    result, counts = rewrite(text)
    with open(sys.argv[2], "w") as handle:
        handle.write(result)
    print(f"gate_test_enable: SE of {counts['inferred']} inferred clock gates on scan_en; "
          f"{counts['root']} root gates already on it")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_list(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                names.add(line)
    return names


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist without the spare cells that no fix uses.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--used", required=True, help="spare cells that a fix connects, one per line")
    parser.add_argument("--rename", action="append", default=[], metavar="SPARE=REGISTER",
                        help="gives a used spare flip-flop the instance name of the register that it holds")
    args = parser.parse_args()

    renames = {}
    for entry in args.rename:
        spare, separator, register = entry.partition("=")
        if not separator or not spare or not register:
            sys.exit(f"netlist_without_spares: cannot read --rename {entry}")
        renames[spare] = register

    used = read_list(args.used)
    text = open(args.netlist).read()

    # STATEMENTS
    # Instances end at ');', and the module header and declarations pass unchanged.
    kept = []
    dropped = 0
    found_used = set()
    for statement in re.split(r"(?<=;)\n", text):
        match = INSTANCE.match(statement)
        name = match.group(2) if match else ""
        if not name.startswith("spare_"):
            kept.append(statement)
            continue
        if name in used:
            found_used.add(name)
            if name in renames:
                statement = statement.replace(f" {name} (", f" \\{renames[name]} (", 1)
            kept.append(statement)
            continue
        if re.fullmatch(r"spare_\d+_tie", name):
            kept.append(statement)
            continue
        for pin, net in CONNECTION.findall(match.group(3)):
            if net and not re.fullmatch(r"spare_\d+_tie_lo", net):
                sys.exit(f"netlist_without_spares: {name}/{pin} is on {net}, not on a tie net, and is not listed")
        dropped += 1

    unknown = set(renames) - used
    if unknown:
        sys.exit("netlist_without_spares: renamed cells not in the used list: " + " ".join(sorted(unknown)))
    missing = used - found_used
    if missing:
        sys.exit("netlist_without_spares: listed spares not in the netlist: " + " ".join(sorted(missing)))
    if dropped == 0:
        sys.exit("netlist_without_spares: no spare cell found")

    # Tie cells stay, since a used spare may keep inputs on its cluster's tie net.
    with open(args.output, "w") as handle:
        handle.write("\n".join(kept))
    print(f"netlist_without_spares: {dropped} unused spare cells dropped, {len(found_used)} used ones and the tie cells kept")


if __name__ == "__main__":
    main()

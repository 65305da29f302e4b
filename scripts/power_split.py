#!/usr/bin/env python3
"""Split the sign-off workload power by group and unit."""
import argparse
import json
import math
import pathlib
import sys
import tomllib

COLUMNS = ["instance", "cell", "group", "unit", "internal_w", "switching_w", "leakage_w",
           "clock_pin_w", "gate", "enable_duty", "bits"]
GROUPS = ["clock", "register", "logic", "sram", "physical"]
NEEDED = ["clock", "register", "logic", "sram"]
TOLERANCE_PCT = 2.0


class SplitError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise SplitError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise SplitError(f"{where}: '{text}' is not finite")
    return value


def read_table(path):
    if not path.is_file():
        raise SplitError(f"missing table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise SplitError(f"{path}:1: the header is not {' '.join(COLUMNS)}")
    rows = []
    for index, line in enumerate(lines[1:], 2):
        where = f"{path}:{index}"
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise SplitError(f"{where}: {len(fields)} fields where {len(COLUMNS)} are expected")
        row = dict(zip(COLUMNS, fields))
        if row["group"] not in GROUPS:
            raise SplitError(f"{where}: unknown group '{row['group']}'")
        for name in ("internal_w", "switching_w", "leakage_w"):
            row[name] = number(row[name], where)
        if row["group"] == "register":
            row["clock_pin_w"] = number(row["clock_pin_w"], where)
        elif row["clock_pin_w"] == "-":
            row["clock_pin_w"] = 0.0
        else:
            raise SplitError(f"{where}: a clock pin part '{row['clock_pin_w']}' on a cell that is no register")
        if row["cell"].startswith("ICG"):
            row["enable_duty"] = number(row["enable_duty"], where)
            row["bits"] = int(number(row["bits"], where))
        elif row["enable_duty"] != "-" or row["bits"] != "-":
            raise SplitError(f"{where}: an enable duty or bit count on a cell that is no clock gate")
        rows.append(row)
    if not rows:
        raise SplitError(f"{path} holds no instance")
    missing = [group for group in NEEDED if not any(row["group"] == group for row in rows)]
    if missing:
        raise SplitError(f"{path} has no {', '.join(missing)} group")
    return rows


def read_report(path):
    if not path.is_file():
        raise SplitError(f"missing report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise SplitError(f"{path}: {error}") from None
    check = report.get("checks", {}).get("power")
    if not check:
        raise SplitError(f"{path} has no power check")
    figures = {}
    for name in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        value = check.get("figures", {}).get(name, {})
        value = value.get("value") if isinstance(value, dict) else value
        if not isinstance(value, (int, float)):
            raise SplitError(f"{path}: the power check has no figure {name}")
        figures[name] = value
    return figures


def macro_power(path):
    """Assumed mW per macro master, from power.macro_mw of the configuration and its includes."""
    if not path.is_file():
        raise SplitError(f"missing configuration {path}")
    try:
        config = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise SplitError(f"{path}: {error}") from None
    milliwatts = {}
    for include in config.get("include", []):
        milliwatts |= macro_power(pathlib.Path(include))
    return milliwatts | config.get("power", {}).get("macro_mw", {})


def table(headings, rows, widths):
    lines = ["  ".join(f"{text:>{width}}" if index else f"{text:<{width}}"
                       for index, (text, width) in enumerate(zip(headings, widths)))]
    for row in rows:
        lines.append("  ".join(f"{text:>{width}}" if index else f"{text:<{width}}"
                               for index, (text, width) in enumerate(zip(row, widths))))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off power run folder")
    parser.add_argument("--split", required=True, help="folder of instances.tsv, and of the result")
    parser.add_argument("--config", required=True, help="sign-off configuration of the run")
    parser.add_argument("--out", help="result file, by default split.txt in the split folder")
    args = parser.parse_args()
    run = pathlib.Path(args.run)
    split = pathlib.Path(args.split)
    out = pathlib.Path(args.out) if args.out else split / "split.txt"

    try:
        rows = read_table(split / "instances.tsv")
        figures = read_report(run / "report.json")
        assumed = macro_power(pathlib.Path(args.config))
    except SplitError as error:
        print(f"POWER SPLIT FAIL: {error}")
        return 1

    # ASSUMED MACRO POWER
    # Sign-off adds power.macro_mw to every copy of the macro, on top of its Liberty power.
    for row in rows:
        row["assumed_w"] = assumed.get(row["cell"], 0.0) / 1e3 if row["group"] == "sram" else 0.0
        row["total_w"] = row["internal_w"] + row["switching_w"] + row["leakage_w"] + row["assumed_w"]
    total = sum(row["total_w"] for row in rows) * 1e3
    if total <= 0:
        print("POWER SPLIT FAIL: the split total is not positive")
        return 1

    report = [f"Power split of {run} (report power_mw {figures['power_mw']:.3f} mW)", ""]

    # BY GROUP
    group_rows = []
    for group in GROUPS:
        members = [row for row in rows if row["group"] == group]
        parts = [sum(row[name] for row in members) * 1e3
                 for name in ("internal_w", "switching_w", "leakage_w", "assumed_w", "total_w")]
        group_rows.append([group, str(len(members))] + [f"{value:.3f}" for value in parts]
                          + [f"{100 * parts[-1] / total:.1f}"])
        if group == "register":
            clock_pins = sum(row["clock_pin_w"] for row in members) * 1e3
            group_rows.append(["  clock pins", "", f"{clock_pins:.3f}", "", "", "", f"{clock_pins:.3f}",
                               f"{100 * clock_pins / total:.1f}"])
    group_rows.append(["total", str(len(rows)), "", "", "", "", f"{total:.3f}", "100.0"])
    report += table(["group", "cells", "internal", "switching", "leakage", "assumed", "total mW", "share %"],
                    group_rows, [12, 7, 9, 9, 9, 9, 9, 7])
    report.append("")

    # BY UNIT
    units = sorted({row["unit"] for row in rows}, key=lambda unit: (not unit.startswith("u_"), unit))
    unit_rows = []
    for unit in units:
        members = [row for row in rows if row["unit"] == unit]
        parts = [sum(row["total_w"] for row in members if row["group"] == group) * 1e3 for group in NEEDED]
        clock_pins = sum(row["clock_pin_w"] for row in members) * 1e3
        unit_total = sum(row["total_w"] for row in members) * 1e3
        unit_rows.append([unit, str(sum(row["group"] == "register" for row in members))]
                         + [f"{value:.3f}" for value in parts[:2]] + [f"{clock_pins:.3f}"]
                         + [f"{value:.3f}" for value in parts[2:]]
                         + [f"{unit_total:.3f}", f"{100 * unit_total / total:.1f}"])
    report += table(["unit", "regs", "clock", "register", "clock pins", "logic", "sram", "total mW", "share %"],
                    unit_rows, [12, 6, 8, 9, 10, 8, 8, 9, 7])
    report.append("")

    # CLOCK GATES
    # The duty of ENA is the share of cycles in which the gate lets the clock through.
    # Bits are the registers whose nearest gate it is, so a root gate omits those behind inferred gates.
    gates = [row for row in rows if row["cell"].startswith("ICG")]
    inferred = [row for row in gates if row["instance"].startswith("clockgate")]
    root_rows = [[row["instance"], str(row["bits"]), f"{row['enable_duty']:.3f}"]
                 for row in gates if row not in inferred]
    report += table(["root gate", "direct bits", "ENA duty"], root_rows, [24, 11, 8])
    report.append("")
    if inferred:
        gate_rows = []
        for unit in sorted({row["unit"] for row in inferred}) + ["total"]:
            members = [row for row in inferred if unit in (row["unit"], "total")]
            bits = sum(row["bits"] for row in members)
            mean = sum(row["enable_duty"] for row in members) / len(members)
            weighted = sum(row["enable_duty"] * row["bits"] for row in members) / bits if bits else 0.0
            gate_rows.append([unit, str(len(members)), str(bits), f"{mean:.3f}", f"{weighted:.3f}"])
        report += table(["inferred by unit", "gates", "bits", "mean ENA duty", "per bit"], gate_rows, [16, 6, 6, 13, 7])
    else:
        report.append("No inferred clock gates.")
    report.append("")

    # AGAINST SIGN-OFF
    # Sign-off counts fill, tap and tie cells as combinational.
    group_total = {group: sum(row["total_w"] for row in rows if row["group"] == group) * 1e3 for group in GROUPS}
    pairs = [("clock", group_total["clock"], "clock_power_mw"),
             ("register", group_total["register"], "sequential_power_mw"),
             ("logic", group_total["logic"] + group_total["physical"], "combinational_power_mw"),
             ("sram", group_total["sram"], "macro_power_mw")]
    report += table(["group", "split mW", "sign-off", "figure"],
                    [[group, f"{mine:.3f}", f"{figures[name]:.3f}", name] for group, mine, name in pairs],
                    [12, 9, 9, 22])
    error_pct = 100 * (total - figures["power_mw"]) / figures["power_mw"]
    verdict = "PASS" if abs(error_pct) <= TOLERANCE_PCT else "FAIL"
    report.append("")
    report.append(f"POWER SPLIT {verdict}: split total {total:.3f} mW against power_mw {figures['power_mw']:.3f} mW "
                  f"({error_pct:+.2f}%, limit {TOLERANCE_PCT:g}%)")

    text = "\n".join(report) + "\n"
    print(text, end="")
    try:
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(text)
    except OSError as error:
        print(f"POWER SPLIT FAIL: cannot write {out}: {error}")
        return 1
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

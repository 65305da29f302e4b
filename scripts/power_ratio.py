#!/usr/bin/env python3
import argparse
import json
import sys


def cell_power(path):
    with open(path) as source:
        report = json.load(source)
    check = report.get("checks", {}).get("power")
    if check is None:
        raise ValueError("no power check in the report")
    if check.get("status") != "pass":
        raise ValueError(f"power check status is {check.get('status')}")
    figures = {}
    for name in ("power_mw", "macro_power_mw"):
        value = check.get("figures", {}).get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)):
            raise ValueError(f"no figure {name}")
        figures[name] = value
    return figures["power_mw"] - figures["macro_power_mw"], figures, report.get("inputs", {})


def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power")
    parser.add_argument("--full", default="build/signoff/power_full/report.json")
    parser.add_argument("--idle", default="build/signoff/power_idle/report.json")
    parser.add_argument("--limit", type=float, default=15.0, help="percent of full-load power")
    args = parser.parse_args()

    power = {}
    inputs = {}
    for run, path in (("full", args.full), ("idle", args.idle)):
        try:
            power[run], figures, inputs[run] = cell_power(path)
        except (OSError, ValueError) as error:
            print(f"POWER RATIO FAIL: {run} run, {path}: {error}")
            return 1
        print(f"{run:5} {power[run]:9.3f} mW standard cells "
              f"({figures['power_mw']:.3f} mW total, {figures['macro_power_mw']:.3f} mW macros)")

    # Both runs must have judged the same layout and sources.
    changed = sorted(name for name in inputs["full"].keys() | inputs["idle"].keys()
                     if inputs["full"].get(name) != inputs["idle"].get(name))
    if changed:
        print(f"POWER RATIO FAIL: the runs differ in {', '.join(changed)}")
        return 1
    if not inputs["full"]:
        print("POWER RATIO FAIL: the reports list no inputs")
        return 1
    if power["full"] <= 0:
        print("POWER RATIO FAIL: full-load power is not positive")
        return 1
    ratio = 100.0 * power["idle"] / power["full"]
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"POWER RATIO {verdict}: idle is {ratio:.1f}% of full load (limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

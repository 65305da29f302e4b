#!/usr/bin/env python3
"""Shows that the view check fails when one lane pin's hold in the FF view is off by 6 ps.

    test_check_views_lanes.py HANDOFF_DIR FINAL_DEF DATASHEET
"""
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
PIN = "dq0_data[0]"
ERROR = 6.0  # ps, beyond the check's tolerance


def expect(condition, message):
    if not condition:
        print(f"test: FAIL {message}")
        sys.exit(1)


def run_check(folder, final_def, sheet):
    command = [sys.executable, str(SCRIPTS / "check_views.py"), str(folder), str(final_def), "--datasheet", str(sheet)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout.strip().splitlines()


# HOLD OF ONE PIN RAISED
def shift_hold(text):
    pin = re.search(rf'pin\("{re.escape(PIN)}"\) \{{.*?\n    \}}\n', text, re.S)
    expect(pin, f"no pin {PIN} in the FF view")
    block = pin.group(0)
    arcs = [arc for arc in re.finditer(r"timing\(\) \{.*?\n      \}\n", block, re.S) if "hold_rising" in arc.group(0)]
    expect(len(arcs) == 1, f"{PIN} has {len(arcs)} hold arcs in the FF view")
    arc = arcs[0].group(0)

    def raise_values(match):
        body, count = re.subn(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + ERROR:.2f}", match.group(1))
        expect(count, "a hold table without numbers")
        return f"values({body})"

    changed, count = re.subn(r"values\(([^)]*)\)", raise_values, arc)
    expect(count == 2, f"{PIN} hold arc has {count} tables, expected rise and fall")
    return text.replace(block, block.replace(arc, changed))


def main():
    expect(len(sys.argv) == 4, "usage: test_check_views_lanes.py HANDOFF_DIR FINAL_DEF DATASHEET")
    folder, final_def, sheet = (Path(argument) for argument in sys.argv[1:])

    code, lines = run_check(folder, final_def, sheet)
    expect(code == 0 and lines and lines[-1] == "views: PASS", f"the views as written do not pass: {lines[-1:]}")
    print(f"test: views as written: {lines[-1]}")

    with tempfile.TemporaryDirectory() as scratch:
        copy = Path(scratch) / "views"
        copy.mkdir()
        for item in folder.iterdir():
            if item.is_file():
                if item.suffix in (".lib", ".sdc", ".lef"):
                    shutil.copy(item, copy / item.name)
                else:
                    (copy / item.name).symlink_to(item.resolve())
        view = copy / "dcc_FF.lib"
        view.write_text(shift_hold(view.read_text()))
        code, lines = run_check(copy, final_def, sheet)
        expect(code == 1, f"the view with {PIN} hold raised by {ERROR} ps gave exit {code}: {lines[-1:]}")
        expect(lines and lines[-1].startswith("views: FAIL FF hold of ") and PIN in lines[-1],
               f"the check failed for another reason: {lines[-1:]}")
        print(f"test: {PIN} hold raised by {ERROR} ps in the FF view: {lines[-1]}")
    print("test: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import contextlib
import io
import re
import subprocess
import sys
import tempfile
from decimal import Decimal
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
sys.path.insert(0, str(SCRIPTS))
import check_views  # noqa: E402


def expect(condition, message):
    if not condition:
        print(f"test: FAIL {message}")
        sys.exit(1)


# The check stops through sys.exit, so its message is taken from stdout.
def run_compare(text, reference_text):
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            return check_views.compare_lefs(text, reference_text), None
    except SystemExit as stop:
        return None, f"exit {stop.code}: {output.getvalue().strip()}"


def pin_block(text, name):
    block = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    expect(block, f"no PIN {name} block in the LEF")
    return block


# ONE SIGNAL PIN MOVED UP
def move_pin(text, step):
    _, pins = check_views.read_abstract(text, "the original LEF")
    movable = [name for name, (_, use, ports) in sorted(pins.items())
               if use == "SIGNAL" and len(ports) == 1 and len(ports[0]) == 1]
    expect(movable, "no signal pin with a single RECT")
    name = movable[0]

    block = pin_block(text, name)
    rectangles = re.findall(r"^ *RECT .*$", block.group(0), re.M)
    expect(len(rectangles) == 1, f"PIN {name} has {len(rectangles)} RECT lines")
    x0, y0, x1, y1 = rectangles[0].split()[1:5]
    moved_line = re.sub(r"RECT .*$", f"RECT  {x0} {Decimal(y0) + step} {x1} {Decimal(y1) + step} ;", rectangles[0])
    moved = block.group(0).replace(rectangles[0], moved_line)
    return name, text[:block.start()] + moved + text[block.end():], rectangles[0].strip(), moved_line.strip()


def run_check(folder, reference):
    command = [sys.executable, str(SCRIPTS / "check_views.py"), str(folder), str(folder / "6_final.def"),
               "--reference-lef", str(reference)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout.strip().splitlines()


def main():
    expect(len(sys.argv) == 2, "usage: test_check_views_lef.py HANDOFF_LEF")
    reference = Path(sys.argv[1]).absolute()
    expect(reference.is_file(), f"missing {reference}")
    original = reference.read_text()
    units = re.search(r"^\s*DATABASE MICRONS (\d+) ;", original, re.M)
    expect(units, f"no DATABASE MICRONS in {reference}")
    step = Decimal(1) / Decimal(units.group(1))

    name, moved, before, after = move_pin(original, step)
    changed = [pair for pair in zip(original.splitlines(), moved.splitlines()) if pair[0] != pair[1]]
    expect(len(changed) == 1 and len(original.splitlines()) == len(moved.splitlines()),
           f"the moved copy differs in {len(changed)} lines, expected one")
    print(f"test: PIN {name} moved up by {step} um ({before} -> {after})")

    # Comparison alone
    differing, message = run_compare(original, original)
    expect(differing == [], f"the unmodified copy gave {differing} {message}")
    print(f"test: compare_lefs, unmodified copy against {reference}: no pin differs")
    differing, message = run_compare(moved, original)
    expect(differing == [name], f"the moved copy gave {differing} {message}, expected [{name}]")
    print(f"test: compare_lefs, moved copy against {reference}: {', '.join(differing)}")

    # Strict reading
    block = pin_block(original, name)
    bad_number = block.group(0).replace(before, before.replace(" ;", "x ;"))
    differing, message = run_compare(original.replace(block.group(0), bad_number), original)
    expect(message and message.startswith("exit 1: views: FAIL cannot read"), f"a bad RECT gave {differing} {message}")
    print(f"test: a RECT with a bad number fails, {message}")
    without_port = re.sub(r"^    PORT\n.*?^    END\n", "", block.group(0), flags=re.M | re.S)
    differing, message = run_compare(original.replace(block.group(0), without_port), original)
    expect(message and message.endswith(f"PIN {name} has no PORT in the LEF"),
           f"a PIN without a PORT gave {differing} {message}")
    print(f"test: a PIN without a PORT fails, {message}")

    # Command line
    # The copied folder holds only the abstract, so a passing comparison
    # is followed by the expected stop at the missing final DEF.
    with tempfile.TemporaryDirectory() as scratch:
        unmodified_folder = Path(scratch) / "unmodified"
        moved_folder = Path(scratch) / "moved"
        for folder, text in ((unmodified_folder, original), (moved_folder, moved)):
            folder.mkdir()
            (folder / "dcc.lef").write_text(text)

        code, lines = run_check(unmodified_folder, reference)
        expect(len(lines) == 2 and lines[0].startswith("views: LEF SIZE and ") and lines[0].endswith(str(reference))
               and lines[1].startswith("views: FAIL missing") and "6_final.def" in lines[1] and code == 1,
               f"the unmodified copy gave exit {code}: {lines}")
        print(f"test: check_views.py, unmodified copy: {lines[0]}")
        print(f"test: check_views.py, unmodified copy then stops as expected: {lines[1]}")

        code, lines = run_check(moved_folder, reference)
        expect(code == 1 and len(lines) == 1 and lines[0].startswith("views: FAIL LEF pins differ")
               and lines[0].endswith(f": {name}"), f"the moved copy gave exit {code}: {lines}")
        print(f"test: check_views.py, moved copy, exit {code}, {lines[0]}")
    print("test: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
sys.path.insert(0, str(SCRIPTS))
import check_spares  # noqa: E402
import def_reader  # noqa: E402


class SetupError(Exception):
    pass


def section(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        raise SetupError(f"no {name} section in the DEF")
    return start.end(), end.start()


def replace_section(text, name, edit):
    start, end = section(text, name)
    return text[:start] + edit(text[start:end]) + text[end:]


def component(text, name):
    start, end = section(text, "COMPONENTS")
    match = re.compile(rf"^[ \t]*- {re.escape(name)}\s[^;]*;", re.M).search(text, start, end)
    if not match:
        raise SetupError(f"no component {name} in the DEF")
    return match


def move_component(text, name, dx, dy):
    match = component(text, name)
    point = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(0))
    if not point:
        raise SetupError(f"component {name} has no location")
    x, y = int(point.group(1)), int(point.group(2))
    moved = (match.group(0)[:point.start(1)] + f"{x + dx} {y + dy}" + match.group(0)[point.end(2):])
    return text[:match.start()] + moved + text[match.end():], (x, y)


# BAD COPIES
def remove_cluster(text, cluster):
    prefix = re.escape(f"spare_{cluster}_")
    removed = []

    def drop_components(body):
        pattern = re.compile(rf"^[ \t]*- {prefix}\S*\s[^;]*;[ \t]*\n", re.M)
        removed.extend(pattern.findall(body))
        return pattern.sub("", body)

    text = replace_section(text, "COMPONENTS", drop_components)
    if not removed:
        raise SetupError(f"no component of cluster {cluster} in the DEF")
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text[:count.start(1)] + str(int(count.group(1)) - len(removed)) + text[count.end(1):]
    text = replace_section(text, "NETS", lambda body: re.sub(rf"\(\s*{prefix}\S*\s+\S+\s*\) ?", "", body))
    if re.search(r"^GROUPS ", text, re.M):
        text = replace_section(text, "GROUPS", lambda body: re.sub(rf"(?<=\s){prefix}\S*(?=\s)", "", body))
    return text, len(removed)


def connect_output(text, instance, pin):
    connection = rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\) ?"
    text = replace_section(text, "NETS", lambda body: re.sub(connection, "", body))
    start, end = section(text, "NETS")
    for net in re.compile(r"^[ \t]*- (\S+)((?:\s*\([^()]*\))+)", re.M).finditer(text, start, end):
        pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", net.group(2))
        if len(pins) >= 2 and not any(name.startswith("spare_") or name == "PIN" for name in pins):
            joined = text[:net.end(1)] + f" ( {instance} {pin} )" + text[net.end(1):]
            return joined, net.group(1)
    raise SetupError("no signal net between two cells in the DEF")


def far_point(die, sites, units, reach):
    """Returns the point of the die farthest from every cluster site, in DEF units."""
    if not die:
        raise SetupError("no DIEAREA in the DEF")
    x1, y1, x2, y2 = die
    points = [(round(site.x * units), round(site.y * units)) for site in sites.values()]
    step = max(units, (x2 - x1) // 200)
    best = (-1, None)
    for x in range(x1, x2 + 1, step):
        for y in range(y1, y2 + 1, step):
            distance = min(abs(x - sx) + abs(y - sy) for sx, sy in points)
            best = max(best, (distance, (x, y)))
    # A die that is everywhere within reach of a site leaves only a point beyond its edge.
    if best[0] < 40 * units:
        best = (None, (max(sx for sx, _ in points) + 40 * units, max(sy for _, sy in points) + 40 * units))
    if best[0] is not None and best[0] <= reach * units:
        raise SetupError("no point of the die is out of reach")
    return best[1]


def first_register(text):
    start, end = section(text, "COMPONENTS")
    pattern = re.compile(rf"^[ \t]*- (\S+) ((?:{'|'.join(check_spares.REGISTER_PREFIXES)})\S*)\s", re.M)
    for match in pattern.finditer(text, start, end):
        if not match.group(1).startswith("spare_"):
            return match.group(1)
    raise SetupError("no register in the DEF")


# SPARES USED IN METAL
def drop_connection(text, instance, pin):
    start, end = section(text, "NETS")
    match = re.compile(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\) ?").search(text, start, end)
    if not match:
        raise SetupError(f"{instance} {pin} is on no net of the DEF")
    return text[:match.start()] + text[match.end():]


def add_connection(text, net, instance, pin):
    start, end = section(text, "NETS")
    match = re.compile(rf"^[ \t]*- {re.escape(net)}(?=\s)", re.M).search(text, start, end)
    if not match:
        raise SetupError(f"no net {net} in the DEF")
    return text[:match.end()] + f" ( {instance} {pin} )" + text[match.end():]


def add_net(text, net, connections):
    _, end = section(text, "NETS")
    pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
    text = text[:end] + f"    - {net} {pins} + USE SIGNAL ;\n" + text[end:]
    count = re.search(r"^NETS (\d+) ;", text, re.M)
    return text[:count.start(1)] + str(int(count.group(1)) + 1) + text[count.end(1):]


def move_input(text, instance, pin, net):
    return add_connection(drop_connection(text, instance, pin), net, instance, pin)


def data_inputs(masters, master):
    return [pin for pin in check_spares.signal_pins(masters, master, "INPUT") if pin not in masters[master]["clocks"]]


def design_loads(design, masters):
    """Yields a data input on each signal net of three or more cell pins, none of them a spare or a port."""
    for net, connections in design.nets.items():
        if len(connections) < 3 or any(instance.startswith("spare_") for instance, _ in connections):
            continue
        masters_on_net = [design.components[instance].master if instance in design.components else None
                          for instance, _ in connections]
        if any(master not in masters for master in masters_on_net):
            continue
        pins = list(zip(masters_on_net, connections))
        if any(pin in masters[master]["clocks"] for master, (_, pin) in pins):
            continue
        for master, (instance, pin) in pins:
            if masters[master]["pins"].get(pin) == "INPUT":
                yield net, instance, pin
                break


def next_load(loads):
    load = next(loads, None)
    if load is None:
        raise SetupError("too few signal nets between cells in the DEF")
    return load


def clock_net(design, masters):
    for net, connections in design.nets.items():
        for instance, pin in connections:
            kind = design.components.get(instance)
            if kind and not instance.startswith("spare_") and kind.master in masters \
                    and pin in masters[kind.master]["clocks"]:
                return net
    raise SetupError("no register clock net in the DEF")


def use_spare(text, masters, master, name, loads, clock=None):
    """Puts a spare cell in metal ahead of one load of a design net. Its first data input takes the net, its
    output drives the load, and its clock pins go on the clock net if one is given."""
    data = data_inputs(masters, master)
    outputs = check_spares.signal_pins(masters, master, "OUTPUT")
    if not data or len(outputs) != 1:
        raise SetupError(f"{master} has no data input or not one output")
    net, load, load_pin = next_load(loads)
    text = drop_connection(text, load, load_pin)
    text = move_input(text, name, data[0], net)
    if clock:
        for pin in sorted(masters[master]["clocks"]):
            text = move_input(text, name, pin, clock)
    return add_net(text, f"eco_{name}", [(name, outputs[0]), (load, load_pin)])


def spare_labels(plan, masters):
    """Returns the label of a one-input gate and that of a flip-flop."""
    gate = flop = None
    for label, master, _ in plan.cells:
        inputs = check_spares.signal_pins(masters, master, "INPUT")
        if masters[master]["clocks"]:
            flop = flop or (label, master)
        elif len(inputs) == 1 and check_spares.signal_pins(masters, master, "OUTPUT"):
            gate = gate or (label, master)
    if not gate or not flop:
        raise SetupError("the plan has no one-input gate or no flip-flop")
    return gate, flop


# RUNS
def run_check(def_path, settings, sites, used=None):
    command = [sys.executable, str(SCRIPTS / "check_spares.py"), "--def", str(def_path),
               "--settings", str(settings), "--sites", str(sites)]
    if used:
        command += ["--used", str(used)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return None, ["time-out after 300 s"]
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()


def main():
    parser = argparse.ArgumentParser(description="Feeds the spare cell check good and bad inputs.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--work", help="folder for the bad copies (default: a temporary folder)")
    args = parser.parse_args()

    try:
        plan = check_spares.read_settings(args.settings)
        sites = check_spares.read_sites(args.sites)
        masters = check_spares.read_lefs(check_spares.CELL_LEFS)
        design = def_reader.read_def(args.def_path)
        text = Path(args.def_path).read_text()
        settings_text = Path(args.settings).read_text()
        sites_text = Path(args.sites).read_text()
    except (check_spares.InputError, def_reader.DefError, OSError) as error:
        print(f"test: cannot read the good inputs: {error}")
        return 1

    with tempfile.TemporaryDirectory(prefix="spare_test_") as temporary:
        work = Path(args.work or temporary)
        work.mkdir(parents=True, exist_ok=True)
        good_def, good_settings, good_sites = Path(args.def_path), Path(args.settings), Path(args.sites)
        cases = [("good inputs", good_def, good_settings, good_sites, 0, ("SPARE PASS", ""))]
        try:
            units = design.units
            clusters = sorted(sites)
            first = check_spares.cluster_id(clusters[0])
            label = plan.cells[0][0]
            output_label, output_pins = next((kind, check_spares.signal_pins(masters, master, "OUTPUT"))
                                             for kind, master, _ in plan.cells
                                             if check_spares.signal_pins(masters, master, "OUTPUT"))

            bad, removed = remove_cluster(text, first)
            (work / "no_cluster.def").write_text(bad)
            cases.append((f"cluster {first} removed ({removed} cells)", work / "no_cluster.def",
                          good_settings, good_sites, 1, ("FAIL content", f"{removed} missing")))

            name = f"spare_{first}_{label}_0"
            bad, _ = move_component(text, name, 20 * units, 0)
            (work / "spare_moved.def").write_text(bad)
            cases.append((f"{name} moved 20 um", work / "spare_moved.def", good_settings, good_sites, 1,
                          ("FAIL place", name)))

            name = f"spare_{first}_{output_label}_0"
            bad, net = connect_output(text, name, output_pins[0])
            (work / "output_used.def").write_text(bad)
            cases.append((f"{name} {output_pins[0]} on net {net}", work / "output_used.def",
                          good_settings, good_sites, 1, ("FAIL ties", f"output {name} {output_pins[0]}")))

            register = first_register(text)
            x, y = far_point(design.die, sites, units, plan.reach)
            _, (old_x, old_y) = move_component(text, register, 0, 0)
            bad, _ = move_component(text, register, x - old_x, y - old_y)
            (work / "register_far.def").write_text(bad)
            cases.append((f"{register} moved to ({x / units:.3f}, {y / units:.3f}) um", work / "register_far.def",
                          good_settings, good_sites, 1, ("FAIL reach", register)))

            last = check_spares.cluster_id(clusters[-1])
            lines = sites_text.splitlines(keepends=True)
            kept = [line for line in lines
                    if not (line.split() and line.split()[0].isdigit() and int(line.split()[0]) == clusters[-1])]
            if len(kept) != len(lines) - 1:
                raise SetupError(f"cluster {last} is not on one line of the sites file")
            (work / "sites_short.txt").write_text("".join(kept))
            cases.append((f"cluster {last} left out of the sites file", good_def, good_settings,
                          work / "sites_short.txt", 1, ("FAIL sites", last)))

            block = re.search(r"^\s*set\s+spare_cells\s*\{", settings_text, re.M)
            row = block and re.compile(r"^[ \t]*\w+[ \t]+\S+[ \t]+\d+[ \t]*$", re.M).search(settings_text, block.end())
            if not row:
                raise SetupError("no spare cell line in the settings")
            broken = settings_text[:row.start()] + row.group(0).rstrip() + " extra" + settings_text[row.end():]
            (work / "settings_bad.tcl").write_text(broken)
            cases.append(("spare cell line with a fourth word", good_def, work / "settings_bad.tcl",
                          good_sites, 2, ("SPARE FAIL", "cannot parse spare cell line")))

            # A gate and a flip-flop of one cluster are put in design nets, as a metal fix does.
            (gate_label, gate_master), (flop_label, flop_master) = spare_labels(plan, masters)
            second = check_spares.cluster_id(clusters[1])
            gate, flop = f"spare_{first}_{gate_label}_0", f"spare_{first}_{flop_label}_0"
            other = f"spare_{second}_{gate_label}_0"
            loads = design_loads(design, masters)
            clock = clock_net(design, masters)
            eco = use_spare(text, masters, gate_master, gate, loads)
            clock_tied = use_spare(eco, masters, flop_master, flop, loads)
            eco = use_spare(eco, masters, flop_master, flop, loads, clock)
            (work / "eco.def").write_text(eco)
            (work / "eco_clock_tied.def").write_text(clock_tied)
            net, _, _ = next_load(loads)
            (work / "eco_unlisted.def").write_text(move_input(eco, other, data_inputs(masters, gate_master)[0], net))

            lists = {
                "used.txt": f"# spare cells used in metal\n{gate}\n\n{flop}   # clock on {clock}\n",
                "used_short.txt": f"{gate}\n",
                "used_unconnected.txt": f"{gate}\n{flop}\n{other}\n",
                "used_missing.txt": f"{gate}\n{flop}\nspare_{first}_{gate_label}_99\n",
                "used_bad.txt": f"{gate} {flop}\n",
            }
            for name, body in lists.items():
                (work / name).write_text(body)
            eco_cases = [
                ("listed spares connected", "eco.def", "used.txt", 0, ("SPARE PASS", "2 of them used")),
                ("connected spares checked without a list", "eco.def", None, 1, ("FAIL ties", gate)),
                (f"{flop} connected but not listed", "eco.def", "used_short.txt", 1, ("FAIL ties", flop)),
                (f"unlisted {other} input on net {net}", "eco_unlisted.def", "used.txt", 1, ("FAIL ties", other)),
                (f"{other} listed but tied and open", "eco.def", "used_unconnected.txt", 1,
                 ("FAIL used", f"output {other}")),
                ("listed name not in the plan", "eco.def", "used_missing.txt", 1,
                 ("FAIL used", f"spare_{first}_{gate_label}_99 is not a spare cell")),
                (f"{flop} listed with its clock tied", "eco_clock_tied.def", "used.txt", 1,
                 ("FAIL used", f"clock {flop}")),
                ("two names on a line of the list", "eco.def", "used_bad.txt", 2, ("SPARE FAIL", "cannot parse")),
            ]
            for title, def_name, used, want_code, expect in eco_cases:
                cases.append((title, work / def_name, good_settings, good_sites, want_code, expect,
                              used and work / used))
        except SetupError as error:
            print(f"test: cannot make the bad inputs: {error}")
            return 1

        failures = 0
        for title, def_path, settings, sites_path, want_code, (start, token), *used in cases:
            code, output = run_check(def_path, settings, sites_path, *used)
            summary = output[-1] if output else "no output"
            seen = [line for line in output if line.startswith(start) and token in line]
            if code == want_code and seen:
                print(f"pass  {title}: exit {code}, {seen[0]}")
            else:
                failures += 1
                wanted = f"'{start}'" + (f" holding '{token}'" if token else "")
                print(f"FAIL  {title}: exit {code}, {want_code} expected with a line {wanted}, last line: {summary}")

    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

import os
import subprocess
import sys

import pya

SETTINGS = ["tech_lef", "cell_lefs", "macro_lefs", "macro_master", "cell_gds_files", "klayout_tech"]


def read_settings():
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    for name in ("PNR_DIR", "PNR_NETLIST", "PNR_SDC"):
        env.setdefault(name, "")
    script = "source flow/settings.tcl\n" + "".join(f'puts "{name}\\t[set {name}]"\n' for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env, timeout=60)
    if result.returncode != 0:
        raise RuntimeError("flow/settings.tcl: " + result.stderr.strip())
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def fail(message):
    print(f"GDS: {message}")
    sys.exit(1)


def main():
    settings = read_settings()
    if not os.path.isfile(def_file):
        fail(f"no layout {def_file}")

    # READER OPTIONS
    # The technology's LEF paths count from the folder of the DEF, so every
    # LEF is named here with its full path. Cells take their layout from the
    # kit's GDS. The SRAM has none and keeps its LEF pins as a black box.
    technology = pya.Technology()
    technology.load(settings["klayout_tech"])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.lef_files = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    config.macro_layout_files = settings["cell_gds_files"].split()
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # CELL CHECK
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith(settings["macro_master"]):
            continue
        if cell.is_empty():
            empty.append(cell.name)
    if empty:
        fail(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    texts = sum(1 for layer in layout.layer_indexes() for _ in top.shapes(layer).each(pya.Shapes.STexts))
    # Time stamps are left out, so that the same layout gives the same bytes.
    save = pya.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(gds_file, save)
    print(f"GDS: {gds_file} with top {top.name}, {layout.cells()} cells, {texts} pin labels")


def_file = globals().get("def")
gds_file = globals().get("gds")
if not def_file or not gds_file:
    fail("give -rd def=FILE -rd gds=FILE")
main()

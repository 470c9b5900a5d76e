#!/usr/bin/env python3
import collections
import os
import re
import sys

import klayout.db as db

TOP = "cli_rsrp"
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_256x32.lef", "fakeram7_128x64.lef"]
CELL_GDS = ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]
SRAM = re.compile(r"fakeram7_\w+$")  # the kit has no layout for these


def fail(message):
    print(f"def_to_gds: {message}", file=sys.stderr)
    sys.exit(1)


def def_section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    return text[start.end():end.start()] if start and end else ""


def def_counts(path):
    text = open(path).read()
    masters = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", def_section(text, "COMPONENTS"), re.M))

    # a via name is the word that follows a point in a routing statement
    vias = collections.Counter()
    for section in ("SPECIALNETS", "NETS"):
        pattern = r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s();]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?"
        for name, columns, rows in re.findall(pattern, def_section(text, section)):
            if name not in ("NEW", "RECT", "MASK", "VIRTUAL"):
                vias[name] += int(columns or 1) * int(rows or 1)
    return masters, vias


def main():
    if len(sys.argv) != 3:
        fail("usage: def_to_gds.py ROUTED.def OUT.gds")
    def_path, gds_path = sys.argv[1:]
    if os.path.exists(gds_path):
        os.remove(gds_path)

    # KIT FILES
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", name) for name in LEFS]
    cell_gds = [os.path.join(platform, "gds", name) for name in CELL_GDS]
    layer_file = os.path.join(platform, "KLayout", "asap7.lyt")
    for path in [def_path, layer_file, *lefs, *cell_gds]:
        if not os.path.isfile(path):
            fail(f"{path} not found")

    # READ THE DEF
    # The .lyt names the technology LEF relative to the DEF's folder, and a LEF that is not found there costs the
    # vias it defines with only a warning, so every LEF is given with its absolute path.
    technology = db.Technology()
    technology.load(layer_file)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.paths_relative_to_cwd = True
    lefdef.lef_files = lefs
    lefdef.macro_layout_files = cell_gds
    lefdef.macro_resolution_mode = 2  # cells from the GDS only, never from LEF geometry
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(def_path, options)

    top = layout.cell(TOP)
    if top is None:
        fail(f"the DEF has no design {TOP}")
    others = [cell.name for cell in layout.top_cells() if cell.name != TOP]
    if others:
        fail(f"cells outside {TOP}: {', '.join(others)}")

    # CELLS WITHOUT LAYOUT
    via_prefix = options.lefdef_config.via_cellname_prefix
    srams, missing = [], []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith(via_prefix) or not cell.is_empty():
            continue
        (srams if SRAM.match(cell.name) else missing).append(cell.name)
    if missing:
        fail(f"no layout for {', '.join(sorted(missing))}")

    # HOLD TO THE DEF
    masters, vias = def_counts(def_path)
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    lost = [f"{name} ({count} in the DEF, {placed[name]} in the GDS)" for name, count in sorted(masters.items())
            if placed[name] != count]
    lost += [f"via {name} ({count} in the DEF, {placed[via_prefix + name]} in the GDS)" for name, count in sorted(vias.items())
             if placed[via_prefix + name] != count]
    extra = set(placed) - set(masters) - {via_prefix + name for name in vias}
    lost += [f"{name} (only in the GDS)" for name in sorted(extra)]
    if lost:
        fail(f"the GDS differs from the DEF: {'; '.join(lost)}")

    # WRITE
    save = technology.save_layout_options
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.gds2_libname = TOP
    save.write_context_info = False
    layout.write(gds_path, save)

    # SUMMARY
    instances = sum(placed[name] for name in masters)
    print(f"{gds_path}: top {TOP}, {len(masters)} masters and {len(vias)} vias in {layout.cells()} cells, "
          f"{instances} cell instances and {sum(vias.values())} via instances")
    print(f"SRAMs left empty: {', '.join(f'{name} ({placed[name]})' for name in sorted(srams)) or 'none'}")
    print("top-level shapes per layer:")
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        shapes = top.shapes(index).size()
        if shapes:
            info = layout.get_info(index)
            print(f"  {info.name or '-':10} {info.layer:3}/{info.datatype:<3} {shapes:8}")


main()

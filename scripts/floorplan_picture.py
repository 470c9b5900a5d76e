import argparse
import collections

import klayout.db as db
import klayout.lay as lay

GROUPS = [
    ("correlator lanes", ["u_lane_array"], 0x33a02c),
    ("sequence, despread, sequencer", ["u_seq_gen", "u_despread", "u_engine_seq", "u_datapath_gate"], 0xff9f1c),
    ("regenerate-subtract", ["u_regen_subtract"], 0x1fb4c8),
    ("peak, RSRP, profile, report", ["u_peak_rsrp", "u_profile_store", "u_report_fifo"], 0xd63ab0),
    ("ingress, residual buffer", ["u_tone_ingress", "u_residual_buffer"], 0xe31a1c),
    ("AHB-Lite, configuration, resets", ["u_ahb_slave", "u_config_regs", "u_compute_reset", "u_fabric_reset"], 0x1f4e9c),
    ("spare cells, clusters framed", ["spare"], 0x000000),
    ("clock tree, hold and port buffers", ["clock", "other"], 0x9a9a9a),
]
OTHER = len(GROUPS) - 1
SIDES = [
    ("tone", "tone stream in, M4", 0xe31a1c),
    ("rpt", "report stream out, M4", 0xd63ab0),
    ("", "AHB-Lite, clocks, resets, scan, M5", 0x1f4e9c),
]


def read_table(path):
    rows = collections.defaultdict(list)
    with open(path) as table:
        for line in table:
            kind, name, x0, y0, x1, y1, *rest = line.rstrip("\n").split("\t")
            rows[kind].append((name, float(x0), float(y0), float(x1), float(y1), rest[0] if rest else ""))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--def-file", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()
    rows = read_table(args.table)

    # OUTLINE FROM THE DEF
    with open(args.def_file) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in line.replace("(", " ").replace(")", " ").split()[1:-1]]
                corners = [(numbers[i] / dbu, numbers[i + 1] / dbu) for i in range(0, len(numbers), 2)]
                break
    width = max(x for x, _ in corners)
    height = max(y for _, y in corners)
    notch_x = sorted({x for x, _ in corners})[1]
    notch_y = sorted({y for _, y in corners})[1]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {}

    def layer(name, number):
        if name not in layers:
            layers[name] = layout.layer(number, 0, name)
        return layers[name]

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    def text(name, number, string, x, y, size):
        shape = db.DText(string, db.DTrans(db.DVector(x, y)))
        shape.size = size
        shape.valign = db.VAlign.VAlignCenter
        top.shapes(layer(name, number)).insert(shape)

    # CELLS BY UNIT
    unit_group = {unit: index for index, (_, units, _) in enumerate(GROUPS) for unit in units}
    for name, x0, y0, x1, y1, _ in rows["cell"]:
        index = unit_group.get(name, OTHER)
        top.shapes(layer(f"group{index}", 10 + index)).insert(box(x0, y0, x1, y1))

    # SPARE CLUSTERS
    clusters = collections.defaultdict(list)
    for name, x0, y0, x1, y1, instance in rows["cell"]:
        if name == "spare":
            clusters[instance.split("_")[1]].append((x0, y0, x1, y1))
    for cells in clusters.values():
        x0 = min(cell[0] for cell in cells) - 2.0
        y0 = min(cell[1] for cell in cells) - 2.0
        x1 = max(cell[2] for cell in cells) + 2.0
        y1 = max(cell[3] for cell in cells) + 2.0
        frame = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)]
        top.shapes(layer("cluster", 90)).insert(db.DPath(frame, 0.9))

    # OUTLINE, NOTCH AND SRAMS
    top.shapes(layer("die", 1)).insert(db.DPolygon([db.DPoint(x, y) for x, y in corners]))
    top.shapes(layer("notch", 2)).insert(box(notch_x, notch_y, width, height))
    text("label", 99, "notch", notch_x + 6, notch_y + 60, 3.2)
    text("label", 99, "FFT output buffer", notch_x + 6, notch_y + 54, 3.2)
    for name, x0, y0, x1, y1, instance in rows["macro"]:
        top.shapes(layer("sram", 4)).insert(box(x0, y0, x1, y1))
    set0 = [row for row in rows["macro"] if "set0" in row[5]]
    set1 = [row for row in rows["macro"] if "set1" in row[5]]
    profile = [row for row in rows["macro"] if "profile" in row[5]]
    for group, label, above in ((set0, "residual set 0", True), (set1, "residual set 1", False), (profile, "profile", True)):
        if group:
            x0 = min(row[1] for row in group)
            y = max(row[4] for row in group) + 1.0 if above else min(row[2] for row in group) - 4.0
            text("label", 99, label, x0 + 0.5, y, 2.6)

    # PIN SIDES
    for index, (prefix, label, _) in enumerate(SIDES):
        pins = [row for row in rows["pin"] if row[0] not in ("VDD", "VSS")
                and (row[0].startswith(prefix) if prefix else not row[0].startswith(("tone", "rpt")))]
        for name, x0, y0, x1, y1, _ in pins:
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if abs(cy) < 0.5:
                marker = box(cx - 0.5, -3.0, cx + 0.5, 0)
            elif abs(cx) < 0.5:
                marker = box(-3.0, cy - 0.5, 0, cy + 0.5)
            else:
                marker = box(cx, cy - 0.5, cx + 3.0, cy + 0.5)
            top.shapes(layer(f"side{index}", 20 + index)).insert(marker)
    text("label", 99, "tone stream in (M4)", notch_x + 5, notch_y + 24, 2.6)
    text("label", 99, "reports out (M4)", -40, notch_y + 20, 2.6)
    text("label", 99, "AHB-Lite, clocks, resets, scan (M5)", 4, -8, 2.6)

    # LEGEND
    for index, (label, _, _) in enumerate(GROUPS):
        y = height - 8 - index * 7
        top.shapes(layer(f"group{index}", 10 + index)).insert(box(width + 6, y, width + 11, y + 4))
        text("label", 99, label, width + 13, y + 2, 2.6)

    gds = args.table + ".gds"
    layout.write(gds)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("show-text-origin", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "2.6")
    view.set_config("text-font", "0")
    view.load_layout(gds, True)
    view.max_hier()
    numbers = {layout.get_info(index).layer: name for name, index in layers.items()}
    node = view.begin_layers()
    colours = {f"group{index}": colour for index, (_, _, colour) in enumerate(GROUPS)}
    colours.update({f"side{index}": colour for index, (_, _, colour) in enumerate(SIDES)})
    while not node.at_end():
        properties = node.current()
        name = numbers.get(properties.source_layer, "")
        properties.width = 1
        if name in colours:
            properties.fill_color = colours[name]
            properties.frame_color = colours[name]
            properties.dither_pattern = 0
        elif name == "die":
            properties.frame_color = 0x000000
            properties.dither_pattern = 1
            properties.width = 2
        elif name == "notch":
            properties.fill_color = 0x808080
            properties.frame_color = 0x404040
            properties.dither_pattern = 5
            properties.width = 2
        elif name == "sram":
            properties.fill_color = 0xf4f4f4
            properties.frame_color = 0x000000
            properties.dither_pattern = 0
            properties.width = 2
        elif name == "cluster":
            properties.fill_color = 0x000000
            properties.frame_color = 0x000000
            properties.dither_pattern = 0
        elif name == "label":
            properties.frame_color = 0x000000
            properties.fill_color = 0x000000
        view.set_layer_properties(node, properties)
        node.next()
    view.zoom_box(db.DBox(-42, -12, width + 126, height + 4))
    view.save_image(args.image, args.width, int(args.width * (height + 16) / (width + 168)))


if __name__ == "__main__":
    main()

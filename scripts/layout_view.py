# Picture of a placed or routed DEF, every cell coloured by its unit: python layout_view.py X.def X.png WIDTH [CAPTION]
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units, in the order of the legend
# An instance takes the first unit whose prefix its name starts with.
UNITS = [
    ("luma input", 0x56b4e9, ["u_tree_builder.u_luma_input.", "u_edge_list_"]),
    ("tree builder", 0x0072b2, ["u_tree_builder.", "u_union_find."]),
    ("cost input", 0xe0c800, ["u_aggregation_core.u_cost_input."]),
    ("upward pass", 0xe69f00, ["u_aggregation_core.u_upward_pass."]),
    ("downward pass", 0x009e73, ["u_aggregation_core.u_downward_pass."]),
    ("winner select, output", 0xd55e00,
     ["u_aggregation_core.u_winner_select.", "u_aggregation_core.u_disparity_output."]),
    ("sequencer", 0x6a3d9a, ["u_aggregation_core."]),
    ("APB registers, crossings", 0xcc79a7,
     ["u_apb_registers.", "u_table_crossing.", "u_status_crossing.", "u_apb_reset_sync.", "u_core_reset_sync.",
      "aggregation_reset$", "apb_reset$", "builder_reset$", "crossing_reset$"]),
]
CLOCK_TREE = ("clock tree", 0x000000)
BUFFERS = ("port, hold, repair buffers", 0x9a9a9a)
UNTRACED = ("not traced to a unit", 0xd8d8d8)
SPARES = ("spare cells", 0xe4002b)
SPARE_CELL = re.compile(r"^spare_")
CLOCK_CELL = re.compile(r"^clkbuf_|_u_macro_clock_(feed_\d+_)?buffer$")
BUFFER_CELL = re.compile(r"^(hold|rebuffer|load_slew|input|output)\d+$|^scan_chain_\d+_end$")
PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO_FILL = 0xeeeeee
MACRO_EDGE = 0x303030
PIN_EDGE = 0.8
MACROS = ["fakeram_256x128", "fakeram7_256x256", "fakeram7_256x32", "fakeregfile_64x64", "fakeram_256x64"]
CLASSES = [(label, colour) for label, colour, _ in UNITS] + [CLOCK_TREE, BUFFERS, UNTRACED, SPARES]

# Drawing
TEXT_FONT = 2
TEXT_WIDTH = 0.9
OVERSAMPLING = 3

# Nets that cross units by construction carry no vote: clocks, scan and wide fan-outs.
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}
FANOUT_LIMIT = 32

# Pin groups named on the outline
PIN_GROUPS = [
    ("luma in, cost in", r"^(luma|cost)_data"),
    ("disparity out", r"^disp_data"),
    ("APB", r"^(apb_|pclk$|presetn$)"),
    ("clk", r"^clk$"),
]


# Library sizes
def read_sizes(lef_files):
    sizes = {}
    for lef_file in lef_files:
        macro = None
        with open(lef_file) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# Components, pins and net connections of the DEF
# A net's connections end at its first property, and its routing is skipped.
def read_def(def_file):
    design = {"components": {}, "pins": {}, "nets": [], "rows": []}
    section = None
    statement = None
    with open(def_file) as def_text:
        for line in def_text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section is None:
                continue
            elif words[0] == "-":
                statement = words
            elif statement is not None:
                statement = statement + words
            else:
                continue
            if statement is None:
                continue
            if section == "NETS" and ("+" in statement or ";" in statement):
                end = min(statement.index(mark) for mark in ("+", ";") if mark in statement)
                design["nets"].append(statement[2:end])
                statement = None
            elif section in ("COMPONENTS", "PINS") and ";" in words:
                record(design, section, statement)
                statement = None
    return design


def record(design, section, words):
    if section == "COMPONENTS":
        place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        if place is not None:
            design["components"][words[1]] = (words[2], int(words[place + 2]), int(words[place + 3]), words[place + 5])
    elif section == "PINS":
        place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        if place is not None:
            design["pins"][words[1]] = (int(words[place + 2]), int(words[place + 3]))


# Unit of every cell
# Synthesis flattened most of the logic into cells without a hierarchical name, so those take the unit that most of
# their neighbours have, spreading out from the named registers and the kept product modules.
def unit_of_name(name):
    plain = name.replace("\\", "")
    for index, (_, _, prefixes) in enumerate(UNITS):
        if any(plain.startswith(prefix) for prefix in prefixes):
            return index
    return None


def trace_units(design, logic):
    neighbours = collections.defaultdict(list)
    for net in design["nets"]:
        pins = [(net[index], net[index + 1]) for index in range(1, len(net) - 2, 4)]
        if any(pin in CLOCK_PINS for _, pin in pins):
            continue
        cells = {cell for cell, pin in pins if cell in logic and pin not in SCAN_PINS}
        if len(cells) < 2 or len(cells) > FANOUT_LIMIT:
            continue
        weight = 1.0 / (len(cells) - 1)
        for cell in cells:
            neighbours[cell].append((cells, weight))

    unit = {cell: unit_of_name(cell) for cell in logic}
    rounds = 0
    while True:
        votes = {}
        for cell in logic:
            if unit[cell] is not None:
                continue
            score = collections.Counter()
            for cells, weight in neighbours[cell]:
                for other in cells:
                    if other != cell and unit[other] is not None:
                        score[unit[other]] += weight
            if score:
                votes[cell] = max(sorted(score), key=lambda index: score[index])
        if not votes:
            break
        unit.update(votes)
        rounds += 1
    return unit, rounds


# Geometry
def box(left, bottom, right, top):
    return db.Box(int(round(left * 1000)), int(round(bottom * 1000)), int(round(right * 1000)), int(round(top * 1000)))


def text(string, size, x, y, rotation=db.Trans.R0, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom):
    shape = db.Text(string, db.Trans(rotation, db.Vector(int(round(x * 1000)), int(round(y * 1000)))))
    shape.size = int(round(size * 1000))
    shape.font = TEXT_FONT
    shape.halign = halign
    shape.valign = valign
    return shape


# Cells of a DEF by class, with their sizes in um
def load(def_file):
    platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
    lef_files = [platform + f"/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    lef_files += [platform + f"/lef/{macro}.lef" for macro in MACROS]
    sizes = read_sizes(lef_files)
    design = read_def(def_file)
    if not design["components"] or not design["nets"] or "die" not in design:
        sys.exit(f"layout view: no components, nets or die area read from {def_file}")
    scale = 1.0 / design["units"]

    placed = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            sys.exit(f"layout view: no LEF size for {master} ({name})")
        if PHYSICAL_MASTER.match(master):
            continue
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        placed[name] = (master, x * scale, y * scale, size_x, size_y, orient)
    macro_names = sorted((name for name in placed if placed[name][0] in MACROS), key=lambda name: placed[name][1:3])
    logic = {name for name in placed if name not in macro_names}
    unit, rounds = trace_units(design, logic)
    members = collections.defaultdict(list)
    for name in logic:
        if SPARE_CELL.match(name):
            members[len(UNITS) + 3].append(name)
        elif CLOCK_CELL.search(name):
            members[len(UNITS)].append(name)
        elif BUFFER_CELL.match(name):
            members[len(UNITS) + 1].append(name)
        elif unit[name] is None:
            members[len(UNITS) + 2].append(name)
        else:
            members[unit[name]].append(name)
    return {"design": design, "scale": scale, "die": [value * scale for value in design["die"]], "placed": placed,
            "macros": macro_names, "logic": logic, "rounds": rounds, "members": members}


def main():
    def_file, png_file, width = sys.argv[1], sys.argv[2], sys.argv[3]
    caption = sys.argv[4] if len(sys.argv) > 4 else os.path.basename(def_file)

    # WIDTH in pixels, or a scale such as 3.2px/um to draw two layouts alike
    pixels_per_um = float(width.removesuffix("px/um")) if width.endswith("px/um") else None
    width = None if pixels_per_um else int(width)

    cells = load(def_file)
    design, scale, placed, members = cells["design"], cells["scale"], cells["placed"], cells["members"]
    macro_names, logic = cells["macros"], cells["logic"]
    die_left, die_bottom, die_right, die_top = cells["die"]
    named = sum(1 for name in logic if unit_of_name(name) is not None)
    print(f"layout view: {len(logic)} cells and {len(macro_names)} macros, {named} cells named by hierarchy, "
          f"the rest traced in {cells['rounds']} rounds")
    for index, (label, _) in enumerate(CLASSES):
        print(f"  {label:34s} {len(members[index]):6d}")

    # Layout of the picture
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = []

    def add_layer(fill, frame, solid=True, line=1):
        index = layout.layer(len(layers) + 1, 0)
        layers.append((index, fill, frame, solid, line))
        return top.shapes(index)

    die_width = die_right - die_left
    size = 0.0125 * die_width
    margin = 2 * size

    # Macros with their pin edges
    macro_shapes = add_layer(MACRO_FILL, MACRO_EDGE, line=2)
    pin_edges = add_layer(MACRO_EDGE, MACRO_EDGE)
    for name in macro_names:
        _, left, bottom, size_x, size_y, orient = placed[name]
        macro_shapes.insert(box(left, bottom, left + size_x, bottom + size_y))
        edge = left + size_x - PIN_EDGE if orient in ("FN", "S") else left
        pin_edges.insert(box(edge, bottom, edge + PIN_EDGE, bottom + size_y))

    # Cells by class
    swatches = []
    for index, (label, colour) in enumerate(CLASSES):
        shapes = add_layer(colour, colour)
        swatches.append(shapes)
        for name in members[index]:
            _, left, bottom, size_x, size_y, _ = placed[name]
            shapes.insert(box(left, bottom, left + size_x, bottom + size_y))

    # Outline and pins
    outline = add_layer(MACRO_EDGE, MACRO_EDGE, solid=False, line=2)
    outline.insert(box(die_left, die_bottom, die_right, die_top))
    pins = add_layer(MACRO_EDGE, MACRO_EDGE)
    for x, y in design["pins"].values():
        x, y = x * scale, y * scale
        if x < die_left + 1:
            pins.insert(box(die_left - 1.5, y - 0.3, die_left, y + 0.3))
        elif x > die_right - 1:
            pins.insert(box(die_right, y - 0.3, die_right + 1.5, y + 0.3))
        elif y > die_top - 1:
            pins.insert(box(x - 0.3, die_top, x + 0.3, die_top + 1.5))

    # Names of the macros and the pin groups
    labels = add_layer(0x000000, 0x000000)
    for name in macro_names:
        _, left, bottom, size_x, size_y, _ = placed[name]
        label = name.replace("\\", "").removesuffix(".u_macro")
        height = min(size, 0.7 * size_x, 0.9 * size_y / (TEXT_WIDTH * len(label)))
        labels.insert(text(label, height, left + size_x / 2, bottom + size_y / 2, db.Trans.R90,
                           db.HAlign.HAlignCenter, db.VAlign.VAlignCenter))

    for label, pattern in PIN_GROUPS:
        points = sorted((x * scale, y * scale) for pin, (x, y) in design["pins"].items() if re.match(pattern, pin))
        if not points:
            continue
        x = points[len(points) // 2][0]
        y = sorted(point[1] for point in points)[len(points) // 2]
        if x < die_left + 1:
            labels.insert(text(label, size, die_left - 2.5, min(point[1] for point in points), db.Trans.R90))
        elif x > die_right - 1:
            labels.insert(text(label, size, die_right + 2.5, y, db.Trans.R270, db.HAlign.HAlignCenter))
        else:
            labels.insert(text(label, size, x, die_top + 2, db.Trans.R0, db.HAlign.HAlignCenter))

    # Legend below the outline
    entries = [(label, len(members[index]), swatches[index]) for index, (label, _) in enumerate(CLASSES)
               if members[index]]
    entries.append(("macro, pin edge dark", len(macro_names), None))
    columns = 3
    column_width = (die_width + 2 * margin) / columns
    line_pitch = 1.7 * size
    legend_top = die_bottom - 1.5 * size
    for position, (label, count, shapes) in enumerate(entries):
        left = die_left - margin + (position % columns) * column_width
        bottom = legend_top - (position // columns + 1) * line_pitch
        swatch = box(left, bottom, left + 2 * size, bottom + 0.8 * size)
        if shapes is None:
            macro_shapes.insert(swatch)
            pin_edges.insert(box(left, bottom, left + PIN_EDGE, bottom + 0.8 * size))
        else:
            shapes.insert(swatch)
        labels.insert(text(f"{label} ({count:,})", 0.9 * size, left + 2.5 * size, bottom))
    rows = (len(entries) + columns - 1) // columns
    caption_bottom = legend_top - (rows + 1.2) * line_pitch
    caption += f", {die_width:.1f} x {die_top - die_bottom:.1f} um, data flow west to east, cell counts in parentheses"
    # A caption wider than the picture is set smaller, with a character taken as 0.8 of the text height to test
    # and 0.85 to shrink, which leaves room for the last glyph.
    caption_size = 0.9 * size
    if 0.8 * caption_size * len(caption) > die_width + margin:
        caption_size = (die_width + margin) / (0.85 * len(caption))
    labels.insert(text(caption, caption_size, die_left, caption_bottom))

    # Drawing
    # Text strokes are one line wide, so the line width follows the oversampling to keep them dark.
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, fill, frame, solid, line in layers:
        properties = lay.LayerProperties()
        info = layout.get_info(index)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0 if solid else 1
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    area = db.DBox(die_left - margin, caption_bottom - 0.9 * size, die_right + margin, die_top + 2.2 * size)
    if pixels_per_um:
        width = int(round(pixels_per_um * area.width()))
        height = int(round(pixels_per_um * area.height()))
    else:
        height = int(round(width * area.height() / area.width()))
    view.save_image_with_options(png_file, width, height, OVERSAMPLING, OVERSAMPLING, 0, area, False)
    if not os.path.exists(png_file):
        sys.exit("layout view: no image written")


if __name__ == "__main__":
    main()

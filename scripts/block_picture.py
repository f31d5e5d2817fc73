# ============================================================================
# block_picture.py    unit and clock tree pictures of the block
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/block_picture.py placement DUMP PNG [WIDTH_PX]
#        $PYTHON_EXE scripts/block_picture.py clock DUMP PNG [WIDTH_PX]
#        $PYTHON_EXE scripts/block_picture.py eco DUMP PNG [WIDTH_PX]
# DUMP is written by scripts/placement_dump.tcl, scripts/clock_tree_dump.tcl
# or scripts/eco_picture_dump.tcl.
# The clock picture also prints the arrival range of each kind of node.

import math
import sys

import klayout.db as db
import klayout.lay as lay

# Text is KLayout's own bitmap font, which keeps one size in pixels whatever
# the zoom. The picture is drawn at three times its size and scaled down, and
# the font sizes below are measured from that rendering.
CHAR_PX = 13.3
LINE_PX = 26.0
MARGIN_PX = 20.0


def fail(text):
    print(f"block_picture: {text}")
    sys.exit(1)


def rgb(value):
    return int(value.lstrip("#"), 16)


def mix(colour, weight, other=0xFFFFFF):
    channels = []
    for shift in (16, 8, 0):
        a = (colour >> shift) & 0xFF
        b = (other >> shift) & 0xFF
        channels.append(round(a * weight + b * (1.0 - weight)))
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# ============================================================================
# Canvas
# ============================================================================

class Canvas:
    def __init__(self, scale):
        self.scale = scale
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.layers = []

    def px(self, pixels):
        return pixels / self.scale

    def layer(self, fill, frame=None, hollow=False, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        node = lay.LayerPropertiesNode()
        node.source = f"{len(self.layers) + 1}/0@1"
        node.fill_color = fill
        node.frame_color = fill if frame is None else frame
        node.dither_pattern = 1 if hollow else 0
        node.width = width
        self.layers.append(node)
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def polygon(self, layer, points):
        self.top.shapes(layer).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))

    def line(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DEdge(x0, y0, x1, y1))

    def text(self, layer, x, y, string, centred=False):
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
        label.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(label)

    def text_width(self, string):
        return self.px(CHAR_PX * len(string))

    def save(self, png_path, origin_x, origin_y, width_px, height_px):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for node in self.layers:
            view.insert_layer(view.end_layers(), node)
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-visible", "true"), ("text-font", "0"),
                           ("default-font-size", "3"), ("text-point-mode", "false"),
                           ("apply-text-trans", "true")):
            view.set_config(key, value)
        view.max_hier()
        area = db.DBox(origin_x, origin_y, origin_x + self.px(width_px), origin_y + self.px(height_px))
        view.save_image_with_options(png_path, width_px, height_px, 0, 3, 1.0 / 3.0, area, False)


def place_labels(canvas, macros, lines_of):
    """Label boxes {name: (x0, y0, x1, y1)}, each inside its macro's height
    and clear of every other label."""
    placed = {}
    pad = canvas.px(4)
    for name in sorted(macros, key=lambda n: (macros[n][1], macros[n][0])):
        x0, y0, x1, y1 = macros[name]
        lines = lines_of(name)
        width = max(canvas.text_width(line) for line in lines) + 2 * pad
        height = canvas.px(LINE_PX) * len(lines) + pad
        centre_x = (x0 + x1) / 2
        step = canvas.px(LINE_PX) / 2
        offsets = [0.0]
        for count in range(1, 40):
            offsets += [-count * step, count * step]
        for offset in offsets:
            centre_y = (y0 + y1) / 2 + offset
            candidate = (centre_x - width / 2, centre_y - height / 2,
                         centre_x + width / 2, centre_y + height / 2)
            if candidate[1] < y0 or candidate[3] > y1:
                continue
            if all(candidate[2] <= other[0] or candidate[0] >= other[2] or
                   candidate[3] <= other[1] or candidate[1] >= other[3]
                   for other in placed.values()):
                placed[name] = candidate
                break
        else:
            fail(f"no room for the label of {name}")
    return placed


def draw_labels(canvas, labels, lines_of, text_layer, box_layer=None):
    for name, (x0, y0, x1, y1) in labels.items():
        if box_layer is not None:
            canvas.box(box_layer, x0, y0, x1, y1)
        lines = lines_of(name)
        for index, line in enumerate(lines):
            y = (y0 + y1) / 2 + canvas.px(LINE_PX) * ((len(lines) - 1) / 2 - index)
            canvas.text(text_layer, (x0 + x1) / 2, y, line, centred=True)


def macro_lines(name):
    # u_pool0.u_hi.u_ram is labelled u_pool0 over u_hi
    return [part for part in name.split(".") if part != "u_ram"]


def read_dump(path, fields):
    """Records of a dump as lists of words, each checked for its count."""
    records = []
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in fields or len(words) != fields[words[0]]:
                fail(f"{path}:{number}: cannot parse: {line.strip()}")
            records.append(words)
    return records


def numbers(words):
    try:
        return tuple(float(word) for word in words)
    except ValueError:
        fail(f"not a number among {' '.join(words)}")


# ============================================================================
# Placement by unit
# ============================================================================

# Related units share a hue: the stamp pipeline warm, the pool banks blue,
# the base-colour banks green.
UNIT_COLOURS = [
    ("u_stamp_input",   "#e6194b"),
    ("u_stamp_assign",  "#f58231"),
    ("u_stamp_forward", "#ffd21f"),
    ("u_stamp_read",    "#b8e04a"),
    ("u_stamp_write",   "#9a6324"),
    ("u_alloc",         "#911eb4"),
    ("u_flags",         "#f032e6"),
    ("u_xbar",          "#42d4f4"),
    ("u_pool0",         "#000075"),
    ("u_pool1",         "#2447c8"),
    ("u_pool2",         "#5b80ee"),
    ("u_pool3",         "#98b4ff"),
    ("u_base0",         "#0b5d1e"),
    ("u_base1",         "#2e9e44"),
    ("u_base2",         "#6fcf72"),
    ("u_base3",         "#b1ecae"),
    ("u_ptr",           "#469990"),
    ("u_resolve",       "#dcbeff"),
    ("u_tile_ctrl",     "#808000"),
    ("u_apb",           "#800000"),
    ("u_rst_sync",      "#000000"),
]
OTHER_GROUPS = [
    (("buffer", "name"), "#c8c8c8", "buffers"),
    (("logic", "none"),  "#707070", "other logic"),
    (("spare", "name"),  "#ffffff", "spare cells"),
]


def placement_picture(dump_path, png_path, width_px):
    records = read_dump(dump_path, {"database": 2, "die": 5, "macro": 6, "cell": 7})
    database = None
    die = None
    macros = {}
    cells = []
    for words in records:
        if words[0] == "database":
            database = words[1]
        elif words[0] == "die":
            die = numbers(words[1:])
        elif words[0] == "macro":
            macros[words[1]] = numbers(words[2:])
        else:
            cells.append((words[1], words[2], numbers(words[3:])))
    if database is None or die is None or not macros or not cells:
        fail(f"{dump_path} lacks the database, the die, the macros or the cells")

    # Sizes
    legend_px = 400.0
    title_px = 40.0
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    scale = (width_px - 3 * MARGIN_PX - legend_px) / die_width
    height_px = round(title_px + die_height * scale + 2 * MARGIN_PX)
    canvas = Canvas(scale)

    # Layers, drawn in this order
    die_layer = canvas.layer(0xFFFFFF, 0x000000, width=2)
    cell_layer = {}
    for unit, colour in UNIT_COLOURS:
        cell_layer[(unit, "name")] = canvas.layer(rgb(colour))
        cell_layer[(unit, "fed")] = cell_layer[(unit, "name")]
    for group, colour, _ in OTHER_GROUPS:
        # Spare cells are white with a black frame, apart from every unit's colour
        frame = 0x000000 if group == ("spare", "name") else None
        cell_layer[group] = canvas.layer(rgb(colour), frame)
    macro_layer = {unit: canvas.layer(mix(rgb(colour), 0.35), 0x000000, width=2)
                   for unit, colour in UNIT_COLOURS}
    tag_layer = canvas.layer(0xFFFFFF, 0x404040)
    text_layer = canvas.layer(0x000000)

    # Block
    canvas.box(die_layer, *die)
    colours = dict(UNIT_COLOURS)
    counts = {}
    for unit, how, box in cells:
        if (unit, how) not in cell_layer:
            fail(f"unit {unit} ({how}) has no colour")
        canvas.box(cell_layer[(unit, how)], *box)
        key = (unit, "name") if unit in colours else (unit, how)
        counts[key] = counts.get(key, 0) + 1
    for name, box in macros.items():
        unit = name.split(".")[0]
        if unit not in macro_layer:
            fail(f"macro {name} is in no unit with a colour")
        canvas.box(macro_layer[unit], *box)
    labels = place_labels(canvas, macros, macro_lines)
    draw_labels(canvas, labels, macro_lines, text_layer, tag_layer)

    # Title
    top = die[3] + canvas.px(MARGIN_PX + title_px / 2)
    canvas.text(text_layer, die[0], top,
                f"Cells by unit: {database}, {len(cells):,} cells and {len(macros)} macros")

    # Legend
    x = die[2] + canvas.px(MARGIN_PX)
    y = die[3] - canvas.px(LINE_PX / 2)
    swatch = canvas.px(18)
    canvas.text(text_layer, x + swatch + canvas.px(8), y, f"{'unit':<16}{'cells':>7}")
    entries = [((unit, "name"), unit) for unit, _ in UNIT_COLOURS]
    entries += [(group, text) for group, _, text in OTHER_GROUPS]
    for key, text in entries:
        if key not in counts:
            continue
        y -= canvas.px(LINE_PX)
        canvas.box(cell_layer[key], x, y - swatch / 2, x + swatch, y + swatch / 2)
        canvas.text(text_layer, x + swatch + canvas.px(8), y, f"{text:<16}{counts[key]:>7,}")
    y -= canvas.px(LINE_PX * 1.5)
    for line in ("Logic cells take the unit of",
                 "the nearest register or macro",
                 "that they feed. Buffers are",
                 "the ones that the flow added.",
                 "Macros are tinted by unit.",
                 "Spare cells: white, framed."):
        canvas.text(text_layer, x, y, line)
        y -= canvas.px(LINE_PX)

    canvas.save(png_path, die[0] - canvas.px(MARGIN_PX), die[1] - canvas.px(MARGIN_PX),
                width_px, height_px)
    print(f"block_picture: {len(cells):,} cells, {len(macros)} macros, wrote {png_path} "
          f"({width_px} x {height_px} px)")


# ============================================================================
# ECO on spares
# ============================================================================

ECO_KINDS = [
    ("logic", "#d0d0d0", None,     "base cells"),
    ("spare", "#ffffff", "#000000", "spare cells left"),
    ("used",  "#e00000", "#000000", "spares the ECO uses"),
    ("added", "#e00000", "#000000", "cells the ECO adds"),
]


def eco_picture(dump_path, png_path, width_px):
    """The ECO's used spares and changed nets over the placement: a dump of
    scripts/eco_picture_dump.tcl. A changed net is drawn as lines from its
    driver's pin to each of its other pins."""
    database = die = None
    macros, cells, nets = {}, [], []
    try:
        source = open(dump_path)
    except OSError as error:
        fail(f"cannot read {dump_path}: {error}")
    with source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "database" and len(words) == 2:
                database = words[1]
            elif words[0] == "die" and len(words) == 5:
                die = numbers(words[1:])
            elif words[0] == "macro" and len(words) == 6:
                macros[words[1]] = numbers(words[2:])
            elif words[0] == "cell" and len(words) == 6 and words[1] in dict((k[0], 1) for k in ECO_KINDS):
                cells.append((words[1], numbers(words[2:])))
            elif words[0] == "net" and len(words) >= 5 and len(words) % 2 == 1:
                nets.append(numbers(words[1:]))
            else:
                fail(f"{dump_path}:{number}: cannot parse: {line.strip()}")
    if database is None or die is None or not macros or not cells or not nets:
        fail(f"{dump_path} lacks the database, the die, the macros, the cells or the nets")

    legend_px = 400.0
    title_px = 40.0
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    scale = (width_px - 3 * MARGIN_PX - legend_px) / die_width
    height_px = round(title_px + die_height * scale + 2 * MARGIN_PX)
    canvas = Canvas(scale)
    die_layer = canvas.layer(0xFFFFFF, 0x000000, width=2)
    macro_layer = canvas.layer(0xB0B0B0, 0x000000, width=2)
    # Drawn in this order: base cells and spares left, the nets, the used
    # spares over them, then the labels
    kind_layer = {}
    for kind, fill, frame, _ in ECO_KINDS:
        if kind == "used":
            net_layer = canvas.layer(0x1F4FFF, width=2)
        if kind == "added":
            # Added cells take the same layer as used spares
            kind_layer[kind] = kind_layer["used"]
            continue
        kind_layer[kind] = canvas.layer(rgb(fill), None if frame is None else rgb(frame))
    tag_layer = canvas.layer(0xFFFFFF, 0x404040)
    text_layer = canvas.layer(0x000000)

    canvas.box(die_layer, *die)
    for box in macros.values():
        canvas.box(macro_layer, *box)
    counts = {}
    for kind in ("logic", "spare", "used", "added"):
        for cell_kind, box in cells:
            if cell_kind == kind:
                canvas.box(kind_layer[kind], *box)
                counts[kind] = counts.get(kind, 0) + 1
    for points in nets:
        x0, y0 = points[0], points[1]
        for index in range(2, len(points), 2):
            canvas.line(net_layer, x0, y0, points[index], points[index + 1])
    labels = place_labels(canvas, macros, macro_lines)
    draw_labels(canvas, labels, macro_lines, text_layer, tag_layer)

    top = die[3] + canvas.px(MARGIN_PX + title_px / 2)
    canvas.text(text_layer, die[0], top,
                f"ECO: {database}, {counts.get('used', 0)} spares used, {counts.get('added', 0)} cells added, "
                f"{len(nets)} changed nets")
    x = die[2] + canvas.px(MARGIN_PX)
    y = die[3] - canvas.px(LINE_PX / 2)
    swatch = canvas.px(18)
    for kind, _, _, text in ECO_KINDS:
        y -= canvas.px(LINE_PX)
        canvas.box(kind_layer[kind], x, y - swatch / 2, x + swatch, y + swatch / 2)
        canvas.text(text_layer, x + swatch + canvas.px(8), y, f"{text:<20}{counts.get(kind, 0):>7,}")
    y -= canvas.px(LINE_PX)
    canvas.line(net_layer, x, y, x + swatch, y)
    canvas.text(text_layer, x + swatch + canvas.px(8), y, f"{'changed nets':<20}{len(nets):>7,}")
    y -= canvas.px(LINE_PX * 1.5)
    for line in ("A changed net is drawn from",
                 "its driver's pin to each of",
                 "its other pins."):
        canvas.text(text_layer, x, y, line)
        y -= canvas.px(LINE_PX)
    canvas.save(png_path, die[0] - canvas.px(MARGIN_PX), die[1] - canvas.px(MARGIN_PX),
                width_px, height_px)
    print(f"block_picture: {counts.get('used', 0)} used spares, {counts.get('added', 0)} added cells, {len(nets)} changed nets, "
          f"wrote {png_path} ({width_px} x {height_px} px)")


# ============================================================================
# Clock tree
# ============================================================================

def turbo(value):
    """The Turbo colour map, from its published polynomial fit."""
    t = min(max(value, 0.0), 1.0)
    red = 0.13572138 + t * (4.61539260 + t * (-42.66032258 + t * (132.13108234 + t * (-152.94239396 + t * 59.28637943))))
    green = 0.09140261 + t * (2.19418839 + t * (4.84296658 + t * (-14.18503333 + t * (4.27729857 + t * 2.82956604))))
    blue = 0.10667330 + t * (12.64194608 + t * (-60.58204836 + t * (110.36276771 + t * (-89.90310912 + t * 27.34824973))))
    channels = [min(max(round(255 * c), 0), 255) for c in (red, green, blue)]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


NODE_KINDS = ["port", "buffer", "gate", "macro_buffer", "dummy_load", "register", "macro_pin"]
KIND_TEXT = {
    "port":         "clock port",
    "buffer":       "clock buffer",
    "gate":         "clock gate (ICG)",
    "macro_buffer": "macro clock buffer",
    "dummy_load":   "dummy load",
    "register":     "register clock pin",
    "macro_pin":    "macro clock pin",
}
BINS = 100


def marker(kind, x, y, size):
    """Outline of a node's marker, size across in um."""
    half = size / 2
    if kind == "port":
        return [(x - half, y + half), (x + half, y + half), (x, y - half)]
    if kind == "gate":
        return [(x, y - half), (x + half, y), (x, y + half), (x - half, y)]
    if kind == "macro_buffer":
        return [(x + half * math.cos(2 * math.pi * k / 16), y + half * math.sin(2 * math.pi * k / 16))
                for k in range(16)]
    return [(x - half, y - half), (x + half, y - half), (x + half, y + half), (x - half, y + half)]


MARKER_PX = {"port": 22, "buffer": 9, "gate": 18, "macro_buffer": 16, "dummy_load": 5,
             "register": 3, "macro_pin": 7}


def clock_picture(dump_path, png_path, width_px):
    records = read_dump(dump_path, {"database": 2, "corner": 2, "die": 5, "macro": 6,
                                    "node": 8, "wire": 4})
    database = None
    corner = None
    die = None
    macros = {}
    nodes = {}
    wires = []
    for words in records:
        if words[0] == "database":
            database = words[1]
        elif words[0] == "corner":
            corner = words[1]
        elif words[0] == "die":
            die = numbers(words[1:])
        elif words[0] == "macro":
            macros[words[1]] = numbers(words[2:])
        elif words[0] == "node":
            kind, clock, name, master = words[1:5]
            if kind not in NODE_KINDS:
                fail(f"unknown node kind {kind}")
            x, y, arrival = numbers(words[5:8])
            nodes[name] = (kind, clock, master, x, y, arrival)
        else:
            wires.append(words[1:])
    if database is None or corner is None or die is None or not nodes or not wires:
        fail(f"{dump_path} lacks the database, the corner, the die, the nodes or the wires")
    for clock, driver, load in wires:
        if driver not in nodes or load not in nodes:
            fail(f"wire {driver} to {load} names an unknown node")

    # Arrival range by clock and kind
    clocks = sorted({node[1] for node in nodes.values()})
    print(f"{'clock':<6} {'kind':<14} {'count':>6} {'earliest':>9} {'mean':>8} {'latest':>8}"
          f"   (ps at the {corner} corner, {database})")
    for clock in clocks:
        for kind in NODE_KINDS:
            values = [node[5] for node in nodes.values() if node[0] == kind and node[1] == clock]
            if values:
                print(f"{clock:<6} {kind:<14} {len(values):>6} {min(values):>9.1f} "
                      f"{sum(values) / len(values):>8.1f} {max(values):>8.1f}")
    highest = max(node[5] for node in nodes.values())
    step = 50.0
    top_ps = step * math.ceil(highest / step)
    print(f"colour scale 0 to {top_ps:.0f} ps")

    # Sizes
    legend_px = 380.0
    title_px = 40.0
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    scale = (width_px - 3 * MARGIN_PX - legend_px) / die_width
    height_px = round(title_px + die_height * scale + 2 * MARGIN_PX)
    canvas = Canvas(scale)

    # Layers, drawn in this order
    die_layer = canvas.layer(0xFFFFFF, 0x000000, width=2)
    macro_layer = canvas.layer(0xF2F2F2, 0xB0B0B0)
    label_layer = canvas.layer(0x909090)
    wire_layer = {"clk": canvas.layer(0xC8D2E0), "pclk": canvas.layer(0xE8C8A0)}
    trunk_layer = {"clk": canvas.layer(0x5A6E8C, width=2), "pclk": canvas.layer(0xA0642D, width=2)}
    for clock in clocks:
        if clock not in wire_layer:
            fail(f"clock {clock} has no wire colour")
    dot_layers = [canvas.layer(turbo((index + 0.5) / BINS)) for index in range(BINS)]
    load_layer = canvas.layer(0x808080, hollow=True)
    marker_layers = [canvas.layer(turbo((index + 0.5) / BINS), 0x000000) for index in range(BINS)]
    text_layer = canvas.layer(0x000000)

    def bin_of(arrival):
        return min(max(int(arrival / top_ps * BINS), 0), BINS - 1)

    # Block and macros
    canvas.box(die_layer, *die)
    for box in macros.values():
        canvas.box(macro_layer, *box)
    labels = place_labels(canvas, macros, macro_lines)
    draw_labels(canvas, labels, macro_lines, label_layer)

    # Wires: driver to load, heavier between tree cells
    for clock, driver, load in wires:
        _, _, _, x0, y0, _ = nodes[driver]
        kind, _, _, x1, y1, _ = nodes[load]
        leaf = kind in ("register", "macro_pin", "dummy_load")
        canvas.line((wire_layer if leaf else trunk_layer)[clock], x0, y0, x1, y1)

    # Nodes, sinks under the tree cells
    order = ["register", "macro_pin", "dummy_load", "buffer", "macro_buffer", "gate", "port"]
    for kind in order:
        size = canvas.px(MARKER_PX[kind])
        for node_kind, _, _, x, y, arrival in nodes.values():
            if node_kind != kind:
                continue
            if kind == "register":
                layer = dot_layers[bin_of(arrival)]
            elif kind == "dummy_load":
                layer = load_layer
            else:
                layer = marker_layers[bin_of(arrival)]
            canvas.polygon(layer, marker(kind, x, y, size))

    # Title
    top = die[3] + canvas.px(MARGIN_PX + title_px / 2)
    counts = {kind: sum(1 for node in nodes.values() if node[0] == kind) for kind in NODE_KINDS}
    canvas.text(text_layer, die[0], top,
                f"Clock trees at the {corner} corner: {database}, {counts['buffer']} buffers, "
                f"{counts['gate']} gates, {counts['register']:,} register clock pins")

    # Colour bar
    x = die[2] + canvas.px(MARGIN_PX)
    bar_top = die[3] - canvas.px(LINE_PX * 1.5)
    bar_height = die_height * 0.45
    bar_width = canvas.px(26)
    canvas.text(text_layer, x, die[3] - canvas.px(LINE_PX / 2), f"arrival, {corner} corner (ps)")
    for index in range(BINS):
        y0 = bar_top - bar_height * (index + 1) / BINS
        canvas.box(dot_layers[BINS - 1 - index], x, y0, x + bar_width, y0 + bar_height / BINS)
    for tick in range(0, int(top_ps) + 1, int(step)):
        y = bar_top - bar_height * tick / top_ps
        canvas.box(text_layer, x + bar_width, y - canvas.px(0.5), x + bar_width + canvas.px(6),
                   y + canvas.px(0.5))
        canvas.text(text_layer, x + bar_width + canvas.px(10), y, f"{top_ps - tick:.0f}")

    # Key of markers and wires
    y = bar_top - bar_height - canvas.px(LINE_PX * 1.5)
    sample = bin_of(top_ps * 0.6)
    for kind in NODE_KINDS:
        if not counts[kind]:
            continue
        centre = x + canvas.px(11)
        if kind == "register":
            layer = dot_layers[sample]
            size = canvas.px(6)
        elif kind == "dummy_load":
            layer = load_layer
            size = canvas.px(MARKER_PX[kind])
        else:
            layer = marker_layers[sample]
            size = canvas.px(MARKER_PX[kind])
        canvas.polygon(layer, marker(kind, centre, y, size))
        canvas.text(text_layer, x + canvas.px(30), y, f"{KIND_TEXT[kind]:<18}{counts[kind]:>7,}")
        y -= canvas.px(LINE_PX)
    for clock in clocks:
        for layer, text in ((trunk_layer[clock], f"{clock} tree net"), (wire_layer[clock], f"{clock} leaf net")):
            for offset in (-0.5, 0.0, 0.5):
                canvas.line(layer, x, y + canvas.px(offset), x + canvas.px(22), y + canvas.px(offset))
            canvas.text(text_layer, x + canvas.px(30), y, text)
            y -= canvas.px(LINE_PX)
    y -= canvas.px(LINE_PX / 2)
    for line in ("Arrival: the mean of early",
                 "and late, at the clock pin."):
        canvas.text(text_layer, x, y, line)
        y -= canvas.px(LINE_PX)

    canvas.save(png_path, die[0] - canvas.px(MARGIN_PX), die[1] - canvas.px(MARGIN_PX),
                width_px, height_px)
    print(f"block_picture: {len(nodes):,} nodes, {len(wires):,} wires, wrote {png_path} "
          f"({width_px} x {height_px} px)")


# ============================================================================
# Main
# ============================================================================

if len(sys.argv) not in (4, 5) or sys.argv[1] not in ("placement", "clock", "eco"):
    fail("usage: block_picture.py placement|clock|eco DUMP PNG [WIDTH_PX]")
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1600
if sys.argv[1] == "placement":
    placement_picture(sys.argv[2], sys.argv[3], width)
elif sys.argv[1] == "eco":
    eco_picture(sys.argv[2], sys.argv[3], width)
else:
    clock_picture(sys.argv[2], sys.argv[3], width)

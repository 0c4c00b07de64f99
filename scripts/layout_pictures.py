#!/usr/bin/env python3
import argparse
import re
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

LONG_SIDE = 800         # pixels
LEGEND = 215            # pixels right of the die
MARGIN = 12             # pixels
CAPTION = 22            # pixels below the die

# UNITS
# Cells are matched by instance name. Logic that synthesis left unnamed
# takes the unit that most of its neighbours have, through nets of at most
# NEAR_NET_PINS pins, so that reset, scan enable and clock nets join no two
# units. Tree and repair buffers pass a unit on but are drawn grey.
UNITS = [
    ("sequencer", "#1f77b4", r"u_sequencer\."),
    ("datapath", "#ff7f0e", r"u_datapath\."),
    ("tracker, directory", "#2ca02c", r"u_tracker\.|u_directory_\d"),
    ("walker", "#d62728", r"u_walker\."),
    ("vault control", "#9467bd", r"u_vault\."),
    ("budget", "#8c564b", r"u_budget\."),
    ("control registers", "#e377c2", r"u_ctl_regs\."),
    ("page framers", "#bcbd22", r"g_channel\[\d+\]\.u_framer\."),
    ("channel ports", "#17becf", r"g_channel\[\d+\]\.u_channel\."),
    ("clock, reset cells", "#202020", r"u_(core|nand|ctl)_(clock|reset)\."),
    ("clock tree", "#707070", r"clk_|clkbuf_|clkload"),
    ("repair buffers", "#b4b4b4", r"(rebuffer|hold|load_slew|input|output|port_buffer|antload|antbuf|max_cap|split|wire)\d"),
]
CARRIERS = {"clock tree", "repair buffers"}
UNASSIGNED = ("unassigned", "#e8e8e8")
NEAR_NET_PINS = 16

# CLOCK LEVELS AND CONGESTION BINS
LEVEL_COLOURS = ["#3b0f70", "#2c3e9c", "#1f6fb4", "#17a0b8", "#2cc08f", "#7cd250", "#d2d21e", "#f59b14", "#e8531c"]
SINK_COLOUR = "#c8c8c8"
CONGESTION_BINS = [
    (0.0, "60 % or less", "#f2f2f2"),
    (0.6, "60 to 80 %", "#fdf0b4"),
    (0.8, "80 to 90 %", "#fcc862"),
    (0.9, "90 to 100 %", "#f68a2c"),
    (1.0, "100 to 110 %", "#d7301f"),
    (1.1, "over 110 %", "#7f0000"),
]


def tokens(line):
    return [field.strip("{}").replace("\\", "") for field in re.findall(r"\{[^}]*\}|\S+", line)]


def read_dump(path):
    dump = defaultdict(list)
    with open(path) as dump_file:
        for line in dump_file:
            kind, *fields = tokens(line)
            dump[kind].append(fields)
    if not dump["die"]:
        raise SystemExit(f"layout_pictures: no die area in {path}")
    return dump


# DRAWING
# Shapes go into a KLayout layout in database units, one layer per colour,
# and the layout view renders it.
class Picture:
    def __init__(self, dump):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / int(dump["units"][0][0])
        self.top = self.layout.create_cell("picture")
        self.styles = []
        x0, y0, x1, y1 = (int(value) for value in dump["die"][0])
        self.die = db.Box(x0, y0, x1, y1)
        width_px = LONG_SIDE - LEGEND - 2 * MARGIN
        height_px = LONG_SIDE - CAPTION - 2 * MARGIN
        self.step = max(self.die.width() / width_px, self.die.height() / height_px)
        self.legend_rows = 0

    def pixels(self, count):
        return int(count * self.step)

    def layer(self, colour, filled=True):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, colour, filled))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

    def dot(self, layer, x, y, size):
        half = self.pixels(size) // 2
        self.box(layer, int(x) - half, int(y) - half, int(x) + half, int(y) + half)

    def line(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.Edge(int(x0), int(y0), int(x1), int(y1)))

    def text(self, layer, string, x, y, centred=False):
        text = db.Text(string, db.Trans(db.Point(int(x), int(y))))
        if centred:
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(text)

    def outline(self, dump, colour):
        frame = self.layer(colour, filled=False)
        self.top.shapes(frame).insert(self.die)
        for name, *box in dump["macro"]:
            x0, y0, x1, y1 = (int(value) for value in box)
            self.box(frame, x0, y0, x1, y1)
            label = re.sub(r"\.u_macro$", "", name).replace(".u_framer.", ".u_framer\n")
            self.text(frame, label, (x0 + x1) / 2, (y0 + y1) / 2, centred=True)

    def legend(self, colour, label):
        left = self.die.right + self.pixels(14)
        top = self.die.top - self.pixels(4 + 17 * self.legend_rows)
        self.legend_rows += 1
        if colour:
            self.box(self.layer(colour), left, top - self.pixels(10), left + self.pixels(10), top)
            left += self.pixels(16)
        self.text(self.layer("#000000"), label, left, top - self.pixels(10))

    def save(self, path, caption):
        self.text(self.layer("#000000"), caption, self.die.left, self.die.bottom - self.pixels(CAPTION - 4))
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, colour, filled in self.styles:
            node = lay.LayerProperties()
            node.source = f"{number}/0@1"
            node.fill_color = node.frame_color = int(colour[1:], 16)
            node.text_color = 0
            node.dither_pattern = 0 if filled else 1
            view.insert_layer(view.end_layers(), node)
        dbu = self.layout.dbu
        left = (self.die.left - self.pixels(MARGIN)) * dbu
        bottom = (self.die.bottom - self.pixels(MARGIN + CAPTION)) * dbu
        right = (self.die.right + self.pixels(LEGEND + MARGIN)) * dbu
        top = (self.die.top + self.pixels(MARGIN)) * dbu
        width = round((right - left) / (self.step * dbu))
        height = round((top - bottom) / (self.step * dbu))
        view.save_image_with_options(path, width, height, 1, 2, 0, db.DBox(left, bottom, right, top), False)
        print(f"wrote {path} ({width} x {height})")


# PLACEMENT BY UNIT
def unit_of(name):
    for label, colour, pattern in UNITS:
        if re.match(pattern, name):
            return label
    return None


def assign_units(cells):
    named = [unit_of(cell[0]) for cell in cells]
    pins = defaultdict(list)
    for index, cell in enumerate(cells):
        for net in cell[6:]:
            pins[net].append(index)
    neighbours = [set() for cell in cells]
    for members in pins.values():
        if len(members) <= NEAR_NET_PINS:
            for index in members:
                neighbours[index].update(members)
    carried = [label if label not in CARRIERS else None for label in named]
    while True:
        votes = {}
        for index, label in enumerate(carried):
            if label is None:
                count = Counter(carried[other] for other in neighbours[index] if carried[other])
                if count:
                    votes[index] = count.most_common(1)[0][0]
        if not votes:
            break
        for index, label in votes.items():
            carried[index] = label
    return [named[index] if named[index] in CARRIERS else carried[index] or UNASSIGNED[0]
            for index in range(len(cells))]


def placement(dump, path, caption, marked):
    picture = Picture(dump)
    cells = dump["cell"]
    units = assign_units(cells)
    layers = {}
    for label, colour, pattern in UNITS + [UNASSIGNED + ("",)]:
        layers[label] = picture.layer(colour)
    for cell, label in zip(cells, units):
        picture.box(layers[label], *cell[2:6])
    counts = Counter(units)
    picture.legend(None, "unit (cells)")
    for label, colour, pattern in UNITS + [UNASSIGNED + ("",)]:
        picture.legend(colour, f"{label} ({counts[label]})")
    unnamed = sum(1 for cell in cells if unit_of(cell[0]) is None)
    if marked:
        mark = picture.layer("#000000")
        found = [cell for cell in cells if cell[0] in marked]
        if len(found) != len(marked):
            raise SystemExit(f"layout_pictures: {len(marked) - len(found)} marked cells are not in the layout")
        for cell in found:
            x0, y0, x1, y1 = (int(value) for value in cell[2:6])
            picture.dot(mark, (x0 + x1) / 2, (y0 + y1) / 2, 7)
        picture.legend("#000000", f"used spares ({len(found)})")
    picture.outline(dump, "#000000")
    picture.save(path, f"{caption}: {len(cells)} cells by unit, {unnamed} unnamed ones by their neighbours")


# CLOCK TREE
def clock_tree(dump, path, caption):
    picture = Picture(dump)
    if not dump["root"] or not dump["edge"]:
        raise SystemExit("layout_pictures: the clock dump holds no tree")
    levels = max(int(edge[0]) for edge in dump["edge"])
    per_colour = -(-levels // len(LEVEL_COLOURS))
    sink_lines = picture.layer("#e4e4e4")
    sinks = picture.layer(SINK_COLOUR)
    lines = [picture.layer(colour) for colour in LEVEL_COLOURS]
    dots = [picture.layer(colour) for colour in LEVEL_COLOURS]
    for level, kind, x0, y0, x1, y1 in dump["edge"]:
        shade = (int(level) - 1) // per_colour
        if kind == "sink":
            picture.line(sink_lines, x0, y0, x1, y1)
            picture.dot(sinks, x1, y1, 2)
        else:
            picture.line(lines[shade], x0, y0, x1, y1)
            picture.dot(dots[shade], x1, y1, 3)
    name, x, y = dump["root"][0]
    marker = picture.layer("#000000")
    picture.dot(marker, x, y, 10)
    picture.text(marker, "root", int(x) + picture.pixels(8), int(y) - picture.pixels(14))
    picture.outline(dump, "#000000")
    picture.legend(None, "stage below the root")
    for shade, colour in enumerate(LEVEL_COLOURS):
        first = shade * per_colour + 1
        if first <= levels:
            last = min(levels, first + per_colour - 1)
            picture.legend(colour, f"stage {first}" if first == last else f"stages {first} to {last}")
    picture.legend(SINK_COLOUR, "sinks")
    picture.legend("#000000", f"root, {name.split('.')[0]}")
    stages = Counter(kind for level, kind, *rest in dump["edge"])
    picture.save(path, f"{caption}: clk_core, {stages['buffer']} buffers, {stages['gate']} clock gates, "
                 f"{stages['sink']} sinks")


# CONGESTION
# Usage over capacity of each gcell, summed over the signal layers, as
# global routing stored them in the database. Its usage counts the tracks
# held back by the layer adjustments and those under obstructions as used.
# The gcells under a macro are blocked entirely and left blank.
def congestion(dump, path, caption):
    picture = Picture(dump)
    macros = [db.Box(*(int(value) for value in box)) for name, *box in dump["macro"]]
    sums = defaultdict(lambda: [0.0, 0.0])
    for layer, x0, y0, x1, y1, capacity, usage in dump["gcell"]:
        total = sums[(int(x0), int(y0), int(x1), int(y1))]
        total[0] += float(capacity)
        total[1] += float(usage)
    if not sums:
        raise SystemExit("layout_pictures: the congestion dump holds no gcells")
    layers = [picture.layer(colour) for low, label, colour in CONGESTION_BINS]
    counts = Counter()
    for key, (capacity, usage) in sums.items():
        centre = db.Point((key[0] + key[2]) // 2, (key[1] + key[3]) // 2)
        if capacity == 0 or any(macro.contains(centre) for macro in macros):
            continue
        ratio = usage / capacity
        shade = max(index for index, (low, label, colour) in enumerate(CONGESTION_BINS) if ratio > low or index == 0)
        counts[shade] += 1
        picture.box(layers[shade], *key)
    picture.outline(dump, "#000000")
    picture.legend(None, "usage over capacity,")
    picture.legend(None, "met1 to met4 (gcells)")
    for index, (low, label, colour) in enumerate(CONGESTION_BINS):
        picture.legend(colour, f"{label} ({counts[index]})")
    over = sum(count for index, count in counts.items() if CONGESTION_BINS[index][0] >= 1.0)
    picture.save(path, f"{caption}: global route, {over} of {sum(counts.values())} gcells over capacity")


# MAIN
parser = argparse.ArgumentParser()
parser.add_argument("--data", required=True, help="folder of cells.txt, clock.txt and congestion.txt")
parser.add_argument("--run", required=True, help="run named in each caption")
parser.add_argument("--output", required=True, help="folder for the pictures")
parser.add_argument("--marked", help="file naming cells to mark in the placement, one a line")
arguments = parser.parse_args()

marked = set()
if arguments.marked:
    with open(arguments.marked) as names:
        marked = {line.split()[0] for line in names if line.strip()}

caption = f"vault_engine, {arguments.run}"
placement(read_dump(f"{arguments.data}/cells.txt"), f"{arguments.output}/placement.png", caption, marked)
clock_tree(read_dump(f"{arguments.data}/clock.txt"), f"{arguments.output}/clock_tree.png", caption)
congestion(read_dump(f"{arguments.data}/congestion.txt"), f"{arguments.output}/congestion.png", caption)

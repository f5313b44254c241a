import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 820  # pixels across the die
LEGEND = 190  # pixels right of the die

# MACRO NAMES
# Bank letters as in the plan: A, B and C, forward (TF) and inverse (TI) twiddles, coset (K).
BANKS = [
    (r"g_poly\[0\]\.g_macro\[(\d)\]", "A{}", "#9ecae1"),
    (r"g_poly\[1\]\.g_macro\[(\d)\]", "B{}", "#a1d99b"),
    (r"g_poly\[2\]\.g_macro\[(\d)\]", "C{}", "#fdd0a2"),
    (r"g_twiddle\[([01])\]", "TF{}", "#dadaeb"),
    (r"g_twiddle\[([23])\]", "TI{}", "#dadaeb"),
    (r"g_coset\[(\d)\]", "K{}", "#fcbba1"),
]


def read_def(path, nets=None):
    """Die, components, regions, placement blockages and, for nets matching a pattern, wires."""
    design = {"components": [], "regions": {}, "blockages": [], "wires": {}}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = db.Box(*numbers[:4])
                elif words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] in ("COMPONENTS", "REGIONS", "BLOCKAGES") or (words[0] == "NETS" and nets):
                    section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            statement += words
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                text = " ".join(statement)
                found = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if found:
                    design["components"].append((statement[1].replace("\\", ""), statement[2],
                                                 int(found[1]), int(found[2]), found[3]))
            elif section == "REGIONS":
                numbers = [int(word) for word in statement if word.lstrip("-").isdigit()]
                design["regions"][statement[1]] = db.Box(*numbers[:4])
            elif section == "BLOCKAGES" and "PLACEMENT" in statement:
                numbers = [int(word) for word in statement if word.lstrip("-").isdigit()]
                design["blockages"].append(db.Box(*numbers[-4:]))
            elif section == "NETS" and re.match(nets, statement[1]):
                design["wires"][statement[1]] = route_segments(statement)
            statement = []
    return design


def route_segments(words):
    """The wire segments of a DEF net as (layer, start, end)."""
    segments = []
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            last = None
            index += 2
        elif word == "(" and layer:
            x = last[0] if words[index + 1] == "*" and last else int(words[index + 1])
            y = last[1] if words[index + 2] == "*" and last else int(words[index + 2])
            if last and (x, y) != last:
                segments.append((layer, last, (x, y)))
            last = (x, y)
            index = words.index(")", index) + 1
        elif word == "RECT":
            index = words.index(")", index) + 1
        else:
            index += 1
    return segments


def read_sizes(paths):
    """Width and height of every LEF macro, in microns."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def bank_label(name):
    for pattern, label, colour in BANKS:
        found = re.search(pattern, name)
        if found:
            return label.format(int(found[1]) % 2 if label.startswith("T") else found[1]), colour
    raise ValueError(f"picture: macro {name} belongs to no bank")


class Picture:
    """An in-memory layout whose layers each carry one style, drawn with KLayout."""

    def __init__(self, design):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / design["dbu"]
        self.top = self.layout.create_cell("picture")
        self.die = design["die"]
        self.styles = []

    def layer(self, fill, frame=None, pattern=0, width=1, line=0):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame or fill, pattern, width, line))
        return self.top.shapes(index)

    def text(self, shapes, string, x, y):
        shapes.insert(db.Text(string, db.Trans(db.Point(x, y))))

    def legend(self, entries, title):
        """Swatches and labels right of the die, top down; an entry is (shapes, label)."""
        pixel = self.die.width() / WIDTH
        left = self.die.right + round(16 * pixel)
        top = self.die.top - round(10 * pixel)
        labels = self.layer("#000000")
        self.text(labels, title, left, top)
        for row, (shapes, label) in enumerate(entries):
            y = top - round((30 + 22 * row) * pixel)
            shapes.insert(db.Box(left, y - round(7 * pixel), left + round(16 * pixel), y + round(7 * pixel)))
            self.text(labels, label, left + round(24 * pixel), y)

    def save(self, path):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("text-color", "#000000")
        view.set_config("text-visible", "true")
        view.set_config("default-text-size", "0.1")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        for index, fill, frame, pattern, width, line in self.styles:
            info = self.layout.get_info(index)
            properties = lay.LayerProperties()
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = pattern
            properties.width = width
            properties.line_style = line
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        pixel = self.die.width() / WIDTH
        frame = db.DBox(self.die.left - 6 * pixel, self.die.bottom - 6 * pixel,
                        self.die.right + LEGEND * pixel, self.die.top + 6 * pixel) * self.layout.dbu
        height = round(frame.height() / frame.width() * (WIDTH + LEGEND + 6))
        view.save_image_with_options(path, WIDTH + LEGEND + 6, height, 0, 2, 0, frame, False)


def macro_boxes(design, sizes):
    for name, master, x, y, orient in design["components"]:
        if master.startswith("fakeram"):
            width, height = sizes[master]
            yield name, db.Box(x, y, x + round(width * design["dbu"]), y + round(height * design["dbu"]))


def draw_macros(picture, design, sizes, filled):
    """Macros with their bank labels; filled in bank colours or outlined only."""
    fills = {}
    names = []
    for name, box in macro_boxes(design, sizes):
        label, colour = bank_label(name)
        if not filled:
            colour = "outline"
        if colour not in fills:
            fills[colour] = picture.layer(colour, "#303030", 0, 2) if filled else picture.layer("#000000", "#000000", 1, 2)
        fills[colour].insert(box)
        names.append((label, box))
    labels = picture.layer("#000000")
    for label, box in names:
        picture.text(labels, label, box.center().x - round(2.5 * design["dbu"]), box.center().y)


# LAYOUT PICTURE
# Macros, the keep-outs of the facing channels, the through-bus regions and flops, the clock
# tree and the density of standard cells, from the final DEF. Fillers, decaps and taps are left
# out of the density.
def layout_picture(def_path, picture_path, lef_paths):
    sizes = read_sizes(lef_paths)
    design = read_def(def_path, nets=r"clknet_")
    dbu = design["dbu"]
    picture = Picture(design)

    die = picture.layer("#f4f4f4", "#000000", 0, 1)
    die.insert(design["die"])

    # Cell density, the cell area in a bin of 8 by 8 rows
    step = round(2.16 * dbu)
    columns = design["die"].width() // step + 1
    area = {}
    cells = {"stage1": [], "stage2": [], "clock": []}
    for name, master, x, y, orient in design["components"]:
        if master.startswith(("FILLER", "DECAP", "TAPCELL", "fakeram")):
            continue
        width, height = sizes[master]
        box = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
        if orient in ("E", "W", "FE", "FW"):
            box = db.Box(x, y, x + round(height * dbu), y + round(width * dbu))
        key = (box.center().x // step, box.center().y // step)
        area[key] = area.get(key, 0) + box.area()
        if "u_point_pipe.stage1_data" in name:
            cells["stage1"].append(box)
        elif "u_point_pipe.stage2_data" in name:
            cells["stage2"].append(box)
        elif name.startswith("clkbuf_") or master.startswith("ICG"):
            cells["clock"].append(box)
    shades = ["#e0e0e0", "#cccccc", "#b4b4b4", "#9a9a9a", "#808080", "#666666", "#4c4c4c"]
    bounds = [0.15, 0.3, 0.45, 0.6, 0.7, 0.8, 0.9]
    levels = [db.Region() for shade in shades]
    for (column, row), total in area.items():
        share = total / float(step * step)
        level = sum(share >= bound for bound in bounds) - 1
        if level >= 0:
            levels[level].insert(db.Box(column * step, row * step, (column + 1) * step, (row + 1) * step))
    density = []
    for shade, region, bound in zip(shades, levels, bounds):
        shapes = picture.layer(shade)
        shapes.insert(region.merged())
        density.append((shapes, bound))

    # Keep-outs of the facing channels
    keepout = picture.layer("#d04040", "#d04040", 5, 1)
    for box in design["blockages"]:
        keepout.insert(box)

    draw_macros(picture, design, sizes, filled=True)

    # Clock tree: wires of the nets above the leaf level, then buffers and gates enlarged to
    # be seen. The leaf nets would cover the cells.
    wires = {"core": picture.layer("#66bd63"), "fabric": picture.layer("#c51b7d")}
    for net, segments in design["wires"].items():
        if "_leaf_" in net:
            continue
        tree = "fabric" if net.endswith("fab_clk") else "core"
        for layer, start, end in segments:
            if start[0] == end[0] or start[1] == end[1]:
                wires[tree].insert(db.Path([db.Point(*start), db.Point(*end)], round(0.25 * dbu)))
    buffers = picture.layer("#00441b", "#00441b")
    for box in cells["clock"]:
        buffers.insert(box.enlarged(round(0.3 * dbu)))

    # Through-bus regions and flops
    regions = picture.layer("#000000", "#000000", 1, 2, 2)
    for box in design["regions"].values():
        regions.insert(box)
    stages = {"stage1": picture.layer("#ff7f00"), "stage2": picture.layer("#6a3d9a")}
    for stage, shapes in stages.items():
        for box in cells[stage]:
            shapes.insert(box.enlarged(round(0.1 * dbu)))
    if len(cells["stage1"]) != 512 or len(cells["stage2"]) != 512:
        raise ValueError(f"picture: {len(cells['stage1'])} and {len(cells['stage2'])} through-bus flops, expected 512 each")

    legend = [(shapes, f"cells over {round(100 * bound)}%") for shapes, bound in density]
    legend += [
        (keepout, "keep-out"),
        (stages["stage1"], "bus stage 1"),
        (stages["stage2"], "bus stage 2"),
        (wires["core"], "clk tree"),
        (wires["fabric"], "fab_clk tree"),
        (buffers, "clock buffer, gate"),
    ]
    picture.legend(legend, "torun_ntt")
    picture.save(picture_path)


# CONGESTION PICTURE
# The wires' share of the free tracks in each gcell after global routing, in the direction in
# which it is higher. Free tracks are the capacity less blockages, so a share above 100% is
# overflow, as in the router's congestion report.
def read_grid(path):
    grid = {"layers": []}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[0] in ("dbu", "die", "x", "y"):
                grid[words[0]] = [int(word) for word in words[1:]]
            elif words[0] == "layer":
                layer = {"name": words[1], "direction": words[2], "cells": []}
                grid["layers"].append(layer)
            else:
                layer["cells"].append(tuple(int(word) for word in words))
    return grid


def congestion_picture(grid_path, def_path, picture_path, lef_paths):
    sizes = read_sizes(lef_paths)
    grid = read_grid(grid_path)
    design = read_def(def_path)
    rows = len(grid["y"])
    demand = {}
    free = {}
    for layer in grid["layers"]:
        if layer["direction"] not in ("HORIZONTAL", "VERTICAL"):
            continue
        for index, (capacity, usage, blockage) in enumerate(layer["cells"]):
            key = (layer["direction"], index)
            demand[key] = demand.get(key, 0) + usage - blockage
            free[key] = free.get(key, 0) + capacity - blockage

    picture = Picture(design)
    die = picture.layer("#ffffff", "#000000", 0, 1)
    die.insert(design["die"])

    shades = ["#f0f0f0", "#c6dbef", "#9ecae1", "#6baed6", "#fee08b", "#fdae61", "#f46d43", "#d73027", "#7f0000"]
    bounds = [0.0, 0.2, 0.4, 0.6, 0.7, 0.8, 0.9, 1.0, 1.2]
    levels = [db.Region() for shade in shades]
    edges_x = grid["x"] + [grid["die"][2]]
    edges_y = grid["y"] + [grid["die"][3]]
    worst = 0.0
    for index in range(len(grid["x"]) * rows):
        share = 0.0
        for direction in ("HORIZONTAL", "VERTICAL"):
            tracks = free.get((direction, index), 0)
            if tracks > 0:
                share = max(share, demand[(direction, index)] / tracks)
        worst = max(worst, share)
        if share > 0.0:
            level = sum(share > bound for bound in bounds) - 1
            column, row = divmod(index, rows)
            levels[level].insert(db.Box(edges_x[column], edges_y[row], edges_x[column + 1], edges_y[row + 1]))
    legend = []
    names = ["up to 20%", "20 to 40%", "40 to 60%", "60 to 70%", "70 to 80%", "80 to 90%", "90 to 100%",
             "100 to 120%", "over 120%"]
    for shade, region, name in zip(shades, levels, names):
        shapes = picture.layer(shade)
        shapes.insert(region.merged())
        legend.append((shapes, name))

    draw_macros(picture, design, sizes, filled=False)
    regions = picture.layer("#000000", "#000000", 1, 2, 2)
    for box in design["regions"].values():
        regions.insert(box)
    legend.append((regions, "bus region"))
    picture.legend(legend, "wires / free tracks")
    picture.save(picture_path)
    print(f"congestion picture: worst gcell {100 * worst:.0f}% of its free tracks")


if __name__ == "__main__":
    if sys.argv[1] == "layout":
        layout_picture(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif sys.argv[1] == "congestion":
        congestion_picture(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    else:
        raise SystemExit("picture: the first argument is layout or congestion")

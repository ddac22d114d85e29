"""Pictures of the routed cpr_subc"""
import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from layout_image import read_lef_sizes  # noqa: E402

# Tile of the routing-use map, in um: four rows, about 30 M2 tracks, so that
# a tile holds enough wire for its share to mean something
TILE_UM = 1.08
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
LAYER_COLOURS = {"M1": 0x909090, "M2": 0x4A78C8, "M3": 0xD03030, "M4": 0x30A050,
                 "M5": 0xE8B020, "M6": 0x9050C0}
# Clock colours by the tree that a net belongs to
CLOCK_COLOURS = {"core_clk": 0xD03030, "lane_clk": 0x2A58A8, "gated": 0xE89000}


def read_pitches(path):
    """Return {layer: pitch in um} of the routing layers of a technology LEF."""
    pitches = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:1] == ["PITCH"]:
            pitches[layer] = float(words[1])
    return pitches


def read_def(path):
    """Return units, die, components {name: (master, x, y)} and nets
    [(name, use, [(layer, x0, y0, x1, y1)])] of a routed DEF."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)",
                          entry, re.S)
        if match:
            components[match.group(1)] = (match.group(2), float(match.group(3)) / units,
                                          float(match.group(4)) / units)
    nets = []
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        nets.append((name, use.group(1) if use else "SIGNAL", segments(entry, units)))
    return units, die, components, nets


def segments(entry, units):
    """Wire segments of one net's routing: (layer, x0, y0, x1, y1) in um."""
    found = []
    words = entry.replace("(", " ( ").replace(")", " ) ").split()
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "RECT":
            # A patch ( dx0 dy0 dx1 dy1 ) by the last point: no wire
            index = words.index(")", index) + 1
            continue
        if word == "(" and layer:
            close = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            x = last[0] if x == "*" else float(x) / units
            y = last[1] if y == "*" else float(y) / units
            if last is not None and (x, y) != last:
                found.append((layer, last[0], last[1], x, y))
            last = (x, y)
            index = close + 1
            continue
        index += 1
    return found


def clock_tree(name):
    """The tree that a clock net belongs to, by the names the flow gives it."""
    if "gated" in name:
        return "gated"
    if "lane_clk" in name:
        return "lane_clk"
    return "core_clk"


class Picture:
    """A KLayout layout whose layers are drawn in given colours."""

    def __init__(self, die):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.die = die
        self.outline = self.layer(0x000000)
        self.frame(*die)

    def layer(self, colour):
        index = self.layout.layer(len(self.styles), 0)
        self.styles.append(colour)
        return index

    def frame(self, x0, y0, x1, y1, width=0.2):
        """An outline drawn as four thin boxes"""
        for box in ((x0, y0, x1, y0 + width), (x0, y1 - width, x1, y1),
                    (x0, y0, x0 + width, y1), (x1 - width, y0, x1, y1)):
            self.box(self.outline, *box)

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(kdb.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def wire(self, layer, x0, y0, x1, y1, width):
        half = width / 2
        self.box(layer, x0 - half, y0 - half, x1 + half, y1 + half)

    def save(self, path, width):
        view = klay.LayoutView()
        index = view.show_layout(self.layout, False)
        view.select_cell(self.top.cell_index(), index)
        for order, colour in enumerate(self.styles):
            properties = klay.LayerPropertiesNode()
            properties.source = f"{order}/0@{index + 1}"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.max_hier()
        view.zoom_fit()
        x0, y0, x1, y1 = self.die
        view.save_image(path, width, int(width * (y1 - y0) / (x1 - x0)))


def draw_clock(die, components, sizes, nets, path, width):
    """Clock wires by tree over the flops (grey) and clock buffers (black)."""
    picture = Picture(die)
    flops = picture.layer(0xC8C8C8)
    buffers = picture.layer(0x000000)
    trees = {tree: picture.layer(colour) for tree, colour in CLOCK_COLOURS.items()}
    counts = {}
    for name, (master, x, y) in components.items():
        width_um, height_um = sizes[master]
        if master.startswith(("DFF", "SDF", "ICG")):
            picture.box(flops, x, y, x + width_um, y + height_um)
        elif name.startswith("clkbuf"):
            picture.box(buffers, x, y, x + width_um, y + height_um)
    for name, use, wires in nets:
        if use != "CLOCK":
            continue
        tree = clock_tree(name)
        counts[tree] = counts.get(tree, 0) + 1
        for layer, x0, y0, x1, y1 in wires:
            picture.wire(trees[tree], x0, y0, x1, y1, 0.12)
    picture.save(path, width)
    print(f"images: wrote {path} (clock nets: {counts})")


def draw_routing(die, nets, pitches, path, width):
    """Signal wires by layer on the left, routing use by tile on the right."""
    picture = Picture((die[0], die[1], 2 * die[2] + 4.0, die[3]))
    layers = {name: picture.layer(LAYER_COLOURS[name]) for name in LAYERS}
    # Use from 0 to 100% in ten steps, white to red
    steps = [picture.layer(0xFFFFFF - (int(25.5 * step) << 8) - int(25.5 * step))
             for step in range(11)]
    columns = int(die[2] / TILE_UM) + 1
    rows = int(die[3] / TILE_UM) + 1
    length = {}
    for name, use, wires in nets:
        if use in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in wires:
            if layer not in layers:
                continue
            picture.wire(layers[layer], x0, y0, x1, y1, 0.03)
            # Wire length into the tiles that the segment crosses
            steps_along = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) / (TILE_UM / 4)))
            piece = (abs(x1 - x0) + abs(y1 - y0)) / steps_along
            for step in range(steps_along):
                x = x0 + (x1 - x0) * (step + 0.5) / steps_along
                y = y0 + (y1 - y0) * (step + 0.5) / steps_along
                key = (layer, min(int(x / TILE_UM), columns - 1), min(int(y / TILE_UM), rows - 1))
                length[key] = length.get(key, 0.0) + piece
    busiest = {}
    for (layer, column, row), total in length.items():
        tracks = TILE_UM / pitches[layer]
        use = total / (tracks * TILE_UM)
        busiest[(column, row)] = max(busiest.get((column, row), 0.0), use)
    offset = die[2] + 4.0
    for (column, row), use in busiest.items():
        step = min(10, int(use * 10))
        picture.box(steps[step], offset + column * TILE_UM, row * TILE_UM,
                    offset + (column + 1) * TILE_UM, (row + 1) * TILE_UM)
    picture.frame(offset, die[1], offset + die[2], die[3])
    picture.save(path, width)
    values = sorted(busiest.values())
    share = sum(1 for value in values if value > 0.8) / max(1, len(values))
    print(f"images: wrote {path} (tiles of {TILE_UM} um: busiest layer's use, median "
          f"{100 * values[len(values) // 2]:.0f}%, maximum {100 * values[-1]:.0f}%, "
          f"{100 * share:.1f}% of tiles over 80%)")


def main():
    parser = argparse.ArgumentParser(description="Draw the clock trees and the routing of the routed cpr_subc.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF (9_final.def)")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the routing pitches")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--clock", required=True,
                        help="PNG of the clock trees: core_clk red, lane_clk blue, the branch behind the clock "
                             "gate orange, over the flops (grey) and clock buffers (black)")
    parser.add_argument("--routing", required=True,
                        help="PNG of the signal wires by layer (M2 blue, M3 red, M4 green, M5 amber, M6 purple) "
                             "beside the routing use of the busiest layer in each tile, wire length over track "
                             "length, white (0%%) to red (100%% and over) in steps of 10%%")
    parser.add_argument("--width", type=int, default=1600,
                        help="clock picture width in pixels; the routing picture is twice as wide")
    args = parser.parse_args()

    units, die, components, nets = read_def(args.def_file)
    print(f"images: {len(components)} instances, {len(nets)} nets from {args.def_file}")
    draw_clock(die, components, read_lef_sizes(args.lef), nets, args.clock, args.width)
    draw_routing(die, nets, read_pitches(args.tech_lef), args.routing, 2 * args.width)


if __name__ == "__main__":
    main()

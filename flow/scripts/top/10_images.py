"""Pictures of the routed cpr_top"""
import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from layout_image import read_lef_sizes  # noqa: E402

# Tile of the routing-use map, in um: four rows, about 30 M2 tracks
TILE_UM = 1.08
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
LAYER_COLOURS = {"M2": 0x4A78C8, "M3": 0xD03030, "M4": 0x30A050, "M5": 0xE8B020,
                 "M6": 0x9050C0, "M7": 0x20B0C0}
CLOCK_COLOURS = {"core_trunk": 0xD03030, "core_registers": 0xF08020, "sram": 0x20A040,
                 "axi": 0x2A58A8, "lane": 0x9050C0}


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
    """Return die, components {name: (master, x, y, orient)} and nets
    [(name, use, [(layer, x0, y0, x1, y1)])] of a routed DEF."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                          entry, re.S)
        if match:
            components[match.group(1)] = (match.group(2), float(match.group(3)) / units,
                                          float(match.group(4)) / units, match.group(5))
    nets = []
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        nets.append((name, use.group(1) if use else "SIGNAL", segments(entry, units)))
    return die, components, nets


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
    """The part of the clock network that a net belongs to, by the names
    that the flow's clock stage gives (flow/scripts/top/7_cts.tcl)."""
    if "axi_clk" in name:
        return "axi"
    if "lane_clk" in name:
        return "lane"
    if "sram" in name:
        return "sram"
    if "core_clk_registers" in name or name.startswith("clknet") or "level" in name:
        return "core_registers"
    return "core_trunk"


def is_clock(name, use):
    """Clock nets: the tree builder's, and those of the flow's own trunk,
    branches and chains, which insert_buffer leaves of use SIGNAL"""
    return use == "CLOCK" or name.startswith(
        ("core_clk", "axi_clk", "lane_clk", "clock_", "sram_clock", "clknet"))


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

    def frame(self, x0, y0, x1, y1, width=0.4, layer=None):
        """An outline drawn as four thin boxes"""
        for box in ((x0, y0, x1, y0 + width), (x0, y1 - width, x1, y1),
                    (x0, y0, x0 + width, y1), (x1 - width, y0, x1, y1)):
            self.box(self.outline if layer is None else layer, *box)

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


def macro_box(master, x, y, orient, sizes):
    """Placed box of a macro; R90-type orientations swap the sides."""
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def draw_clock(die, components, sizes, macros, nets, path, width):
    """Clock wires by part over flops (grey), clock cells (black) and macros."""
    picture = Picture(die)
    macro_layer = picture.layer(0x606060)
    flops = picture.layer(0xC8C8C8)
    cells = picture.layer(0x000000)
    parts = {part: picture.layer(colour) for part, colour in CLOCK_COLOURS.items()}
    counts = {}
    for name, (master, x, y, orient) in components.items():
        if master in macros:
            picture.frame(*macro_box(master, x, y, orient, sizes), width=0.6, layer=macro_layer)
            continue
        width_um, height_um = sizes[master]
        if master.startswith(("DFF", "SDF")):
            picture.box(flops, x, y, x + width_um, y + height_um)
        elif master.startswith("ICG") or name.startswith(("clkbuf", "clock_", "sram_clock", "lane_clk")):
            picture.box(cells, x, y, x + width_um, y + height_um)
    for name, use, wires in nets:
        if not is_clock(name, use):
            continue
        part = clock_tree(name)
        counts[part] = counts.get(part, 0) + 1
        for layer, x0, y0, x1, y1 in wires:
            picture.wire(parts[part], x0, y0, x1, y1, 0.3)
    picture.save(path, width)
    print(f"images: wrote {path} (clock nets: {counts})")


def draw_routing(die, components, sizes, macros, nets, pitches, path, width):
    """Signal wires by layer on the left, routing use by tile on the right."""
    picture = Picture((die[0], die[1], 2 * die[2] + 8.0, die[3]))
    layers = {name: picture.layer(LAYER_COLOURS[name]) for name in LAYERS}
    steps = [picture.layer(0xFFFFFF - (int(25.5 * step) << 8) - int(25.5 * step))
             for step in range(11)]
    macro_layer = picture.layer(0x606060)
    columns = int(die[2] / TILE_UM) + 1
    rows = int(die[3] / TILE_UM) + 1
    length = {}
    for name, use, wires in nets:
        if use in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in wires:
            if layer not in layers:
                continue
            picture.wire(layers[layer], x0, y0, x1, y1, 0.05)
            steps_along = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) / (TILE_UM / 4)))
            piece = (abs(x1 - x0) + abs(y1 - y0)) / steps_along
            for step in range(steps_along):
                x = x0 + (x1 - x0) * (step + 0.5) / steps_along
                y = y0 + (y1 - y0) * (step + 0.5) / steps_along
                key = (layer, min(int(x / TILE_UM), columns - 1), min(int(y / TILE_UM), rows - 1))
                length[key] = length.get(key, 0.0) + piece
    busiest = {}
    for (layer, column, row), total in length.items():
        use = total / ((TILE_UM / pitches[layer]) * TILE_UM)
        busiest[(column, row)] = max(busiest.get((column, row), 0.0), use)
    offset = die[2] + 8.0
    for (column, row), use in busiest.items():
        step = min(10, int(use * 10))
        picture.box(steps[step], offset + column * TILE_UM, row * TILE_UM,
                    offset + (column + 1) * TILE_UM, (row + 1) * TILE_UM)
    for name, (master, x, y, orient) in components.items():
        if master in macros:
            x0, y0, x1, y1 = macro_box(master, x, y, orient, sizes)
            picture.frame(x0, y0, x1, y1, width=0.6, layer=macro_layer)
            picture.frame(x0 + offset, y0, x1 + offset, y1, width=0.6, layer=macro_layer)
    picture.frame(offset, die[1], offset + die[2], die[3])
    picture.save(path, width)
    values = sorted(busiest.values())
    share = sum(1 for value in values if value > 0.8) / max(1, len(values))
    print(f"images: wrote {path} (tiles of {TILE_UM} um: busiest layer's use, median "
          f"{100 * values[len(values) // 2]:.0f}%, maximum {100 * values[-1]:.0f}%, "
          f"{100 * share:.1f}% of tiles over 80%)")


def main():
    parser = argparse.ArgumentParser(description="Draw the clock trees and the routing of the routed cpr_top.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF (9_final.def)")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the routing pitches")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--macros", nargs="+", default=["cpr_subc", "fakeregfile_64x64"],
                        help="masters drawn as outlined macros")
    parser.add_argument("--clock", required=True,
                        help="PNG of the clock trees: core_clk trunk, root and partition branches red, its "
                             "register tree orange, the SRAM gates' branches and the SRAM clocks behind the "
                             "gates green, axi_clk blue, the lane clocks purple; flops grey, clock cells black, "
                             "partitions and SRAMs outlined")
    parser.add_argument("--routing", required=True,
                        help="PNG of the signal wires by layer (M2 blue, M3 red, M4 green, M5 amber, M6 purple, "
                             "M7 cyan) beside the routing use of the busiest layer in each tile, wire length "
                             "over track length, white (0%%) to red (100%% and over) in steps of 10%%")
    parser.add_argument("--width", type=int, default=1600,
                        help="clock picture width in pixels; the routing picture is twice as wide")
    args = parser.parse_args()

    die, components, nets = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    print(f"images: {len(components)} instances, {len(nets)} nets from {args.def_file}")
    draw_clock(die, components, sizes, set(args.macros), nets, args.clock, args.width)
    draw_routing(die, components, sizes, set(args.macros), nets, read_pitches(args.tech_lef),
                 args.routing, 2 * args.width)


if __name__ == "__main__":
    main()

"""Layout picture of a placed block"""
import argparse
import re

import klayout.db as kdb
import klayout.lay as klay

CLASSES = [
    # name, fill colour, frame colour
    ("die", 0xFFFFFF, 0x000000),
    ("tap", 0xB0B0B0, 0x909090),
    ("logic_RVT", 0x4A78C8, 0x2A58A8),
    ("logic_LVT", 0xE8B020, 0xC89000),
    ("logic_SLVT", 0xD03030, 0xB01010),
    ("buffer", 0x9050C0, 0x7030A0),
    ("flop", 0x30A050, 0x108030),
    ("clock_gate", 0x000000, 0x000000),
    ("pin", 0x000000, 0x000000),
]


def cell_class(master):
    """Return the drawing class of a kit cell."""
    if master.startswith("TAPCELL") or master.startswith("FILLER") or master.startswith("DECAP"):
        return "tap"
    if master.startswith(("DFF", "SDF", "ASYNC")):
        return "flop"
    if master.startswith("ICG"):
        return "clock_gate"
    if master.startswith(("BUF", "INV", "HB")):
        return "buffer"
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    vt = {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "RVT"
    return "logic_" + vt


def read_lef_sizes(paths):
    """Return {macro: (width, height)} in microns."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    """Return units, die box, components and pins of a DEF."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    components = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            components.append((match.group(2), float(match.group(3)), float(match.group(4)),
                               match.group(5)))
    pins = []
    pin_section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if pin_section:
        for entry in pin_section.group(1).split(";"):
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if place and "USE POWER" not in entry and "USE GROUND" not in entry:
                pins.append((float(place.group(1)), float(place.group(2))))
    return units, die, components, pins


def main():
    parser = argparse.ArgumentParser(description="Draw the placed instances of a DEF as a PNG, coloured by class.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs that give the cell and macro sizes")
    parser.add_argument("--out", required=True,
                        help="PNG of the instances (flops, buffers and inverters, logic by threshold voltage, "
                             "taps), the die outline and the pins")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    units, die, components, pins = read_def(args.def_file)
    print(f"layout_image: {len(components)} instances, {len(pins)} pins from {args.def_file}")

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    layers = {name: layout.layer(index, 0) for index, (name, _, _) in enumerate(CLASSES)}

    scale = 1000.0 / units
    x0, y0, x1, y1 = (value * scale for value in die)
    top.shapes(layers["die"]).insert(kdb.Box(int(x0), int(y0), int(x1), int(y1)))

    counts = {}
    for master, x, y, orient in components:
        if master not in sizes:
            raise SystemExit(f"layout_image: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        name = cell_class(master)
        counts[name] = counts.get(name, 0) + 1
        left, bottom = int(x * scale), int(y * scale)
        top.shapes(layers[name]).insert(
            kdb.Box(left, bottom, left + int(width * 1000), bottom + int(height * 1000)))
    for x, y in pins:
        size = 300
        top.shapes(layers["pin"]).insert(
            kdb.Box(int(x * scale) - size, int(y * scale) - size,
                    int(x * scale) + size, int(y * scale) + size))

    view = klay.LayoutView()
    index = view.show_layout(layout, False)
    view.select_cell(top.cell_index(), index)
    for order, (name, fill, frame) in enumerate(CLASSES):
        properties = klay.LayerPropertiesNode()
        properties.source = f"{order}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if name == "die" else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.out, args.width, height)
    summary = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    print(f"layout_image: wrote {args.out} ({summary})")


if __name__ == "__main__":
    main()

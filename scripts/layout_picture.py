# ============================================================================
# layout_picture.py
# Placement picture of a DEF, cells coloured by module
# ============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Module prefixes in drawing order, each with its colour. Cells of no listed
# module are grey.
MODULES = [
    ("u_search/u_accumulators", 0xd62728),
    ("u_search/u_segments", 0xff9896),
    ("u_search/u_window", 0xe377c2),
    ("u_search/u_peak", 0x9467bd),
    ("u_search", 0xc5b0d5),
    ("u_read_port", 0x17becf),
    ("u_fetch", 0x1f77b4),
    ("u_estimator", 0x2ca02c),
    ("u_tracker", 0xbcbd22),
    ("u_packer", 0xff7f0e),
    ("u_control", 0x8c564b),
    ("u_clocks", 0x000000),
    ("u_lane_", 0x1f77b4),
    ("u_pair_", 0x2ca02c),
    ("u_sram_", 0x7f7f7f),
]
OTHER = 0xbbbbbb


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    pins = []
    section = None
    supply = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END"):
                section = None
            elif section == "components":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if found:
                    name, master, x, y, orient = found.groups()
                    components.append((name, master, int(x) / units, int(y) / units, orient))
            elif section == "pins":
                if line.lstrip().startswith("- "):
                    supply = False
                if re.search(r"\+\s+USE\s+(POWER|GROUND)", line):
                    supply = True
                found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found and not supply:
                    pins.append((int(found.group(1)) / units, int(found.group(2)) / units))
    return die, components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=720)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    die, components, pins = read_def(arguments.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    for index, (prefix, colour) in enumerate(MODULES + [("", OTHER)]):
        layers[prefix] = (layout.layer(index + 1, 0), colour)
    outline = layout.layer(100, 0)
    pin_layer = layout.layer(101, 0)

    top.shapes(outline).insert(db.DBox(*die))
    for name, master, x, y, orient in components:
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        prefix = next((prefix for prefix, _ in MODULES if name.startswith(prefix)), "")
        top.shapes(layers[prefix][0]).insert(db.DBox(x, y, x + width, y + height))
    for x, y in pins:
        top.shapes(pin_layer).insert(db.DBox(x - 0.25, y - 0.25, x + 0.25, y + 0.25))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "picture"
    for prefix, (layer, colour) in layers.items():
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for layer, colour in ((outline, 0x000000), (pin_layer, 0x000000)):
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 1 if layer == outline else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(1.0, 1.0))
    height = int(arguments.width * (die[3] - die[1] + 2.0) / (die[2] - die[0] + 2.0))
    view.save_image(arguments.png_file, arguments.width, height)


if __name__ == "__main__":
    main()

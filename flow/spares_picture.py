#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spares_picture.py
# Placement picture with the spare clusters marked
# ----------------------------------------------------------------------------

import argparse
import re

import klayout.db as db
import klayout.lay as lay

ORIENT = {"N": db.Trans.R0, "S": db.Trans.R180, "FN": db.Trans.M90, "FS": db.Trans.M0,
          "W": db.Trans.R90, "E": db.Trans.R270, "FW": db.Trans.M135, "FE": db.Trans.M45}


def master_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draw a placed DEF with its spare cells marked.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sizes = master_sizes(arguments.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "macro", "cell", "spare"], 1)}

    # Components
    units = 1000.0
    counts = {"spare": 0, "cell": 0, "macro": 0}
    in_components = False
    for line in open(arguments.def_file):
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            top.shapes(layers["die"]).insert(db.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes or re.match(r"sg13g2_(fill|decap)", master):
            continue
        width, height = sizes[master]
        box = db.Box(0, 0, round(width * 1000), round(height * 1000))
        box = box.transformed(db.Trans(ORIENT[orient]))
        box = box.moved(int(int(x) * 1000 / units) - box.left, int(int(y) * 1000 / units) - box.bottom)
        if name.startswith(arguments.prefix):
            kind = "spare"
        elif master.startswith("sg13g2_"):
            kind = "cell"
        else:
            kind = "macro"
        counts[kind] += 1
        top.shapes(layers[kind]).insert(box)

    # Picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    styles = {"die": ("#000000", 1, False), "macro": ("#9db8cf", 1, True),
              "cell": ("#d8d8d8", 1, True), "spare": ("#d01010", 3, True)}
    for name in ["die", "macro", "cell", "spare"]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(name) + 1}/0@1"
        colour, width, filled = styles[name]
        properties.frame_color = int(colour[1:], 16)
        properties.fill_color = int(colour[1:], 16)
        properties.dither_pattern = 0 if filled else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    die = top.bbox()
    height = round(arguments.width * die.height() / die.width())
    view.save_image(arguments.output, arguments.width, height)
    print(f"{counts['spare']} spare cells, {counts['cell']} other cells, {counts['macro']} blocks")


if __name__ == "__main__":
    main()

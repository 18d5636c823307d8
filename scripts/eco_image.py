#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

MARK_UM = 1.2


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def components(def_file):
    text = Path(def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = []
    for name, master, x, y, orient in re.findall(
            r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, cells


def main():
    parser = argparse.ArgumentParser(description="layout picture with chosen cells marked")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", required=True, help="file of cell names, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    die, cells = components(args.def_file)
    marked = {line.strip().replace("\\", "") for line in Path(args.cells).read_text().splitlines() if line.strip()}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {
        "cells": layout.layer(1, 0),
        "macros": layout.layer(2, 0),
        "marked": layout.layer(3, 0),
        "die": layout.layer(4, 0),
    }
    top.shapes(layers["die"]).insert(db.DBox(*die))

    found = 0
    for name, master, x, y, orient in cells:
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name in marked:
            found += 1
            centre_x, centre_y = x + width / 2, y + height / 2
            top.shapes(layers["marked"]).insert(
                db.DBox(centre_x - MARK_UM / 2, centre_y - MARK_UM / 2, centre_x + MARK_UM / 2, centre_y + MARK_UM / 2))
        elif master.startswith("fakeram"):
            top.shapes(layers["macros"]).insert(db.DBox(x, y, x + width, y + height))
        else:
            top.shapes(layers["cells"]).insert(db.DBox(x, y, x + width, y + height))
    if found != len(marked):
        raise SystemExit(f"eco_image: {len(marked) - found} of {len(marked)} cells not found in {args.def_file}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for key, colour, dither in (("cells", 0xc8c8c8, 0), ("macros", 0x6f8fbf, 0), ("die", 0x000000, 1), ("marked", 0xd00000, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(key) + 1}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"eco_image: {found} cells marked in {args.out}")


if __name__ == "__main__":
    main()

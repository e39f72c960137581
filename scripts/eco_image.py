#!/usr/bin/env python3
"""A picture of a routed level's placement, cells, macros and the cells of an ECO marked."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def macro_sizes(lefs):
    sizes = {}
    macro = None
    for path in lefs:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def placed_cells(def_path):
    """(name, master, x, y, orientation) of every placed component, and the die"""
    units = 1000
    cells = []
    die = None
    inside = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            die = db.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = PLACED.match(line)
        if match:
            cells.append((match.group(1).replace("\\", ""), match.group(2), int(match.group(3)) / units,
                          int(match.group(4)) / units, match.group(5)))
    return cells, die


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--mark", nargs="+", required=True, help="instance name patterns")
    parser.add_argument("--margin", type=float, default=1.0, help="microns drawn round each marked cell")
    parser.add_argument("--pixels", type=int, default=1400, help="width of the picture")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells, die = placed_cells(args.def_path)
    sizes = macro_sizes(args.lefs)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    outline = layout.layer(db.LayerInfo(1, 0, "die"))
    blocks = layout.layer(db.LayerInfo(2, 0, "macros"))
    logic = layout.layer(db.LayerInfo(3, 0, "cells"))
    marks = layout.layer(db.LayerInfo(4, 0, "ECO"))
    top.shapes(outline).insert(die)

    # CELLS, MACROS AND MARKS
    marked = 0
    for name, master, x, y, orient in cells:
        if master not in sizes:
            print(f"IMAGE ERROR: no size for {master} of {name} in the LEFs")
            return 1
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.mark):
            top.shapes(marks).insert(box.enlarged(args.margin, args.margin))
            marked += 1
        elif height > 1.0:
            top.shapes(blocks).insert(box)
        else:
            top.shapes(logic).insert(box)
    if marked == 0:
        print(f"IMAGE ERROR: no cell of {args.def_path} matches {args.mark}")
        return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    styles = {1: (0x404040, 1), 2: (0x7080A0, 0), 3: (0xC8CCD8, 0), 4: (0xE02020, 0)}
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        colour, pattern = styles[layout.get_info(properties.layer_index()).layer]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        node.next()
    view.zoom_fit()
    height = int(args.pixels * die.height() / die.width())
    view.save_image(args.output, args.pixels, height)
    print(f"IMAGE DONE: {marked} cells marked in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

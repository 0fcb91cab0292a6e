#!/usr/bin/env python3
"""Pictures of an ECO'd level from its GDS: the whole die and the area
around the spare cells that the ECO used, each marked by a red frame."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

BOUNDARY = (189, 0)
METALS = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0)]
MARKER = (255, 0)
RING = (255, 1)


def cell_boxes(def_path, names):
    """placed boxes of the named instances, from the DEF's components"""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        name = match.group(1).replace("\\", "")
        if name in names:
            found[name] = (float(match.group(3)) / units, float(match.group(4)) / units)
    missing = sorted(set(names) - set(found))
    if missing:
        raise SystemExit(f"{def_path} places none of {missing[:5]}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--used", required=True, help="the ECO stage's report, which lists the spares used")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--detail", required=True)
    arguments = parser.parse_args()

    names = re.findall(r"^\s+(spare_\S+)\s+sg13g2_\S+\s+for ", open(arguments.used).read(), re.M)
    if not names:
        raise SystemExit(f"{arguments.used} lists no spare used")
    places = cell_boxes(arguments.def_path, names)

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    marker = layout.layer(*MARKER)
    ring = layout.layer(*RING)
    for x, y in places.values():
        top.shapes(marker).insert(db.DBox(x - 1.0, y - 1.0, x + 6.0, y + 5.0))
        top.shapes(ring).insert(db.DPath([db.DPoint(x - 40, y - 40), db.DPoint(x + 40, y - 40),
                                          db.DPoint(x + 40, y + 40), db.DPoint(x - 40, y + 40),
                                          db.DPoint(x - 40, y - 40)], 8.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer, datatype in [BOUNDARY] + METALS:
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = 0xb0b0b0 if (layer, datatype) == BOUNDARY else 0xd8d8e8
        properties.frame_color = 0x909090 if (layer, datatype) == BOUNDARY else 0xc8c8d8
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    for source in (MARKER, RING):
        properties = lay.LayerProperties()
        properties.source = f"{source[0]}/{source[1]}@1"
        properties.fill_color = 0xff0000
        properties.frame_color = 0xff0000
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    # the whole die, with a ring round each new cell
    die = top.dbbox()
    view.zoom_box(die)
    view.save_image(arguments.picture, 2000, int(2000 * die.height() / die.width()))

    # the new cells alone, without the rings
    iterator = view.begin_layers()
    while not iterator.at_end():
        if iterator.current().source_layer == RING[0] and iterator.current().source_datatype == RING[1]:
            properties = iterator.current().dup()
            properties.visible = False
            view.set_layer_properties(iterator, properties)
        iterator.next()

    xs = [x for x, _ in places.values()]
    ys = [y for _, y in places.values()]
    area = db.DBox(min(xs) - 40, min(ys) - 40, max(xs) + 46, max(ys) + 45)
    view.zoom_box(area)
    view.save_image(arguments.detail, 1600, int(1600 * area.height() / area.width()))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Congestion map of a globally routed level: the die, its macros and
partitions as outlines, and each routing cell that the global router's
congestion report lists, coloured by the congestion that the report gives
it, in tracks. Prints the count of listed cells by direction and the sum of
their congestion; the router writes an empty report where no cell is
congested. A line that isn't parsed is an error."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

DIE = (1, 0)
MACRO = (2, 0)
# overflow of 1, 2 to 3, 4 to 7, and 8 or more tracks
LEVELS = [(1, 0xffd000), (2, 0xff8000), (4, 0xff2000), (8, 0x900000)]


def macro_sizes(lefs):
    """size of every MACRO of CLASS BLOCK in the LEF files"""
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size and re.search(r"CLASS BLOCK", body):
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    """die box and the boxes of placed macros, in um"""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit(f"{path} has no DIEAREA")
    die_box = db.DBox(*(float(v) / units for v in die.groups()))
    boxes = []
    pattern = r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)"
    for match in re.finditer(pattern, text, re.M):
        master = match.group(2)
        if master not in sizes:
            continue
        x, y = float(match.group(3)) / units, float(match.group(4)) / units
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append(db.DBox(x, y, x + width, y + height))
    return die_box, boxes


def read_congestion(path):
    """(direction, overflow, box) of each entry of the router's report"""
    entries = []
    direction = None
    overflow = None
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith("violation type:"):
            direction = line.split(":", 1)[1].strip()
        elif line.startswith("comment:"):
            match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
            if not match:
                sys.exit(f"{path}:{number}: unparsed comment: {line}")
            overflow = int(match.group(3))
        elif line.startswith("bbox"):
            match = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if not match or direction is None or overflow is None:
                sys.exit(f"{path}:{number}: unparsed box or box without an entry: {line}")
            entries.append((direction, overflow, db.DBox(*(float(v) for v in match.groups()))))
            direction = None
            overflow = None
        elif line.startswith("srcs:") or not line:
            continue
        else:
            sys.exit(f"{path}:{number}: unparsed line: {line}")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros' sizes")
    parser.add_argument("--congestion", required=True, help="the global router's congestion report")
    parser.add_argument("--picture", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_file, macro_sizes(args.lef))
    entries = read_congestion(args.congestion)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    top.shapes(layout.layer(*DIE)).insert(die)
    for box in macros:
        top.shapes(layout.layer(*MACRO)).insert(box)
    counts = {}
    for direction, overflow, box in entries:
        level = max(index for index, (low, _) in enumerate(LEVELS) if overflow >= low or index == 0)
        top.shapes(layout.layer(10 + level, 0)).insert(box)
        count, total = counts.get(direction, (0, 0))
        counts[direction] = (count + 1, total + max(overflow, 0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(DIE, 0xf0f0f0, 0x404040, 1), (MACRO, 0xc8d8f0, 0x4060a0, 0)]
    styles += [((10 + index, 0), colour, colour, 0) for index, (_, colour) in enumerate(LEVELS)]
    for (layer, datatype), fill, frame, dither in styles:
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(die.enlarged(die.width() * 0.01, die.height() * 0.01))
    width = 2000 if die.width() >= die.height() else int(2000 * die.width() / die.height())
    view.save_image(args.picture, width, int(width * die.height() / die.width()))

    for direction in sorted(counts):
        count, total = counts[direction]
        print(f"{direction}: {count} routing cells listed, {total} tracks of congestion")
    if not counts:
        print("no congested routing cell listed")
    print(f"{len(macros)} macros drawn; picture {args.picture}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Supply currents of a static IR run against the technology LEF's DC current limits."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CSV_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
               "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
# Nodes lie on the shapes' centre lines and on grid points that the database
# rounds, so containment allows this much.
TOLERANCE_UM = 0.01
# A via's nodes lie on its cut array or on the nearest node of the layer
# below, which can be a little way along the rail.
VIA_REACH_UM = 2.0


class InputError(Exception):
    pass


# LEF

def read_lef(paths):
    """Layers in order with their limits, fixed vias and macros' supply pins."""
    layers = []
    limits = {}
    vias = {}
    macros = {}
    for path in paths:
        # keywords are case-insensitive, names are not
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        lines = []
        for line in text.splitlines():
            words = line.strip().split(None, 1)
            lines.append(" ".join([words[0].upper()] + words[1:]) if words else "")
        index = 0

        def block(first, name):
            nonlocal index
            body = []
            while index < len(lines):
                line = lines[index]
                index += 1
                if line.split() == ["END", name]:
                    return body
                body.append(line)
            raise InputError(f"{path}: {first} {name} has no END")

        while index < len(lines):
            words = lines[index].split()
            index += 1
            if words[:1] == ["PROPERTYDEFINITIONS"]:
                block("", "PROPERTYDEFINITIONS")
            elif len(words) >= 2 and words[0] == "LAYER":
                name = words[1]
                body = block("LAYER", name)
                kind = next((line.split()[1].upper() for line in body if line.startswith("TYPE ")), "")
                if kind in ("ROUTING", "CUT"):
                    layers.append((name, kind))
                if any(line.startswith("DCCURRENTDENSITY") for line in body):
                    limits[name] = density_rule(path, name, body)
            elif len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = fixed_via(path, name, block("VIA", name))
            elif len(words) >= 2 and words[0] == "VIARULE":
                block("VIARULE", words[1])
            elif len(words) == 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = macro_supply_pins(path, name, block("MACRO", name))
    if not layers:
        raise InputError("no routing or cut layer in the LEF files")
    return layers, limits, vias, macros


def density_rule(path, layer, body):
    """The layer's average DC limit: one value, or a table by wire width."""
    text = " ".join(body)
    single = re.match(r"^DCCURRENTDENSITY\s+AVERAGE\s+([-\d.eE+]+)$", next(
        line.rstrip(";").strip() for line in body if line.startswith("DCCURRENTDENSITY")))
    if single:
        return [(0.0, float(single.group(1)))]
    table = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+WIDTH\s+([-\d.\s]+?)\s*;\s*TABLEENTRIES\s+([-\d.\s]+?)\s*;", text)
    if table:
        widths = [float(value) for value in table.group(1).split()]
        values = [float(value) for value in table.group(2).split()]
        if len(widths) == len(values):
            return list(zip(widths, values))
    raise InputError(f"{path}: layer {layer} has a DCCURRENTDENSITY rule that this check cannot read")


def fixed_via(path, name, body):
    shapes = defaultdict(list)
    layer = None
    for line in body:
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            shapes[layer].append(tuple(float(value) for value in words[1:5]))
    return dict(shapes)


def macro_supply_pins(path, name, body):
    """{pin: [(layer, box)]} of the POWER and GROUND pins, and the size."""
    pins = {}
    size = None
    block = False
    index = 0
    while index < len(body):
        words = body[index].rstrip(";").split()
        index += 1
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        if words[:1] == ["CLASS"]:
            block = words[1].upper() == "BLOCK"
        if words[:1] != ["PIN"]:
            continue
        pin = words[1]
        shapes = []
        supply = False
        layer = None
        while index < len(body) and body[index].split() != ["END", pin]:
            line = body[index].rstrip(";").split()
            index += 1
            if line[:1] == ["USE"] and line[1].upper() in ("POWER", "GROUND"):
                supply = True
            elif line[:1] == ["LAYER"]:
                layer = line[1]
            elif line[:1] == ["RECT"] and layer:
                values = [float(value) for value in line[1:5]]
                shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                       max(values[0], values[2]), max(values[1], values[3]))))
            elif line[:1] == ["POLYGON"] and layer and supply:
                raise InputError(f"{path}: supply pin {name}/{pin} has a polygon, which this check cannot read")
        index += 1
        if supply:
            pins[pin] = shapes
    if size is None:
        raise InputError(f"{path}: macro {name} has no SIZE")
    return {"size": size, "pins": pins, "block": block}


# DEF

def transform(box, origin, orient, size):
    """A master's box placed at origin with orientation, as DEF places components and pins."""
    x1, y1, x2, y2 = box
    width, height = size
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "FE":
            point = (height - y, width - x)
        elif orient == "FW":
            point = (y, x)
        else:
            raise InputError(f"unknown orientation {orient}")
        corners.append(point)
    (ax, ay), (bx, by) = corners
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


def def_entries(lines, section):
    """Entries of a DEF section as token lists, each from '-' to ';'."""
    entry = []
    for line in lines:
        words = line.split()
        if words[:2] == ["END", section]:
            if entry:
                raise InputError(f"DEF section {section} ends inside an entry")
            return
        for word in words:
            if word == ";" and entry:
                yield entry
                entry = []
            elif word.endswith(";") and entry:
                entry.append(word[:-1])
                yield entry
                entry = []
            else:
                entry.append(word)
    raise InputError(f"DEF section {section} has no END")


class Layout:
    """Supply shapes and vias of one level, in microns."""

    def __init__(self, def_path, layers, vias, macros):
        self.cut_between = {}
        routing = [name for name, kind in layers if kind == "ROUTING"]
        order = [name for name, kind in layers]
        for lower, upper in zip(routing, routing[1:]):
            between = order[order.index(lower) + 1:order.index(upper)]
            cuts = [name for name in between if dict(layers)[name] == "CUT"]
            if len(cuts) != 1:
                raise InputError(f"no single cut layer between {lower} and {upper}")
            self.cut_between[(lower, upper)] = cuts[0]
        self.routing = set(routing)
        self.cut_layers = {cut: pair for pair, cut in self.cut_between.items()}
        self.fixed_vias = vias
        self.macros = macros
        self.via_defs = {}
        self.wires = defaultdict(lambda: defaultdict(list))   # net: layer: [box] of the grid and macro pins
        self.cell_pins = defaultdict(lambda: defaultdict(list))
        self.cuts = defaultdict(lambda: defaultdict(list))    # net: cut layer: [(box, count)]
        self.placed = []
        self.joined = {}
        self.units = None
        self.read(def_path)
        self.place_cell_pins()
        self.wire_index = {net: self.index(layers) for net, layers in self.wires.items()}
        self.cell_index = {net: self.index(layers) for net, layers in self.cell_pins.items()}
        self.cut_index = {net: self.index({layer: [entry[0] for entry in entries] for layer, entries in layers.items()})
                          for net, layers in self.cuts.items()}

    def read(self, path):
        with open(path) as stream:
            lines = iter(stream)
            for line in lines:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = float(words[3])
                elif words[:1] == ["VIAS"]:
                    for entry in def_entries(lines, "VIAS"):
                        self.via_definition(entry)
                elif words[:1] == ["COMPONENTS"]:
                    for entry in def_entries(lines, "COMPONENTS"):
                        self.component(entry)
                elif words[:1] == ["PINS"]:
                    for entry in def_entries(lines, "PINS"):
                        self.pin(entry)
                elif words[:1] == ["SPECIALNETS"]:
                    for entry in def_entries(lines, "SPECIALNETS"):
                        self.special_net(entry)
        if self.units is None:
            raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
        if not self.wires:
            raise InputError(f"{path} has no supply wires")

    def place_cell_pins(self):
        """Supply pins of the placed cells and macros, on the nets that the special nets join them to."""
        for name, master, origin, orient in self.placed:
            cell = self.macros[master]
            shapes_of = self.wires if cell["block"] else self.cell_pins
            for pin, shapes in cell["pins"].items():
                net = self.joined.get((name, pin)) or self.joined.get(("*", pin))
                if net is None:
                    continue
                for layer, box in shapes:
                    shapes_of[net][layer].append(transform(box, origin, orient, cell["size"]))

    def um(self, value):
        return float(value) / self.units

    def via_definition(self, entry):
        name = entry[1]
        params = {}
        rects = defaultdict(list)
        index = 2
        while index < len(entry):
            if entry[index] != "+":
                raise InputError(f"via {name}: cannot read '{entry[index]}'")
            key = entry[index + 1]
            index += 2
            if key == "RECT":
                layer = entry[index]
                x1, y1, x2, y2 = (self.um(entry[index + i]) for i in (2, 3, 6, 7))
                rects[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 9
                continue
            values = []
            while index < len(entry) and entry[index] != "+":
                values.append(entry[index])
                index += 1
            params[key] = values
        if "VIARULE" in params:
            unknown = set(params) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"}
            if unknown:
                raise InputError(f"via {name}: cannot read {', '.join(sorted(unknown))}")
            cut_x, cut_y = (self.um(value) for value in params["CUTSIZE"])
            space_x, space_y = (self.um(value) for value in params["CUTSPACING"])
            rows, columns = (int(value) for value in params.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (self.um(value) for value in params.get("ORIGIN", ["0", "0"]))
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            box = (origin_x - width / 2, origin_y - height / 2, origin_x + width / 2, origin_y + height / 2)
            self.via_defs[name] = (params["LAYERS"][1], box, rows * columns)
        else:
            self.via_defs[name] = self.from_rects(name, rects)

    def from_rects(self, name, rects):
        cut = [layer for layer in rects if layer in self.cut_layers]
        if len(cut) != 1:
            raise InputError(f"via {name} has no single cut layer")
        boxes = rects[cut[0]]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        return (cut[0], box, len(boxes))

    def via(self, name):
        if name in self.via_defs:
            return self.via_defs[name]
        if name in self.fixed_vias:
            self.via_defs[name] = self.from_rects(name, self.fixed_vias[name])
            return self.via_defs[name]
        raise InputError(f"via {name} is defined in neither the DEF nor the LEF")

    def component(self, entry):
        name, master = entry[1], entry[2]
        if master not in self.macros:
            return
        for status in ("PLACED", "FIXED"):
            if status in entry:
                at = entry.index(status)
                self.placed.append((name, master, (self.um(entry[at + 2]), self.um(entry[at + 3])), entry[at + 5]))
                return
        raise InputError(f"component {name} is not placed")

    def pin(self, entry):
        if "SPECIAL" not in entry and not ({"POWER", "GROUND"} & set(entry)):
            return
        if "NET" not in entry:
            raise InputError(f"supply pin {entry[1]} names no net")
        net = entry[entry.index("NET") + 1]
        ports = []
        shapes = []
        index = 2
        while index < len(entry):
            word = entry[index]
            if word == "PORT" and shapes:
                ports.append(shapes)
                shapes = []
            elif word == "LAYER":
                layer = entry[index + 1]
                at = entry.index("(", index)
                box = tuple(self.um(entry[at + i]) for i in (1, 2, 5, 6))
                shapes.append(["shape", layer, box])
                index = at + 7
                continue
            elif word in ("POLYGON", "VIA"):
                raise InputError(f"supply pin {entry[1]} has a {word.lower()} shape, which this check cannot read")
            elif word in ("PLACED", "FIXED", "COVER"):
                shapes.append(["place", (self.um(entry[index + 2]), self.um(entry[index + 3])), entry[index + 5]])
                index += 6
                continue
            index += 1
        ports.append(shapes)
        for port in ports:
            places = [item for item in port if item[0] == "place"]
            if not places:
                raise InputError(f"pin {entry[1]} has a port without a place")
            origin, orient = places[0][1], places[0][2]
            for item in port:
                if item[0] == "shape":
                    x1, y1, x2, y2 = item[2]
                    box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    # pin shapes are given about the place point, so the size is zero
                    self.wires[net][item[1]].append(transform(box, origin, orient, (0.0, 0.0)))

    def special_net(self, entry):
        net = entry[1]
        index = 2
        while index < len(entry) and entry[index] != "+":
            if entry[index] == "(":
                close = entry.index(")", index)
                joined = entry[index + 1:close]
                if len(joined) == 2 and joined[0] != "PIN":
                    self.joined[tuple(joined)] = net
                index = close + 1
            else:
                index += 1
        while index < len(entry):
            if entry[index] != "+":
                raise InputError(f"special net {entry[1]}: cannot read '{entry[index]}'")
            key = entry[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    index += 1
                index = self.route(net, entry, index)
            elif key == "RECT":
                layer = entry[index]
                x1, y1, x2, y2 = (self.um(entry[index + i]) for i in (2, 3, 6, 7))
                self.wires[net][layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 9
            elif key in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "VOLTAGE", "ORIGINAL", "FIXEDBUMP"):
                index += 1
            elif key == "PROPERTY":
                while index < len(entry) and entry[index] != "+":
                    index += 1
            else:
                raise InputError(f"special net {entry[1]}: cannot read '+ {key}'")

    def route(self, net, entry, index):
        """One routing statement and its NEW parts; returns the index after them."""
        while True:
            layer, width = entry[index], self.um(entry[index + 1])
            index += 2
            while index + 1 < len(entry) and entry[index] == "+" and entry[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            point = None
            while index < len(entry) and entry[index] not in ("NEW", "+"):
                if entry[index] == "(":
                    close = entry.index(")", index)
                    values = entry[index + 1:close]
                    x = point[0] if values[0] == "*" else self.um(values[0])
                    y = point[1] if values[1] == "*" else self.um(values[1])
                    if point is not None and layer in self.routing:
                        self.add_wire(net, layer, width, point, (x, y))
                    point = (x, y)
                    index = close + 1
                elif entry[index] == "MASK":
                    index += 2
                else:
                    name = entry[index]
                    index += 1
                    if index < len(entry) and entry[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        index += 1
                    repeat = (1, 1, 0.0, 0.0)
                    if index < len(entry) and entry[index] == "DO":
                        repeat = (int(entry[index + 1]), int(entry[index + 3]),
                                  self.um(entry[index + 5]), self.um(entry[index + 6]))
                        index += 7
                    if point is None:
                        raise InputError(f"via {name} placed before any point")
                    cut, box, count = self.via(name)
                    for column in range(repeat[0]):
                        for row in range(repeat[1]):
                            x = point[0] + column * repeat[2]
                            y = point[1] + row * repeat[3]
                            self.cuts[net][cut].append(((box[0] + x, box[1] + y, box[2] + x, box[3] + y), count))
            if index < len(entry) and entry[index] == "NEW":
                index += 1
                continue
            return index

    def add_wire(self, net, layer, width, start, end):
        half = width / 2
        if start[1] == end[1]:
            box = (min(start[0], end[0]) - half, start[1] - half, max(start[0], end[0]) + half, start[1] + half)
        elif start[0] == end[0]:
            box = (start[0] - half, min(start[1], end[1]) - half, start[0] + half, max(start[1], end[1]) + half)
        else:
            raise InputError(f"a diagonal supply wire on {layer} at {start}")
        self.wires[net][layer].append(box)

    @staticmethod
    def index(boxes_by_layer):
        found = {}
        for layer, boxes in boxes_by_layer.items():
            buckets = defaultdict(list)
            for number, box in enumerate(boxes):
                for i in range(math.floor(box[0] / BUCKET_UM), math.floor(box[2] / BUCKET_UM) + 1):
                    for j in range(math.floor(box[1] / BUCKET_UM), math.floor(box[3] / BUCKET_UM) + 1):
                        buckets[(i, j)].append(number)
            found[layer] = buckets
        return found

    @staticmethod
    def near(buckets, x, y):
        return buckets.get((math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)), [])

    @staticmethod
    def within(buckets, box):
        found = set()
        for i in range(math.floor(box[0] / BUCKET_UM), math.floor(box[2] / BUCKET_UM) + 1):
            for j in range(math.floor(box[1] / BUCKET_UM), math.floor(box[3] / BUCKET_UM) + 1):
                found.update(buckets.get((i, j), []))
        return found

    def wire_width(self, net, layer, start, end):
        """Width of the segment's metal, or None.

        A segment along a wire, a macro pin or a pin of the level takes that
        shape's width across it. The solver also links nodes inside the pins of
        the cells on a rail, and routes the rail's current over these links, so
        a link takes the width of the widest wire that meets the cell pins at
        its ends: the rail."""
        wires = self.wires[net].get(layer, [])
        pins = self.cell_pins[net].get(layer, []) if net in self.cell_pins else []
        near_wires = self.within(self.wire_index[net].get(layer, {}), (min(start[0], end[0]), min(start[1], end[1]),
                                                                      max(start[0], end[0]), max(start[1], end[1])))
        holding = [wires[n] for n in near_wires if inside(start, wires[n]) and inside(end, wires[n])]
        if holding:
            if start[1] == end[1] and start[0] != end[0]:
                return max(box[3] - box[1] for box in holding)
            if start[0] == end[0] and start[1] != end[1]:
                return max(box[2] - box[0] for box in holding)
            return max(min(box[2] - box[0], box[3] - box[1]) for box in holding)

        cell_index = self.cell_index.get(net, {}).get(layer, {})
        region = []
        for node in (start, end):
            found = [wires[n] for n in near_wires if inside(node, wires[n])]
            found += [pins[n] for n in self.near(cell_index, *node) if inside(node, pins[n])]
            if not found:
                return None
            region += found
        bounds = (min(box[0] for box in region), min(box[1] for box in region),
                  max(box[2] for box in region), max(box[3] for box in region))
        meeting = [wires[n] for n in self.within(self.wire_index[net].get(layer, {}), bounds) if overlaps(wires[n], bounds)]
        return max(min(box[2] - box[0], box[3] - box[1]) for box in (meeting or region))

    def via_cuts(self, net, cut, nodes):
        """Cut count of the via that the nodes belong to, or None."""
        entries = self.cuts[net].get(cut, [])
        buckets = self.cut_index[net].get(cut, {})
        best = None
        for node in nodes:
            for number in self.near(buckets, *node):
                box, count = entries[number]
                distance = max(box[0] - node[0], node[0] - box[2], box[1] - node[1], node[1] - box[3], 0.0)
                if distance <= VIA_REACH_UM and (best is None or distance < best[0]):
                    best = (distance, count)
            if best is not None and best[0] == 0.0:
                break
        return None if best is None else best[1]


def inside(point, box):
    return (box[0] - TOLERANCE_UM <= point[0] <= box[2] + TOLERANCE_UM
            and box[1] - TOLERANCE_UM <= point[1] <= box[3] + TOLERANCE_UM)


def overlaps(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def limit_for(rule, width):
    """mA per um or per cut from a rule of (width, value) rows."""
    value = rule[0][1]
    for least, entry in rule:
        if width >= least:
            value = entry
    return value


# check

def check_net(path, net, layout, limits, layers):
    """{layer: [worst ratio, text, over, count]} of one net's current file."""
    if net not in layout.wires:
        raise InputError(f"{path}: the layout has no supply net {net}")
    kinds = dict(layers)
    results = {}
    unmatched = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames is None or sorted(reader.fieldnames) != sorted(CSV_COLUMNS):
            raise InputError(f"{path}: columns {reader.fieldnames} are not {CSV_COLUMNS}")
        for line, row in enumerate(reader, start=2):
            try:
                first, second = row["Node0 Layer"], row["Node1 Layer"]
                start = (float(row["Node0 X location"]), float(row["Node0 Y location"]))
                end = (float(row["Node1 X location"]), float(row["Node1 Y location"]))
                milliamps = abs(float(row["Current"])) * 1000
            except (TypeError, ValueError):
                raise InputError(f"{path}:{line}: cannot read {row}")
            if first == second:
                layer = first
                if kinds.get(layer) != "ROUTING":
                    raise InputError(f"{path}:{line}: {layer} is no routing layer of the LEF")
                size = layout.wire_width(net, layer, start, end)
                unit, amount = "um", size
            else:
                pair = tuple(sorted((first, second), key=[name for name, _ in layers].index)) \
                    if first in kinds and second in kinds else None
                layer = layout.cut_between.get(pair)
                if layer is None:
                    raise InputError(f"{path}:{line}: no cut layer joins {first} and {second}")
                amount = layout.via_cuts(net, layer, (end, start) if pair == (first, second) else (start, end))
                unit = "cuts"
            if amount is None:
                unmatched.append(f"{layer} ({start[0]:g}, {start[1]:g})")
                continue
            if layer not in limits:
                raise InputError(f"the LEF gives {layer} no DCCURRENTDENSITY")
            limit = limit_for(limits[layer], amount if unit == "um" else 0.0) * amount
            ratio = milliamps / limit
            entry = results.setdefault(layer, [-1.0, "", 0, 0])
            entry[3] += 1
            if ratio > 1:
                entry[2] += 1
            if ratio > entry[0]:
                where = f"({start[0]:g}, {start[1]:g})" if start == end or unit == "cuts" else \
                    f"({start[0]:g}, {start[1]:g}) to ({end[0]:g}, {end[1]:g})"
                entry[0] = ratio
                entry[1] = f"{milliamps:.4g} mA in {amount:g} {unit} (limit {limit:.4g} mA) at {where}"
    return results, unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the level's routed DEF")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the LEF of every macro in the level")
    parser.add_argument("currents", nargs="+", help="NET.current.csv of each supply net")
    arguments = parser.parse_args()

    lines = []
    try:
        layers, limits, vias, macros = read_lef(arguments.lef)
        layout = Layout(arguments.def_path, layers, vias, macros)
        order = [name for name, _ in layers]
        for path in arguments.currents:
            net = Path(path).name.removesuffix(".current.csv")
            results, unmatched = check_net(path, net, layout, limits, layers)
            if not results:
                raise InputError(f"{path} holds no segment")
            for layer in sorted(results, key=order.index):
                ratio, text, over, count = results[layer]
                kind = "vias" if dict(layers)[layer] == "CUT" else "segments"
                lines.append((over == 0, f"{net} {layer}: worst {ratio:.3f} of the limit, {text}, "
                                         f"{over} of {count} {kind} over"))
            lines.append((not unmatched, f"{net} geometry: {len(unmatched)} segments or vias on no shape of the layout"
                          + (f" (first {unmatched[0]})" if unmatched else "")))
    except (InputError, OSError) as error:
        lines.append((False, f"input: {error}"))

    for passed, text in lines:
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
    failed = sum(not passed for passed, _ in lines)
    print(f"{len(lines) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""usage: check_floorplan.py PLACED.def SETTINGS.tcl LEF..."""

import fnmatch
import re
import sys

# Targets of the specification

STARTING_UTILIZATION = 0.52

# The floorplan sizes the core at the starting utilization from the
# synthesized netlist. Scan flops, buffers and timing repair then add cells,
# so a placed level may reach 0.62. Below 0.50 the core is larger than the
# netlist asks for.
UTILIZATION_BAND = (0.50, 0.62)

CHANNEL_LIMIT_UM = 40.0
# The link ports' buffer column holds one VDD and one VSS strap of the
# 75.6 um grid pitch; wider, it takes logic away from the spine.
LINK_COLUMN_LIMIT_UM = 80.0
CHAIN_FLOP_LIMIT = 1000
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"

# Pin sides by level. The first pattern that matches a port decides its side,
# and a port that matches none is a fault.
PIN_SIDES = {
    "sector": [
        ("sclk", "west"),
        ("link_*", "west"),
        ("*", "east"),
    ],
    "coincidence_processor": [
        ("sclk*", "west"),
        ("link*", "west"),
        ("triple_*", "east"),
        ("drain_*", "east"),
        ("axi_*", "north"),
        ("aclk_phase", "north"),
        ("cclk", "north"),
        ("rst_n", "north"),
        ("scan_*", "south"),
        ("test_mode", "south"),
    ],
}

# Row floorplan, which a level's settings mark with row_step
ROW_PIN_SIDES = {
    "sector": [
        ("sclk", "south"),
        ("link_*", "south"),
        ("*", "north"),
    ],
    "coincidence_processor": [
        ("sclk*", "south"),
        ("link*", "south"),
        ("triple_*", "east"),
        ("drain_*", "east"),
        ("axi_*", "north"),
        ("aclk_phase", "north"),
        ("cclk", "north"),
        ("rst_n", "north"),
        ("scan_*", "west"),
        ("test_mode", "west"),
    ],
}
STRAP_PITCH_UM = 75.6
TRACK_PITCH_UM = 0.48
# One strap pitch is 157.5 tracks, so only an even number of pitches puts
# every copy's straps and pins on the top's at once.
STEP_PITCHES = 2
PARTITION_PIN_LAYERS = ("Metal2", "Metal4")
# The corridor's busiest cut, beside the crystal table and the FIFO's low
# half, carries about 320 wires. Metal2 and Metal4 give 4.2 tracks per um
# together, so at half the tracks it needs 150 um.
CORRIDOR_LEAST_UM = 150.0

# Scan chains by level: port bit and clock of the level's own chains
OWN_CHAINS = {
    "sector": {0: "sclk", 1: "cclk", 2: "cclk", 3: "cclk", 4: "cclk"},
    "coincidence_processor": {20: "aclk", **{bit: "cclk" for bit in range(21, 32)}},
}

# Top bits 5k to 5k+4 run through sector k's chains 0 to 4.
PARTITION_CHAINS = 5
PASSED_CHAINS = {
    "sector": {},
    "coincidence_processor": {PARTITION_CHAINS * sector + chain: (sector, chain)
                              for sector in range(4) for chain in range(PARTITION_CHAINS)},
}

# clock gates whose output is a generated clock
GENERATED_CLOCKS = {
    "sector": {},
    "coincidence_processor": {"u_clock_reset_control.u_aclk_gate.u_cell": "aclk"},
}

DIRECTIONS = {"north": (0, 1), "south": (0, -1), "east": (1, 0), "west": (-1, 0)}
SIDE_OF = {vector: side for side, vector in DIRECTIONS.items()}

# (a, b, c, d) maps a master's (x, y) to (a x + b y, c x + d y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class InputError(Exception):
    pass


def tokens_of(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"(?m)^\s*#.*$", "", text)
    return re.findall(r'"[^"]*"|[^\s]+', text)


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise InputError(f"{where}: expected a number, found '{token}'")


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def is_block(self):
        return self.kind.startswith("BLOCK")

    def signal_pins(self, direction):
        return [pin for pin in self.pins.values()
                if pin.use not in ("POWER", "GROUND") and pin.direction == direction]


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []


class Library:
    def __init__(self):
        self.routing_layers = []
        self.via_layers = {}
        self.masters = {}
        self.obstructions = {}

    def read(self, path):
        words = tokens_of(path)
        position = 0

        def skip_statement(at):
            while at < len(words) and words[at] != ";":
                at += 1
            if at >= len(words):
                raise InputError(f"{path}: statement not closed")
            return at + 1

        def skip_block(at, name):
            while at + 1 < len(words) and not (words[at] == "END" and words[at + 1] == name):
                at += 1
            if at + 1 >= len(words):
                raise InputError(f"{path}: no END {name}")
            return at + 2

        while position < len(words):
            keyword = words[position].upper()
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID",
                           "NAMESCASESENSITIVE", "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"):
                position = skip_statement(position)
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                position = skip_block(position + 1, words[position])
            elif keyword == "LAYER":
                name = words[position + 1]
                end = skip_block(position + 2, name)
                body = words[position + 2:end]
                if "TYPE" in body and body[body.index("TYPE") + 1] == "ROUTING":
                    self.routing_layers.append(name)
                position = end
            elif keyword == "VIA":
                name = words[position + 1]
                end = skip_block(position + 2, name)
                body = words[position + 2:end]
                self.via_layers[name] = {body[i + 1] for i, word in enumerate(body) if word == "LAYER"}
                position = end
            elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                position = skip_block(position + 2, words[position + 1])
            elif keyword == "MACRO":
                position = self.read_macro(path, words, position + 1)
            elif keyword == "END" and position + 1 < len(words) and words[position + 1] == "LIBRARY":
                break
            else:
                raise InputError(f"{path}: unknown statement '{words[position]}'")

    def read_macro(self, path, words, position):
        master = Master(words[position])
        position += 1
        obstructions = set()
        while not (words[position] == "END" and words[position + 1] == master.name):
            keyword = words[position]
            if keyword == "CLASS":
                end = words.index(";", position)
                master.kind = " ".join(words[position + 1:end])
                position = end + 1
            elif keyword == "SIZE":
                master.width = number(words[position + 1], path)
                master.height = number(words[position + 3], path)
                position += 5
            elif keyword == "PIN":
                pin = Pin(words[position + 1])
                position += 2
                while not (words[position] == "END" and words[position + 1] == pin.name):
                    if words[position] == "PORT":
                        position, shapes = self.read_shapes(path, words, position + 1)
                        pin.shapes.extend(shapes)
                        continue
                    if words[position] == "DIRECTION":
                        pin.direction = words[position + 1]
                    elif words[position] == "USE":
                        pin.use = words[position + 1]
                    position = words.index(";", position) + 1
                master.pins[pin.name] = pin
                position += 2
            elif keyword == "OBS":
                position, shapes = self.read_shapes(path, words, position + 1)
                obstructions.update(layer for layer, _ in shapes)
            else:
                position = words.index(";", position) + 1
        if master.kind is None:
            raise InputError(f"{path}: macro {master.name} has no CLASS")
        self.masters[master.name] = master
        self.obstructions[master.name] = obstructions
        return position + 2

    def read_shapes(self, path, words, position):
        shapes = []
        layer = None
        while words[position] != "END":
            keyword = words[position]
            end = words.index(";", position)
            if keyword == "LAYER":
                layer = words[position + 1]
            elif keyword == "RECT":
                values = [number(word, path) for word in words[position + 1:end] if word not in ("MASK",)]
                shapes.append((layer, tuple(values[-4:])))
            elif keyword == "POLYGON":
                values = [number(word, path) for word in words[position + 1:end]]
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword == "VIA":
                shapes.extend((via_layer, None) for via_layer in self.via_layers.get(words[end - 1], ()))
            position = end + 1
        return position + 1, shapes

    def layer_rank(self, layer):
        if layer not in self.routing_layers:
            raise InputError(f"unknown routing layer {layer}")
        return self.routing_layers.index(layer)


# DEF

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0
        self.y = 0
        self.orient = "N"


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.net_terms = {}
        self.net_of = {}
        self.wire_layers = {}
        self.via_layers = {}
        self.special_layers = set()
        self.regions = {}
        self.groups = {}
        self.tracks = {}
        self.sections = set()


# A SCANCHAINS section is read past, because the chains are traced in the
# nets, which are what was built.
KNOWN_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS",
                  "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS", "SCANCHAINS", "FILLS",
                  "STYLES", "COMPONENTMASKSHIFT", "PINPROPERTIES", "SLOTS"}
SIMPLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "GCELLGRID", "HISTORY", "TECHNOLOGY"}


def points_of(words):
    """Numbers inside parentheses, '*' repeating the previous coordinate."""
    values = []
    inside = False
    for word in words:
        if word == "(":
            inside = True
            group = []
        elif word == ")":
            inside = False
            values.append(group)
        elif inside:
            group.append(word)
    points = []
    for group in values:
        x = points[-1][0] if group[0] == "*" and points else group[0]
        y = points[-1][1] if group[1] == "*" and points else group[1]
        points.append((int(float(x)), int(float(y))))
    return points


def read_def(path, library):
    design = Design()
    words = tokens_of(path)
    position = 0

    def statement(at):
        end = at
        while end < len(words) and words[end] != ";":
            end += 1
        if end >= len(words):
            raise InputError(f"{path}: statement '{' '.join(words[at:at + 4])}' not closed")
        return words[at:end], end + 1

    while position < len(words):
        keyword = words[position]
        if keyword == "END" and position + 1 < len(words) and words[position + 1] == "DESIGN":
            break
        if keyword == "PROPERTYDEFINITIONS":
            while not (words[position] == "END" and words[position + 1] == keyword):
                position += 1
            position += 2
            continue
        if keyword in KNOWN_SECTIONS:
            position = statement(position)[1]
            design.sections.add(keyword)
            while not (words[position] == "END" and words[position + 1] == keyword):
                if words[position] != "-":
                    raise InputError(f"{path}: unexpected '{words[position]}' in {keyword}")
                body, position = statement(position + 1)
                read_section_statement(design, library, keyword, body, path)
            position += 2
            continue
        body, position = statement(position)
        if keyword == "DESIGN":
            design.name = body[1]
        elif keyword == "UNITS":
            design.units = int(number(body[3], path))
        elif keyword == "DIEAREA":
            points = points_of(body)
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "ROW":
            x, y = int(body[3]), int(body[4])
            count_x, count_y = int(body[7]), int(body[9])
            step_x = int(body[11]) if len(body) > 11 else 0
            step_y = int(body[12]) if len(body) > 12 else 0
            design.rows.append((body[2], x, y, count_x, count_y, step_x, step_y))
        elif keyword == "TRACKS":
            start, count, step = int(body[2]), int(body[4]), int(body[6])
            layers = body[body.index("LAYER") + 1:] if "LAYER" in body else []
            for layer in layers:
                design.tracks.setdefault((body[1], layer), []).append((start, count, step))
        elif keyword not in SIMPLE_STATEMENTS:
            raise InputError(f"{path}: unknown statement '{keyword}'")
    for required in ("DESIGN", "UNITS", "DIEAREA"):
        if {"DESIGN": design.name, "UNITS": design.units, "DIEAREA": design.die}[required] is None:
            raise InputError(f"{path}: no {required} statement")
    for required in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if required not in design.sections:
            raise InputError(f"{path}: no {required} section")
    return design


def split_attributes(body):
    groups = [[]]
    for word in body:
        if word == "+":
            groups.append([])
        else:
            groups[-1].append(word)
    return groups


def read_section_statement(design, library, section, body, path):
    if section == "COMPONENTS":
        component = Component(body[0], body[1])
        for group in split_attributes(body)[1:]:
            if group and group[0] in ("PLACED", "FIXED", "COVER"):
                component.status = group[0]
                component.x, component.y = int(group[2]), int(group[3])
                component.orient = group[5]
            elif group and group[0] == "UNPLACED":
                component.status = "UNPLACED"
        if component.master not in library.masters:
            raise InputError(f"{path}: no LEF macro {component.master} for {component.name}")
        design.components[component.name] = component
    elif section == "PINS":
        read_pin(design, body, path)
    elif section == "BLOCKAGES":
        groups = split_attributes(body)
        if groups[0] and groups[0][0] == "PLACEMENT" and not any(g and g[0] in ("SOFT", "PARTIAL") for g in groups):
            for index, word in enumerate(body):
                if word == "RECT":
                    (x1, y1), (x2, y2) = points_of(body[index + 1:index + 9])
                    design.blockages.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    elif section == "VIAS":
        layers = set()
        for index, word in enumerate(body):
            if word in ("RECT", "POLYGON") and index + 1 < len(body):
                layers.add(body[index + 1])
            if word == "LAYERS":
                layers.update(body[index + 1:index + 4])
        design.via_layers[body[0]] = layers
    elif section in ("NETS", "SPECIALNETS"):
        read_net(design, library, section, body, path)
    elif section == "REGIONS":
        groups = split_attributes(body)
        points = points_of(groups[0])
        boxes = [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
                 for a, b in zip(points[0::2], points[1::2])]
        kind = next((group[1] for group in groups[1:] if group and group[0] == "TYPE"), None)
        design.regions[body[0]] = (boxes, kind)
    elif section == "GROUPS":
        groups = split_attributes(body)
        region = next((group[1] for group in groups[1:] if group and group[0] == "REGION"), None)
        design.groups[body[0]] = (groups[0][1:], region)


def read_pin(design, body, path):
    name = body[0]
    pin = {"net": None, "direction": "INPUT", "use": "SIGNAL", "ports": []}
    shapes = []
    for group in split_attributes(body)[1:]:
        if not group:
            continue
        keyword = group[0]
        if keyword == "NET":
            pin["net"] = group[1]
        elif keyword == "DIRECTION":
            pin["direction"] = group[1]
        elif keyword == "USE":
            pin["use"] = group[1]
        elif keyword == "PORT":
            shapes = []
        elif keyword in ("LAYER", "POLYGON"):
            points = points_of(group)
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            shapes.append((group[1], (min(xs), min(ys), max(xs), max(ys))))
        elif keyword == "VIA":
            shapes.append((group[1], None))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            (x, y), = points_of(group[1:5])
            orient = group[5]
            placed = []
            for layer, box in shapes:
                if box is None:
                    for via_layer in design.via_layers.get(layer, ()):
                        placed.append((via_layer, (x, y, x, y)))
                    continue
                moved = transform_box(box, orient)
                placed.append((layer, (moved[0] + x, moved[1] + y, moved[2] + x, moved[3] + y)))
            pin["ports"].append(placed)
    design.pins[name] = pin


WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "SHAPE", "STYLE", "MASK", "TAPER",
                 "TAPERRULE", "VIRTUAL", "RECT", "POLYGON", "VIA", "(", ")", "*", "DO", "BY", "STEP",
                 "RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE",
                 "BLOCKWIRE", "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC", "DRCFILL",
                 "N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_net(design, library, section, body, path):
    name = body[0]
    position = 1
    terms = []
    while position < len(body) and body[position] == "(":
        close = body.index(")", position)
        inner = body[position + 1:close]
        terms.append((None if inner[0] == "PIN" else inner[0], inner[1]))
        position = close + 1
    if section == "NETS":
        design.net_terms[name] = [(inst, pin) for inst, pin in terms]
        for term in terms:
            if term[0] is not None:
                design.net_of[term] = name
    layers = set()
    wiring = False
    for group in split_attributes(body[position:]):
        if not group:
            continue
        if group[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "RECT", "POLYGON", "VIA"):
            wiring = True
        elif group[0] not in ("SHAPE", "STYLE", "MASK"):
            wiring = False
            continue
        if not wiring:
            continue
        for word in group:
            if word in library.routing_layers:
                layers.add(word)
            elif word in design.via_layers:
                layers.update(design.via_layers[word])
            elif word in library.via_layers:
                layers.update(library.via_layers[word])
            elif word in WIRE_KEYWORDS or re.fullmatch(r"-?\d+(\.\d+)?", word):
                continue
            else:
                raise InputError(f"{path}: net {name}: unknown word '{word}' in its wiring")
    if section == "NETS":
        design.wire_layers[name] = layers
    else:
        design.special_layers.update(layers)


# geometry

def transform_point(point, orient):
    a, b, c, d = ORIENTATIONS[orient]
    return (a * point[0] + b * point[1], c * point[0] + d * point[1])


def transform_box(box, orient):
    corners = [transform_point((x, y), orient) for x in (box[0], box[2]) for y in (box[1], box[3])]
    xs, ys = [p[0] for p in corners], [p[1] for p in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def placed_box(component, master, units):
    width, height = round(master.width * units), round(master.height * units)
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def uncovered_area(target, covers):
    """Area of target that no box in covers reaches."""
    covers = [c for c in covers if overlaps(c, target)]
    xs = sorted({target[0], target[2]} | {min(max(c[i], target[0]), target[2]) for c in covers for i in (0, 2)})
    ys = sorted({target[1], target[3]} | {min(max(c[i], target[1]), target[3]) for c in covers for i in (1, 3)})
    area = 0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            middle = ((x1 + x2) / 2, (y1 + y2) / 2)
            if not any(c[0] <= middle[0] <= c[2] and c[1] <= middle[1] <= c[3] for c in covers):
                area += (x2 - x1) * (y2 - y1)
    return area


def placed_shape(component, master, box, units):
    """A master's shape, given in microns, in the design's units where the component stands."""
    outline = transform_box((0, 0, round(master.width * units), round(master.height * units)), component.orient)
    moved = transform_box(tuple(round(value * units) for value in box), component.orient)
    return (moved[0] - outline[0] + component.x, moved[1] - outline[1] + component.y,
            moved[2] - outline[0] + component.x, moved[3] - outline[1] + component.y)


def on_outline(master, box, tolerance=0.0005):
    return (box[0] <= tolerance or box[1] <= tolerance or box[2] >= master.width - tolerance
            or box[3] >= master.height - tolerance)


def edge_of_pins(master, names):
    """The master's edge, as seen in orientation N, on which all named pins lie."""
    edges = None
    for pin in names:
        touched = set()
        for layer, box in master.pins[pin].shapes:
            if box is None:
                continue
            tolerance = 0.01
            if box[1] <= tolerance:
                touched.add("south")
            if box[3] >= master.height - tolerance:
                touched.add("north")
            if box[0] <= tolerance:
                touched.add("west")
            if box[2] >= master.width - tolerance:
                touched.add("east")
        edges = touched if edges is None else edges & touched
    if not edges or len(edges) != 1:
        raise InputError(f"the pins of {master.name} lie on no single edge")
    return edges.pop()


def turned(side, orient):
    return SIDE_OF[transform_point(DIRECTIONS[side], orient)]


# settings

def read_settings(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    settings = {}
    position = 0
    while position < len(text):
        line_end = text.find("\n", position)
        line_end = len(text) if line_end < 0 else line_end
        line = text[position:line_end].strip()
        if not line or line.startswith("#"):
            position = line_end + 1
            continue
        match = re.match(r"set\s+(\w+)\s+", text[position:])
        if not match:
            raise InputError(f"{path}: unknown statement '{line}'")
        start = position + match.end()
        if text[start] == "{":
            depth = 0
            end = start
            while True:
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
                if end >= len(text):
                    raise InputError(f"{path}: unclosed brace after set {match.group(1)}")
            settings[match.group(1)] = text[start + 1:end]
            position = end + 1
        else:
            value = text[start:line_end].strip()
            if " " in value:
                raise InputError(f"{path}: unknown statement '{line}'")
            settings[match.group(1)] = value
            position = line_end + 1
    return settings


def tcl_list(value):
    items = []
    for match in re.finditer(r"\{([^{}]*)\}|(\S+)", value):
        items.append(match.group(1) if match.group(1) is not None else match.group(2))
    return items


class Settings:
    def __init__(self, values, path):
        self.values = values
        self.path = path

    def get(self, name):
        if name not in self.values:
            raise InputError(f"{self.path}: no setting {name}")
        return self.values[name]

    def number(self, name):
        return number(self.get(name), f"{self.path}: {name}")

    def list(self, name):
        return tcl_list(self.get(name))


# checks

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def line(self, ok, name, figure):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {figure}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def examples(items, count=3):
    shown = "; ".join(items[:count])
    return shown + (f"; and {len(items) - count} more" if len(items) > count else "")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class Level:
    def __init__(self, design, library, settings):
        self.design = design
        self.library = library
        self.settings = settings
        self.name = design.name
        if self.name not in PIN_SIDES:
            raise InputError(f"no targets for a design named {self.name}")
        self.units = design.units
        margin_x, margin_y = [number(v, "core_margin") for v in settings.list("core_margin")]
        die = design.die
        self.core = (die[0] + round(margin_x * self.units), die[1] + round(margin_y * self.units),
                     die[2] - round(margin_x * self.units), die[3] - round(margin_y * self.units))
        self.masters = {name: library.masters[c.master] for name, c in design.components.items()}
        self.boxes = {name: placed_box(c, self.masters[name], self.units)
                      for name, c in design.components.items()}
        self.macros = [name for name, master in self.masters.items() if master.is_block()]
        partition_cell = settings.get("partition_cell") if self.name == "coincidence_processor" else None
        self.partitions = sorted(name for name in self.macros if self.masters[name].name == partition_cell)
        self.srams = sorted(name for name in self.macros if name not in self.partitions)
        self.clock_cache = {}
        self.row = "row_step" in settings.values
        self.side_rules = (ROW_PIN_SIDES if self.row else PIN_SIDES)[self.name]

    def microns(self, value):
        return value / self.units

    def area(self, box):
        return self.microns(box[2] - box[0]) * self.microns(box[3] - box[1])

    # utilization

    def check_utilization(self, report):
        setting = self.settings.number("utilization")
        report.line(abs(setting - STARTING_UTILIZATION) < 1e-9, "starting utilization setting",
                    f"{setting:.2f}, specification {STARTING_UTILIZATION:.2f}")

        # rows must lie in the core that the settings' margins give
        outside = [name for name, x, y, count_x, count_y, step_x, step_y in self.design.rows
                   if x < self.core[0] or y < self.core[1] or x + count_x * step_x > self.core[2]
                   or y + count_y * step_y > self.core[3]]
        if outside:
            raise InputError(f"rows outside the core that the settings' margins give: {examples(outside)}")

        # A fence such as the top's spine is sized for its wires and holds
        # only the cells assigned to it, so it is left out on both sides.
        fences = [name for name, (boxes, kind) in self.design.regions.items() if kind == "FENCE"]
        fenced = set()
        for members, region in self.design.groups.values():
            if region in fences:
                for member in members:
                    if member in self.design.components:
                        fenced.add(member)
                    else:
                        wildcard = re.compile(re.escape(member).replace(r"\*", ".*").replace(r"\?", "."))
                        fenced.update(name for name in self.design.components if wildcard.fullmatch(name))

        # The row's top is judged by region, with its band and link row
        # sized by their tracks.
        if self.row and self.partitions:
            self.check_row_regions(report, fences, fenced)
            return

        cells = 0.0
        macros = 0.0
        for name, master in self.masters.items():
            if master.kind.startswith("CORE SPACER") or name in self.partitions or name in fenced:
                continue
            area = master.width * master.height
            if master.is_block():
                macros += area
            else:
                cells += area
        area = self.area(self.core) - sum(self.area(box) for name in fences for box in self.design.regions[name][0])
        where = "the core" + "".join(f" less the {name} fence" for name in fences)

        # The top's partitions fill their column by construction and are
        # held to their own figure at their level, so the top counts its own
        # cells and banks only.
        if self.partitions:
            partition = self.masters[self.partitions[0]]
            column = (self.settings.number("link_column") + partition.width + self.settings.number("partition_gap")) \
                * self.microns(self.core[3] - self.core[1])
            area -= column
            where += " and the partition column"
        utilization = (cells + macros) / area
        low, high = UTILIZATION_BAND
        report.line(low <= utilization <= high, "placed utilization",
                    f"{utilization:.3f} of {where} ({cells:.0f} um2 cells, {macros:.0f} um2 macros, "
                    f"{area:.0f} um2), band {low:.2f} to {high:.2f}")

    # keep-outs

    def pin_side(self, name):
        master = self.masters[name]
        inputs = [pin.name for pin in master.signal_pins("INPUT")] + [pin.name for pin in master.signal_pins("OUTPUT")]
        return turned(edge_of_pins(master, inputs), self.design.components[name].orient)

    def halo_widths(self, name):
        """Halo per side of a macro from the settings."""
        if name in self.partitions:
            width = self.settings.number("partition_halo")
            return {side: width for side in DIRECTIONS}
        halo = self.settings.number("halo")
        widths = {side: halo for side in DIRECTIONS}
        widths[self.pin_side(name)] = self.settings.number("pin_halo")
        return widths

    def halo_box(self, name):
        box = self.boxes[name]
        widths = {side: round(width * self.units) for side, width in self.halo_widths(name).items()}
        return (max(box[0] - widths["west"], self.core[0]), max(box[1] - widths["south"], self.core[1]),
                min(box[2] + widths["east"], self.core[2]), min(box[3] + widths["north"], self.core[3]))

    def check_keepouts(self, report):
        unplaced = [name for name, c in self.design.components.items() if c.status == "UNPLACED"]
        intruders = []
        for macro in self.macros:
            halo = self.halo_box(macro)
            for name, box in self.boxes.items():
                if name != macro and not self.masters[name].is_block() and overlaps(box, halo):
                    intruders.append(f"{name} in the halo of {macro}")
        figure = (f"{len(intruders)} of {len(self.boxes) - len(self.macros)} cells inside the halos "
                  f"of {len(self.macros)} macros")
        if unplaced:
            figure += f", {len(unplaced)} cells unplaced ({examples(unplaced)})"
        elif intruders:
            figure += f" ({examples(intruders)})"
        report.line(not intruders and not unplaced, "cells clear of macro halos", figure)

        gaps = []
        for macro in self.macros:
            uncovered = uncovered_area(self.halo_box(macro), self.design.blockages + [self.boxes[macro]])
            if uncovered > 0:
                gaps.append(f"{macro} {uncovered / self.units ** 2:.1f} um2")
        report.line(not gaps, "placement blockages over the halos",
                    f"{len(self.design.blockages)} blockages, "
                    + (f"halo left open at {examples(gaps)}" if gaps else "every halo covered"))

    # pin sides

    def port_side(self, name):
        die = self.design.die
        sides = set()
        for port in self.design.pins[name]["ports"]:
            for layer, box in port:
                if box[0] <= die[0]:
                    sides.add("west")
                if box[2] >= die[2]:
                    sides.add("east")
                if box[1] <= die[1]:
                    sides.add("south")
                if box[3] >= die[3]:
                    sides.add("north")
        return sides

    def check_pin_sides(self, report):
        rules = self.side_rules
        faults = []
        signals = [name for name, pin in self.design.pins.items() if pin["use"] not in ("POWER", "GROUND")]
        for name in sorted(signals):
            expected = next((side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern)), None)
            sides = self.port_side(name)
            if expected is None:
                faults.append(f"{name} has no side in the specification")
            elif not self.design.pins[name]["ports"]:
                faults.append(f"{name} is not placed")
            elif expected not in sides:
                faults.append(f"{name} on {'/'.join(sorted(sides)) or 'no edge'}, not {expected}")
        report.line(not faults, "pin sides",
                    f"{len(signals) - len(faults)} of {len(signals)} signal pins on their side"
                    + (f" ({examples(faults)})" if faults else ""))

        # the flow's own side lists against the specification
        lists = [("west", "west_ports"), ("east", "east_ports"), ("north", "north_ports"), ("south", "south_ports")]
        if self.row:
            lists.append(("north", "middle_ports"))
        disagreements = []
        for side, setting in lists:
            if setting not in self.settings.values:
                continue
            for pattern in self.settings.list(setting):
                for name in signals:
                    if fnmatch.fnmatchcase(name, pattern):
                        expected = next((s for p, s in rules if fnmatch.fnmatchcase(name, p)), None)
                        if expected != side:
                            disagreements.append(f"{setting} puts {name} {side}, not {expected}")
        report.line(not disagreements, "pin side settings",
                    "agree with the specification" if not disagreements else examples(disagreements))

    # macro orientation

    def free_depth(self, name, side):
        """Distance in front of a macro's side to the core edge or the next macro."""
        box = self.boxes[name]
        horizontal = side in ("east", "west")
        if side == "north":
            depth = self.core[3] - box[3]
        elif side == "south":
            depth = box[1] - self.core[1]
        elif side == "east":
            depth = self.core[2] - box[2]
        else:
            depth = box[0] - self.core[0]
        for other in self.macros:
            if other == name:
                continue
            other_box = self.boxes[other]
            if horizontal and not (other_box[1] < box[3] and box[1] < other_box[3]):
                continue
            if not horizontal and not (other_box[0] < box[2] and box[0] < other_box[2]):
                continue
            gap = {"north": other_box[1] - box[3], "south": box[1] - other_box[3],
                   "east": other_box[0] - box[2], "west": box[0] - other_box[2]}[side]
            if gap >= 0:
                depth = min(depth, gap)
        return self.microns(depth)

    def check_macro_orientation(self, report):
        # An SRAM's pins must face the logic that uses it, so at least its
        # pin halo must be free in front of its pin edge. A macro against a
        # core edge thus faces away from it.
        pin_halo = self.settings.number("pin_halo")
        faults = []
        for name in self.srams:
            side = self.pin_side(name)
            depth = self.free_depth(name, side)
            if depth < pin_halo:
                faults.append(f"{name} ({self.design.components[name].orient}) shows its pins {side} "
                              f"with {depth:.1f} um free")
        report.line(not faults and bool(self.srams), "SRAM pin edges face their logic",
                    f"{len(self.srams) - len(faults)} of {len(self.srams)} SRAMs"
                    + (f" ({examples(faults)})" if faults else "" if self.srams else " (no SRAM found)"))

    def sector_of_partitions(self):
        sectors = {}
        for name in self.partitions:
            clock = self.trace_clock(self.design.net_of.get((name, "sclk")))
            match = re.fullmatch(r"sclk(\d)", clock)
            if not match:
                raise InputError(f"{name} takes its sclk from {clock}, not from a sector clock port")
            sectors[int(match.group(1))] = name
        if sorted(sectors) != [0, 1, 2, 3]:
            raise InputError(f"expected sectors 0 to 3 among the partitions, found {sorted(sectors)}")
        return sectors

    def check_partition_column(self, report):
        sectors = self.sector_of_partitions()
        faults = []
        link_column = self.settings.number("link_column")
        if not 0 < link_column <= LINK_COLUMN_LIMIT_UM:
            faults.append(f"the link column is {link_column:.2f} um (more than 0, at most {LINK_COLUMN_LIMIT_UM:.0f})")
        partition = self.masters[sectors[0]]
        link_pins = [pin for pin in partition.pins if matches(pin, ["sclk", "link_*"])]
        link_edge = edge_of_pins(partition, link_pins)
        for k, name in sectors.items():
            component = self.design.components[name]
            if turned(link_edge, component.orient) != "west":
                faults.append(f"sector {k} ({component.orient}) shows its link pins "
                              f"{turned(link_edge, component.orient)}")
            offset = self.microns(self.boxes[name][0] - self.core[0])
            if abs(offset - link_column) > 0.001:
                faults.append(f"sector {k} stands {offset:.2f} um off the core's west edge, "
                              f"not the link column's {link_column:.2f} um")
        channels = []
        for k in range(3):
            upper, lower = self.boxes[sectors[k]], self.boxes[sectors[k + 1]]
            channel = self.microns(upper[1] - lower[3])
            channels.append(channel)
            if channel < 0:
                faults.append(f"sector {k + 1} is not below sector {k}")
            elif channel > CHANNEL_LIMIT_UM:
                faults.append(f"the channel below sector {k} is {channel:.2f} um")
        report.line(not faults, "partition column",
                    f"sectors 0 to 3 north to south behind the {link_column:.2f} um link column, channels "
                    + ", ".join(f"{c:.2f}" for c in channels) + f" um (limit {CHANNEL_LIMIT_UM:.0f})"
                    + (f" ({examples(faults)})" if faults else ""))

    # row floorplan

    def check_row_step(self, report):
        step = self.settings.number("row_step")
        channel = self.settings.number("channel")
        pitches = step / STRAP_PITCH_UM
        tracks = step / TRACK_PITCH_UM
        faults = []
        if abs(pitches - round(pitches)) > 1e-6 or round(pitches) % STEP_PITCHES:
            faults.append(f"{pitches:.3f} strap pitches, not a multiple of {STEP_PITCHES}")
        if abs(tracks - round(tracks)) > 1e-6:
            faults.append(f"{tracks:.3f} tracks, not a whole number")

        # the partition's width plus one channel makes the step
        if self.partitions:
            width = self.masters[self.partitions[0]].width
            what = "partition"
        else:
            width = self.microns(self.design.die[2] - self.design.die[0])
            what = "die"
        if abs(width + channel - step) > 0.0005:
            faults.append(f"the {what} of {width:.2f} um and the channel make {width + channel:.2f} um")
        report.line(not faults, "row step",
                    f"{step:.2f} um, {pitches:g} strap pitches of {STRAP_PITCH_UM} um and {tracks:g} tracks, "
                    f"{what} {width:.2f} um plus channel {channel:.2f} um"
                    + (f" ({'; '.join(faults)})" if faults else ""))

    def check_sram_stack(self, report):
        faults = [] if self.srams else ["no SRAM found"]
        for name in self.srams:
            offset = self.boxes[name][0] - self.core[0]
            if offset:
                faults.append(f"{name} stands {self.microns(offset):.2f} um east of the core's west edge")
        stack = sorted(self.srams, key=lambda name: self.boxes[name][1])
        for lower, upper in zip(stack, stack[1:]):
            if self.boxes[upper][1] < self.boxes[lower][3]:
                faults.append(f"{upper} overlaps {lower}")
        span = (f"{len(stack)} SRAMs from {self.microns(self.boxes[stack[0]][1]):.2f} to "
                f"{self.microns(max(self.boxes[name][3] for name in stack)):.2f} um" if stack else "no SRAM")
        report.line(not faults, "SRAM stack on the west edge",
                    span + (f" ({examples(faults)})" if faults else ""))

        # Every vertical wire of the partition passes the stack in the rows
        # east of it, so the corridor ends where the rows do.
        if not self.srams:
            report.line(False, "corridor east of the SRAMs", "no SRAM")
            return
        rows_east = max(x + count_x * step_x for _, x, _, count_x, _, step_x, _ in self.design.rows)
        stack_east = max(self.boxes[name][2] for name in self.srams)
        corridor = self.microns(rows_east - stack_east) - self.settings.number("halo")
        report.line(corridor >= CORRIDOR_LEAST_UM, "corridor east of the SRAMs",
                    f"{corridor:.2f} um from the SRAMs' halo to the rows' east end, "
                    f"at least {CORRIDOR_LEAST_UM:.0f}")

    def check_partition_row(self, report):
        sectors = self.sector_of_partitions()
        step = round(self.settings.number("row_step") * self.units)
        link_row = self.settings.number("link_row")
        partition = self.masters[sectors[0]]
        link_edge = edge_of_pins(partition, [pin for pin in partition.pins if matches(pin, ["sclk", "link_*"])])
        faults = []
        for k, name in sorted(sectors.items()):
            component = self.design.components[name]
            if component.orient != "N":
                faults.append(f"sector {k} stands {component.orient}, not R0")
            if turned(link_edge, component.orient) != "south":
                faults.append(f"sector {k} shows its link pins {turned(link_edge, component.orient)}")
            expected = (self.core[0] + k * step, self.core[1] + round(link_row * self.units))
            if self.boxes[name][:2] != expected:
                faults.append(f"sector {k} stands at ({self.microns(self.boxes[name][0]):.2f}, "
                              f"{self.microns(self.boxes[name][1]):.2f}) um, not "
                              f"({self.microns(expected[0]):.2f}, {self.microns(expected[1]):.2f})")
        channels = []
        for k in range(3):
            west, east = self.boxes[sectors[k]], self.boxes[sectors[k + 1]]
            channel = self.microns(east[0] - west[2])
            channels.append(channel)
            if channel < 0:
                faults.append(f"sector {k + 1} is not east of sector {k}")
            elif channel > CHANNEL_LIMIT_UM:
                faults.append(f"the channel east of sector {k} is {channel:.2f} um")
        report.line(not faults, "partition row",
                    f"sectors 0 to 3 west to east at steps of {self.microns(step):.2f} um over the "
                    f"{link_row:.2f} um link row, channels " + ", ".join(f"{c:.2f}" for c in channels)
                    + f" um (limit {CHANNEL_LIMIT_UM:.0f})" + (f" ({examples(faults)})" if faults else ""))

    def check_partition_pin_tracks(self, report):
        faults = []
        grids = {}
        pitch = round(TRACK_PITCH_UM * self.units)
        for layer in PARTITION_PIN_LAYERS:
            found = self.design.tracks.get(("X", layer), [])
            if not found:
                faults.append(f"no vertical {layer} tracks")
            for grid in found:
                if grid[2] != pitch:
                    faults.append(f"{layer} tracks at a {self.microns(grid[2]):.2f} um pitch")
            grids[layer] = found

        # The abstract's pins also hold stubs of the partition's own wires
        # inside its edge, which the top never reaches, so a pin is judged
        # by its shapes on the edge. A shape's middle, doubled, stays in
        # whole units.
        checked = 0
        off = 0
        for k, name in sorted(self.sector_of_partitions().items()):
            component = self.design.components[name]
            master = self.masters[name]
            for pin in sorted(master.pins.values(), key=lambda pin: pin.name):
                if pin.use in ("POWER", "GROUND"):
                    continue
                checked += 1
                edge = [(layer, box) for layer, box in pin.shapes if box and on_outline(master, box)]
                shapes = [(layer, box) for layer, box in edge if layer in PARTITION_PIN_LAYERS]
                if not shapes or len(shapes) < len(edge):
                    faults.append(f"sector {k} pin {pin.name} on the edge on "
                                  f"{', '.join(sorted({layer for layer, _ in edge})) or 'no layer'}")
                    off += 1
                    continue
                for layer, box in shapes:
                    placed = placed_shape(component, master, box, self.units)
                    doubled = placed[0] + placed[2]
                    if not any((doubled - 2 * start) % (2 * step) == 0
                               and 0 <= (doubled - 2 * start) // (2 * step) < count
                               for start, count, step in grids[layer]):
                        faults.append(f"sector {k} pin {pin.name} on {layer} at x = "
                                      f"{self.microns((placed[0] + placed[2]) / 2):.3f} um")
                        off += 1
                        break
        if not checked:
            faults.append("no partition pin")
        report.line(not faults, "partition pins on the top's tracks",
                    f"{checked - off} of {checked} pins of the "
                    f"{len(self.partitions)} copies on {' and '.join(PARTITION_PIN_LAYERS)} tracks "
                    f"of {TRACK_PITCH_UM} um" + (f" ({examples(faults)})" if faults else ""))

    def check_partition_straps(self, report):
        pitch = round(STRAP_PITCH_UM * self.units)
        layouts = {}
        counts = {}
        for k, name in sorted(self.sector_of_partitions().items()):
            component = self.design.components[name]
            master = self.masters[name]
            straps = []
            for pin in master.pins.values():
                if pin.use not in ("POWER", "GROUND"):
                    continue
                for layer, box in pin.shapes:
                    if layer == SUPPLY_PIN_LAYER and box and box[1] <= 0.001 and box[3] >= master.height - 0.001:
                        placed = placed_shape(component, master, box, self.units)
                        straps.append((pin.name, (placed[0] + placed[2]) % (2 * pitch), placed[2] - placed[0]))
            layouts[k] = sorted(set(straps))
            counts[k] = {net: sum(1 for strap in straps if strap[0] == net) for net in ("VDD", "VSS")}

        faults = []
        for k, layout in layouts.items():
            if not counts[k]["VDD"] or not counts[k]["VSS"]:
                faults.append(f"sector {k} has {counts[k]['VDD']} VDD and {counts[k]['VSS']} VSS straps")
            elif layout != layouts[0]:
                shown = ", ".join(f"{net} {self.microns(middle / 2):.2f}" for net, middle, _ in layout)
                faults.append(f"sector {k} at {shown} um")
        figure = ", ".join(f"{net} {self.microns(middle / 2):.2f}" for net, middle, _ in layouts[0])
        report.line(not faults, "partition straps on one pitch",
                    f"{len(layouts)} copies of {counts[0]['VDD']} VDD and {counts[0]['VSS']} VSS TopMetal1 straps, "
                    f"middles at {figure} um modulo {STRAP_PITCH_UM} um"
                    + (f" ({examples(faults)})" if faults else ""))

    def check_row_regions(self, report, fences, fenced):
        partition = self.masters[self.partitions[0]]
        link_row = self.settings.number("link_row")
        band_height = self.settings.number("band_height")
        row_bottom = self.core[1] + round(link_row * self.units)
        row_top = row_bottom + round(partition.height * self.units)
        band_top = row_top + round(band_height * self.units)
        if band_top >= self.core[3]:
            raise InputError("the band reaches the core's north edge")
        north = (self.core[0], band_top, self.core[2], self.core[3])

        # each cell by the region that holds its middle
        counts = {"link row": 0, "partition row": 0, "band": 0, "north": 0}
        beside = []
        band_members = 0
        cells = 0.0
        macros = 0.0
        for name, master in self.masters.items():
            if master.kind.startswith("CORE SPACER") or name in self.partitions:
                continue
            middle = (self.boxes[name][1] + self.boxes[name][3]) / 2
            if middle < row_bottom:
                region = "link row"
            elif middle < row_top:
                region = "partition row"
                beside.append(name)
            elif middle < band_top:
                region = "band"
                band_members += name in fenced
            else:
                region = "north"
            counts[region] += 1
            if region == "north" and name not in fenced:
                if master.is_block():
                    macros += master.width * master.height
                else:
                    cells += master.width * master.height

        fenced_area = 0
        for name in fences:
            for box in self.design.regions[name][0]:
                clipped = (max(box[0], north[0]), max(box[1], north[1]), min(box[2], north[2]), min(box[3], north[3]))
                if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
                    fenced_area += self.area(clipped)
        area = self.area(north) - fenced_area
        utilization = (cells + macros) / area
        low, high = UTILIZATION_BAND
        report.line(low <= utilization <= high, "north region utilization",
                    f"{utilization:.3f} of the region north of the band, {self.microns(north[3] - north[1]):.2f} um "
                    f"tall ({cells:.0f} um2 cells, {macros:.0f} um2 banks, {area:.0f} um2), "
                    f"target {low:.2f} to {high:.2f}")

        # The band's fence is the band of the settings: from the partitions'
        # north edge up by band_height, across the core.
        if "band" not in self.design.regions:
            report.line(False, "band fence", "the DEF has no region named band")
        else:
            boxes = self.design.regions["band"][0]
            span = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                    max(box[2] for box in boxes), max(box[3] for box in boxes))
            report.line(span == (self.core[0], row_top, self.core[2], band_top), "band fence",
                        f"fence from {self.microns(span[1]):.2f} to {self.microns(span[3]):.2f} um across "
                        f"{self.microns(span[0]):.2f} to {self.microns(span[2]):.2f} um; the settings' band "
                        f"{self.microns(row_top):.2f} to {self.microns(band_top):.2f} um across the core "
                        f"{self.microns(self.core[0]):.2f} to {self.microns(self.core[2]):.2f} um")

        # The band and the link row are sized by their tracks, so only their
        # cells are counted. Nothing stands in the channels.
        report.line(not beside, "routing regions",
                    f"band {band_height:.2f} um with {counts['band']} cells ({band_members} in its fence), "
                    f"link row {link_row:.2f} um with {counts['link row']} cells, "
                    f"partition row with {len(beside)} cells beside the copies" + (f" ({examples(beside)})" if beside else ""))

    # scan chains

    def master_of(self, instance):
        return self.masters[instance]

    def is_buffer(self, master):
        inputs = master.signal_pins("INPUT")
        outputs = master.signal_pins("OUTPUT")
        return (not master.is_block() and len(inputs) == 1 and len(outputs) == 1
                and "CLK" not in master.pins)

    def is_clock_gate(self, master):
        return "CLK" in master.pins and "GCLK" in master.pins

    def is_scan_flop(self, master):
        return "SCD" in master.pins and "SCE" in master.pins and "CLK" in master.pins

    def is_flop(self, master):
        return "CLK" in master.pins and any(pin.name.startswith("Q") for pin in master.signal_pins("OUTPUT"))

    def drivers(self, net):
        found = []
        for instance, pin in self.design.net_terms.get(net, []):
            if instance is None:
                if self.design.pins.get(pin, {}).get("direction") == "INPUT":
                    found.append((None, pin))
            elif instance in self.masters and pin in self.masters[instance].pins \
                    and self.masters[instance].pins[pin].direction == "OUTPUT":
                found.append((instance, pin))
        return found

    def trace_clock(self, net, depth=0):
        if net is None:
            return "no net"
        if net in self.clock_cache:
            return self.clock_cache[net]
        drivers = self.drivers(net)
        if len(drivers) != 1:
            clock = f"{len(drivers)} drivers on {net}"
        elif depth > 64:
            clock = f"a loop at {net}"
        else:
            instance, pin = drivers[0]
            generated = GENERATED_CLOCKS[self.name]
            if instance is None:
                clock = pin
            elif instance in generated:
                clock = generated[instance]
            elif self.is_clock_gate(self.master_of(instance)):
                clock = self.trace_clock(self.design.net_of.get((instance, "CLK")), depth + 1)
            elif self.is_buffer(self.master_of(instance)):
                source = self.master_of(instance).signal_pins("INPUT")[0].name
                clock = self.trace_clock(self.design.net_of.get((instance, source)), depth + 1)
            else:
                clock = f"{instance} ({self.master_of(instance).name})"
        self.clock_cache[net] = clock
        return clock

    def scan_successors(self, nets):
        """Scan inputs, partition scan pins and scan ports that the nets reach through buffers."""
        found = []
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.design.net_terms.get(net, []):
                if instance is None:
                    if pin.startswith("scan_out[") and self.design.pins[pin]["direction"] == "OUTPUT":
                        found.append(("port", pin))
                    continue
                master = self.master_of(instance)
                if self.is_scan_flop(master) and pin == "SCD":
                    found.append(("flop", instance))
                elif instance in self.partitions and re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append(("partition", instance, int(pin[8:-1])))
                elif self.is_buffer(master) and master.pins.get(pin) and master.pins[pin].direction == "INPUT":
                    output = master.signal_pins("OUTPUT")[0].name
                    stack.append(self.design.net_of.get((instance, output)))
        return found

    def trace_chain(self, bit):
        """Flops and partition hops of one chain, and the fault that stops it."""
        port = f"scan_in[{bit}]"
        if port not in self.design.pins or not self.design.pins[port]["net"]:
            return [], f"no net on {port}"
        nets = [self.design.pins[port]["net"]]
        where = port
        steps = []
        while True:
            successors = self.scan_successors(nets)
            if not successors:
                return steps, f"ends after {where} without reaching a scan output"
            if len(successors) > 1:
                return steps, f"forks after {where} into {examples([str(s[1]) for s in successors], 2)}"
            step = successors[0]
            if step[0] == "port":
                return steps, None if step[1] == f"scan_out[{bit}]" else f"ends at {step[1]}"
            if step in steps:
                return steps, f"loops at {step[1]}"
            steps.append(step)
            where = step[1]

            # on from every output of a flop, usually Q alone
            if step[0] == "flop":
                outputs = self.master_of(step[1]).signal_pins("OUTPUT")
                nets = [self.design.net_of.get((step[1], pin.name)) for pin in outputs]
            else:
                nets = [self.design.net_of.get((step[1], f"scan_out[{step[2]}]"))]

    def check_chains(self, report):
        own = OWN_CHAINS[self.name]
        passed = PASSED_CHAINS[self.name]

        # the flow's chain settings
        setting_chains = {int(bit): clock for bit, clock in (tcl_list(item) for item in self.settings.list("scan_chains"))}
        limit = self.settings.number("chain_limit")
        patterns = self.settings.list("synchronizer_first_stages")
        faults = []
        if setting_chains != own:
            faults.append(f"scan_chains {setting_chains} differ from {own}")
        if limit > CHAIN_FLOP_LIMIT:
            faults.append(f"chain_limit {limit:.0f} exceeds {CHAIN_FLOP_LIMIT}")
        if not patterns:
            faults.append("no synchronizer pattern")
        report.line(not faults, "scan chain settings",
                    f"{len(setting_chains)} chains, limit {limit:.0f}, first stages {' '.join(patterns)}"
                    + (f" ({'; '.join(faults)})" if faults else ""))

        # chain ports
        bits = sorted(int(name[8:-1]) for name in self.design.pins if re.fullmatch(r"scan_in\[\d+\]", name))
        expected = sorted(set(own) | set(passed))
        report.line(bits == expected, "scan chain count",
                    f"{len(bits)} scan inputs, specification {len(expected)}")

        sectors = self.sector_of_partitions() if self.partitions else {}
        stitched = set()
        for bit in expected:
            steps, fault = self.trace_chain(bit)
            steps = steps or []
            flops = [step[1] for step in steps if step[0] == "flop"]
            hops = [(step[1], step[2]) for step in steps if step[0] == "partition"]
            stitched.update(flops)
            faults = [fault] if fault else []
            if bit in own:
                clocks = sorted({self.trace_clock(self.design.net_of.get((flop, "CLK"))) for flop in flops})
                if clocks != [own[bit]]:
                    faults.append(f"clocks {', '.join(clocks) or 'none'}, expected {own[bit]}")
                if len(flops) > CHAIN_FLOP_LIMIT:
                    faults.append(f"over {CHAIN_FLOP_LIMIT} flops")
                if hops:
                    faults.append(f"runs through {hops[0][0]}")
                if flops and matches(flops[-1], patterns):
                    faults.append(f"ends on the synchronizer first stage {flops[-1]}")
                figure = (f"{'/'.join(clocks) or 'no clock'}, {len(flops)} flops, "
                          f"last {flops[-1] if flops else 'none'}")
            else:
                sector, chain = passed[bit]
                if hops != [(sectors.get(sector), chain)]:
                    faults.append(f"expected sector {sector} chain {chain} alone")
                if flops:
                    faults.append(f"{len(flops)} top flops on it")
                figure = "through " + (", ".join(f"{name} chain {chain}" for name, chain in hops) or "no partition")
            report.line(not faults, f"scan chain {bit}", figure + (f" ({'; '.join(faults)})" if faults else ""))

        scan_flops = [name for name, master in self.masters.items() if self.is_scan_flop(master)]
        plain = [name for name, master in self.masters.items()
                 if self.is_flop(master) and not self.is_scan_flop(master)]
        loose = sorted(set(scan_flops) - stitched)
        report.line(not loose and not plain, "every flop on a chain",
                    f"{len(stitched)} of {len(scan_flops)} scan flops stitched, {len(plain)} without scan"
                    + (f" ({examples(loose + plain)})" if loose or plain else ""))

    # routing layers

    def check_layers(self, report):
        rank = self.library.layer_rank
        top = rank(TOP_SIGNAL_LAYER)

        high_pins = []
        supply_faults = []
        supplies = {"POWER": 0, "GROUND": 0}
        chip_layer = []
        for name, pin in self.design.pins.items():
            layers = {layer for port in pin["ports"] for layer, _ in port}
            if pin["use"] in ("POWER", "GROUND"):
                supplies[pin["use"]] += 1
                if layers != {SUPPLY_PIN_LAYER}:
                    supply_faults.append(f"{name} on {', '.join(sorted(layers)) or 'nothing'}")
            elif any(rank(layer) > top for layer in layers if layer in self.library.routing_layers):
                high_pins.append(f"{name} on {', '.join(sorted(layers))}")
            if CHIP_LAYER in layers:
                chip_layer.append(f"pin {name}")

        for instance in self.macros:
            master = self.masters[instance]
            for pin in master.signal_pins("INPUT") + master.signal_pins("OUTPUT") + master.signal_pins("INOUT"):
                for layer, _ in pin.shapes:
                    if layer in self.library.routing_layers and rank(layer) > top:
                        high_pins.append(f"{master.name} pin {pin.name} on {layer}")
            if CHIP_LAYER in self.library.obstructions[master.name] or any(
                    layer == CHIP_LAYER for pin in master.pins.values() for layer, _ in pin.shapes):
                chip_layer.append(f"macro {master.name}")
        report.line(not high_pins, "signal pins up to Metal5",
                    f"{len(self.design.pins) - sum(supplies.values())} level pins and the macros' pins"
                    + (f" ({examples(sorted(set(high_pins)))})" if high_pins else ""))

        wired = [net for net, layers in self.design.wire_layers.items() if layers]
        high_wires = [f"{net} on {', '.join(sorted(layers))}" for net, layers in self.design.wire_layers.items()
                      if any(rank(layer) > top for layer in layers if layer in self.library.routing_layers)]
        report.line(not high_wires, "signal wires up to Metal5",
                    f"{len(wired)} of {len(self.design.wire_layers)} nets routed"
                    + (f" ({examples(high_wires)})" if high_wires else ""))

        if not supplies["POWER"] or not supplies["GROUND"]:
            supply_faults.append("a supply without a pin")
        report.line(not supply_faults, "supply pins on TopMetal1",
                    f"{supplies['POWER']} power and {supplies['GROUND']} ground pins"
                    + (f" ({examples(supply_faults)})" if supply_faults else ""))

        if CHIP_LAYER in self.design.special_layers:
            chip_layer.append("supply wires")
        chip_layer += [f"net {net}" for net, layers in self.design.wire_layers.items() if CHIP_LAYER in layers]
        report.line(not chip_layer, "nothing on TopMetal2",
                    f"{len(chip_layer)} objects" + (f" ({examples(chip_layer)})" if chip_layer else "")
                    + f", supply wires on {', '.join(sorted(self.design.special_layers & set(self.library.routing_layers))) or 'no layer'}")

        faults = []
        signal_layers = self.settings.get("signal_layers")
        match = re.fullmatch(r"(\w+)-(\w+)", signal_layers.strip())
        if not match:
            faults.append(f"signal_layers '{signal_layers}' is no layer range")
        elif match.group(2) != TOP_SIGNAL_LAYER:
            faults.append(f"signal_layers ends at {match.group(2)}")
        for setting in ("pin_layers_horizontal", "pin_layers_vertical"):
            for layer in self.settings.list(setting):
                if rank(layer) > top:
                    faults.append(f"{setting} holds {layer}")
        for layer in self.settings.list("layer_adjustments")[0::2]:
            if rank(layer) > top:
                faults.append(f"layer_adjustments holds {layer}")
        report.line(not faults, "signal layer settings",
                    f"signal_layers {signal_layers}" + (f" ({'; '.join(faults)})" if faults else ""))


def main(arguments):
    if len(arguments) < 3 or not arguments[0].endswith(".def") or not arguments[1].endswith(".tcl"):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    report = Report()
    try:
        library = Library()
        for path in arguments[2:]:
            library.read(path)
        for layer in (TOP_SIGNAL_LAYER, SUPPLY_PIN_LAYER, CHIP_LAYER):
            library.layer_rank(layer)
        design = read_def(arguments[0], library)
        settings = Settings(read_settings(arguments[1]), arguments[1])
        level = Level(design, library, settings)
        print(f"{level.name}: {len(design.components)} components, {len(design.pins)} pins, "
              f"{len(design.net_terms)} nets")
        level.check_utilization(report)
        level.check_keepouts(report)
        level.check_pin_sides(report)
        level.check_macro_orientation(report)
        if level.row:
            level.check_row_step(report)
            if level.partitions:
                level.check_partition_row(report)
                level.check_partition_pin_tracks(report)
                level.check_partition_straps(report)
            else:
                level.check_sram_stack(report)
        elif level.partitions:
            level.check_partition_column(report)
        level.check_chains(report)
        level.check_layers(report)
    except (InputError, KeyError, IndexError, ValueError) as error:
        report.line(False, "input", f"{type(error).__name__ if not isinstance(error, InputError) else ''}"
                    f"{': ' if not isinstance(error, InputError) else ''}{error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
# usage: cell_area_by_unit.py NETLIST.v --liberty LIB [LIB ...] --summary OUT.tsv [--instances OUT.tsv] [--level sector|top]
import argparse
import re
import sys
from collections import defaultdict

PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
SELECTOR_REGISTERS = re.compile(
    r"^(due_data|spill_data|own_prompt_entry|next_prompt_entry|opposite_prompt_entry|"
    r"previous_prompt_entry|opposite_pair_entry)\b")


def read_liberty(paths):
    cells = {}
    for path in paths:
        name = None
        depth = 0
        cell_depth = None
        pin = None
        pin_depth = None
        for line in open(path, errors="replace"):
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
            if match and cell_depth is None:
                name = match.group(1)
                cells[name] = {"area": 0.0, "pins": {}, "clock": set(), "sequential": False, "gate": False}
                cell_depth = depth
            elif name:
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                if match and pin is None:
                    pin = re.sub(r"\[.*", "", match.group(2))
                    pin_depth = depth
                elif pin and depth == pin_depth + 1:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                    if match:
                        cells[name]["pins"][pin] = match.group(1)
                    if re.match(r'clock\s*:\s*"?true', stripped):
                        cells[name]["clock"].add(pin)
                if depth == cell_depth + 1:
                    match = re.match(r"area\s*:\s*([0-9.eE+-]+)", stripped)
                    if match:
                        cells[name]["area"] = float(match.group(1))
                    if re.match(r"(ff|latch|ff_bank|statetable)\s*\(", stripped):
                        cells[name]["sequential"] = True
                    if stripped.startswith("clock_gating_integrated_cell"):
                        cells[name]["gate"] = True
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell_depth is not None and depth <= cell_depth:
                name = None
                cell_depth = None
    return cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|[{}(),.;=\[\]:]")


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [p.strip() for p in split_top(expression[1:-1])]
        names = []
        for part in parts:
            names += net_names(part)
        return names
    if not expression or re.match(r"\d+'", expression):
        return []
    return [re.sub(r"\s+", "", expression.lstrip("\\")) if not expression.startswith("\\")
            else normalise(expression)]


def normalise(name):
    name = name.strip()
    if name.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\s*\d+\s*\])?$", name)
        if match:
            return match.group(1) + (re.sub(r"\s", "", match.group(2)) if match.group(2) else "")
        return name[1:]
    return re.sub(r"\s+", "", name)


def split_top(text):
    parts, depth, current = [], 0, []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if current:
        parts.append("".join(current))
    return parts


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:]
    ports = {}
    instances = []
    aliases = []
    statement = []
    for piece in re.split(r"(;)", body):
        if piece != ";":
            statement.append(piece)
            continue
        line = "".join(statement).strip()
        statement = []
        if not line or line.startswith("endmodule"):
            continue
        keyword = line.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)", line, re.S)
            for name in match.group(5).split(","):
                name = normalise(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = keyword
                else:
                    ports[name] = keyword
            continue
        if keyword in ("wire", "reg", "supply0", "supply1"):
            continue
        if keyword == "assign":
            left, right = line[len("assign"):].split("=", 1)
            aliases.append((net_names(left), net_names(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", line, re.S)
        if not match:
            continue
        cell, instance, connections = match.group(1), normalise(match.group(2)), match.group(3)
        pins = {}
        for part in split_top(connections):
            part = part.strip()
            pin_match = re.match(r"\.(\w+)\s*\((.*)\)\s*$", part, re.S)
            if pin_match:
                pins[pin_match.group(1)] = net_names(pin_match.group(2))
        instances.append((cell, instance, pins))
    return ports, instances, aliases


def unit_of(instance, level):
    parts = instance.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    head = parts[0]
    if level == "sector" and head == "u_window":
        if parts[1].startswith("entry["):
            return "u_window.entries"
        if SELECTOR_REGISTERS.match(parts[1]):
            return "u_window.selectors"
        return "u_window.rest"
    return head


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--instances")
    parser.add_argument("--level", default="sector")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    ports, instances, aliases = read_netlist(arguments.netlist)

    # nets joined by assign statements share one name
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for left, right in aliases:
        for a, b in zip(left, right):
            parent[find(a)] = find(b)

    sinks = defaultdict(list)
    drivers = defaultdict(list)
    kind = {}
    unit = {}
    missing = set()
    for index, (cell, name, pins) in enumerate(instances):
        info = library.get(cell)
        if info is None:
            missing.add(cell)
            info = {"area": 0.0, "pins": {}, "clock": set(), "sequential": False, "gate": False}
        if PHYSICAL.match(cell):
            kind[index] = "physical"
        elif info["gate"]:
            kind[index] = "clock_gate"
        elif info["sequential"] or "$_DFF" in name or "$_DLATCH" in name:
            kind[index] = "register"
        elif cell.startswith("RM_") or cell not in library or not cell.startswith("sg13g2_"):
            kind[index] = "macro"
        else:
            kind[index] = "logic"
        if kind[index] in ("register", "macro"):
            unit[index] = unit_of(name, arguments.level) or name
        for pin, nets in pins.items():
            direction = info["pins"].get(pin, "input")
            for net in nets:
                net = find(net)
                if direction == "output":
                    drivers[net].append(index)
                else:
                    sinks[net].append((index, pin in info["clock"]))

    # forward reach of every logic cell, in units, through logic and clock-gate cells only
    interned = {}

    def intern(values):
        key = frozenset(values)
        return interned.setdefault(key, key)

    output_pins = {}
    for index, (cell, name, pins) in enumerate(instances):
        info = library.get(cell, {"pins": {}})
        output_pins[index] = [find(n) for p, ns in pins.items()
                              if info["pins"].get(p) == "output" for n in ns]
    port_outputs = {find(n) for n, d in ports.items() if d == "output"}
    combinational = ("logic", "clock_gate")

    def successors(index):
        return [j for net in output_pins[index] for j, _ in sinks.get(net, []) if kind[j] in combinational]

    reach = {}
    state = {}
    for root in range(len(instances)):
        if kind[root] not in combinational or root in state:
            continue
        state[root] = 1
        stack = [(root, iter(successors(root)))]
        while stack:
            index, children = stack[-1]
            advanced = False
            for child in children:
                if child not in state:
                    state[child] = 1
                    stack.append((child, iter(successors(child))))
                    advanced = True
                    break
            if advanced:
                continue
            stack.pop()
            units = set()
            for net in output_pins[index]:
                if net in port_outputs:
                    units.add("ports")
                for j, is_clock in sinks.get(net, []):
                    if kind[j] in combinational:
                        units |= reach.get(j, set())
                    elif is_clock:
                        units.add("CLOCK")
                    elif kind[j] in ("register", "macro"):
                        units.add(unit[j])
            reach[index] = intern(units)
            state[index] = 2

    # backward reach for cells that load nothing but ports or nothing at all
    def fanin_units(index, seen):
        units = set()
        stack = [index]
        while stack:
            current = stack.pop()
            cell, name, pins = instances[current]
            info = library.get(cell, {"pins": {}})
            for pin, nets in pins.items():
                if info["pins"].get(pin, "input") == "output":
                    continue
                for net in nets:
                    for driver in drivers.get(find(net), []):
                        if driver in seen:
                            continue
                        seen.add(driver)
                        if kind[driver] in ("register", "macro"):
                            units.add(unit[driver])
                        elif kind[driver] == "logic":
                            stack.append(driver)
        return units

    shares = {}
    for index, (cell, name, pins) in enumerate(instances):
        if kind[index] in ("register", "macro"):
            shares[index] = {unit[index]: 1.0}
            continue
        if kind[index] == "physical":
            shares[index] = {"physical": 1.0}
            continue
        units = set(reach.get(index, set()))
        if kind[index] == "clock_gate" or units == {"CLOCK"}:
            shares[index] = {"clock": 1.0}
            continue
        units.discard("CLOCK")
        if not units or units == {"ports"}:
            units = fanin_units(index, {index}) or units or {"unconnected"}
        shares[index] = {u: 1.0 / len(units) for u in units}

    table = defaultdict(lambda: defaultdict(float))
    for index, (cell, name, pins) in enumerate(instances):
        area = library.get(cell, {"area": 0.0})["area"]
        group = kind[index]
        if group == "clock_gate":
            group = "logic"
        for unit_name, share in shares[index].items():
            table[unit_name][group + "_count"] += share
            table[unit_name][group + "_area"] += share * area

    columns = ["register", "logic", "macro", "physical"]
    with open(arguments.summary, "w") as out:
        out.write("unit\t" + "\t".join(f"{c}_count\t{c}_area_um2" for c in columns) + "\tcell_area_um2\n")
        total = defaultdict(float)
        for unit_name in sorted(table, key=lambda u: -(table[u]["register_area"] + table[u]["logic_area"])):
            row = table[unit_name]
            cells = row["register_area"] + row["logic_area"]
            out.write(unit_name + "\t" + "\t".join(
                f"{row[c + '_count']:.1f}\t{row[c + '_area']:.1f}" for c in columns) + f"\t{cells:.1f}\n")
            for key, value in row.items():
                total[key] += value
        cells = total["register_area"] + total["logic_area"]
        out.write("total\t" + "\t".join(
            f"{total[c + '_count']:.1f}\t{total[c + '_area']:.1f}" for c in columns) + f"\t{cells:.1f}\n")

    if arguments.instances:
        with open(arguments.instances, "w") as out:
            out.write("instance\tcell\tkind\tarea_um2\tunits\n")
            for index, (cell, name, pins) in enumerate(instances):
                area = library.get(cell, {"area": 0.0})["area"]
                split = ",".join(f"{u}={s:.4f}" for u, s in sorted(shares[index].items()))
                out.write(f"{name}\t{cell}\t{kind[index]}\t{area:.3f}\t{split}\n")

    if missing:
        print("no library entry:", " ".join(sorted(missing)), file=sys.stderr)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Functional ECO patch: the cones that a new synthesis adds to a routed level.

The registers whose next state the new synthesis changes come from an
equivalence run of the old and new synthesized netlists, in which each new
register is a free input of both ("cut" writes these copies). "patch" then
copies the data cones of the changed and new registers from the new netlist,
down to the nearest net that the routed level already carries with the same
function over random patterns and the same inputs, so that the patch stays
small. With a list of spare cells, every copied gate is then rebuilt from
the kinds of spare gate, since a metal-only change can use nothing else,
and the nets of the spares themselves are never taken for a match. The
patch lists cells, nets and pin connections for the layout's ECO stage. A
match by simulation is not a proof: the ECO's netlist is proved against the
new RTL afterwards.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

# Patterns per batch and the probability of a one at the inputs of each
# batch. Skewed batches reach wide ANDs and ORs that even patterns leave at
# a constant.
BATCH = 256
ONE_PROBABILITIES = (0.5, 0.5, 0.1, 0.9, 0.03, 0.97)
WIDTH = BATCH * len(ONE_PROBABILITIES)
MASK = (1 << WIDTH) - 1

# inputs held in functional operation
HELD_INPUTS = {"scan_en": 0, "test_mode": 0}


# Liberty functions
def tokens_of(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()01]", text)


class Expression:
    """Liberty function, parsed into nested tuples."""

    def __init__(self, text):
        self.items = tokens_of(text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.items):
            raise ValueError(f"cannot read the function {text!r}")

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.items[self.position]
        self.position += 1
        return item

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", "^", ")", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", [self.parse_not()])
        item = self.parse_atom()
        while self.peek() == "'":
            self.take()
            item = ("not", [item])
        return item

    def parse_atom(self):
        item = self.take()
        if item == "(":
            inner = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return inner
        if item in ("0", "1"):
            return ("const", int(item))
        return ("pin", item)

    def pins(self, tree=None):
        tree = self.tree if tree is None else tree
        if tree[0] == "pin":
            return {tree[1]}
        if tree[0] == "const":
            return set()
        found = set()
        for term in tree[1]:
            found |= self.pins(term)
        return found

    def evaluate(self, values, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "pin":
            return values[tree[1]]
        if kind == "const":
            return MASK if tree[1] else 0
        results = [self.evaluate(values, term) for term in tree[1]]
        if kind == "not":
            return results[0] ^ MASK
        value = results[0]
        for result in results[1:]:
            if kind == "and":
                value &= result
            elif kind == "or":
                value |= result
            else:
                value ^= result
        return value


def read_liberty(path):
    """Cells by name: directions of pins, functions of combinational outputs,
    and whether the cell holds state."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth = 1
        position = match.end()
        while depth > 0:
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        body = text[match.end():position]
        sequential = re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body) is not None
        pins = {}
        functions = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
            pin_name = pin.group(1)
            tail = body[pin.end():]
            direction = re.search(r"direction\s*:\s*\"?(\w+)\"?\s*;", tail)
            pins[pin_name] = direction.group(1) if direction else "input"
            function = re.match(r'(?:[^{}]|\{[^{}]*\})*?function\s*:\s*"([^"]*)"', tail)
            if function and pins[pin_name] == "output":
                functions[pin_name] = Expression(function.group(1))
        for pin_name, function in list(functions.items()):
            if not function.pins() <= {p for p, d in pins.items() if d == "input"}:
                sequential = True
        cells[name] = {"pins": pins, "functions": functions, "sequential": sequential}
    return cells


# structural Verilog
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path, top):
    """Ports, instances (master, pins to nets) and assigns of one module."""
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise SystemExit(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    body = re.sub(r"//[^\n]*", "", body)
    ports = {}
    for kind, rest in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
        rest = re.sub(r"\bwire\b", "", rest)
        width = re.match(r"\s*\[(\d+):(\d+)\]", rest)
        names = re.sub(r"^\s*\[\d+:\d+\]", "", rest)
        for name in names.split(","):
            name = clean(name)
            if not name:
                continue
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    assigns = []
    for left, right in re.findall(r"\bassign\s+(" + IDENTIFIER + r"(?:\s*\[\d+\])?)\s*=\s*([^;]+);", body):
        assigns.append((clean(left.replace(" ", "")), clean(right)))
    widths = {}
    for rest in re.findall(r"\bwire\b([^;]*);", body):
        width = re.match(r"\s*\[(\d+):(\d+)\]", rest)
        if width:
            for name in re.sub(r"^\s*\[\d+:\d+\]", "", rest).split(","):
                widths[clean(name)] = (int(width.group(1)), int(width.group(2)))
    for name in ports:
        bus = re.match(r"(.*)\[(\d+)\]$", name)
        if bus:
            high, low = widths.get(bus.group(1), (0, 0))
            widths[bus.group(1)] = (max(high, int(bus.group(2))), min(low, int(bus.group(2))))

    def net_of(text):
        text = text.strip()
        return text if re.match(r"\d+'b[01]$", text) else clean(text)

    instances = {}
    statement = re.compile(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.S)
    for master, name, connections in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)?[^()]*?)\s*\)", connections):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                elements = [e for e in net.strip("{} \n").split(",")]
                for position, element in enumerate(elements):
                    pins[f"{pin}[{len(elements) - 1 - position}]"] = net_of(element)
            elif clean(net) in widths and not net.startswith("\\"):
                high, low = widths[clean(net)]
                for bit in range(low, high + 1):
                    pins[f"{pin}[{bit}]"] = f"{clean(net)}[{bit}]"
            else:
                pins[pin] = net_of(net)
        instances[clean(name)] = (master, pins)
    return ports, instances, assigns


class Netlist:
    """A netlist with the function of every net over the random patterns."""

    def __init__(self, path, top, cells, leaf_values, leaf_index):
        self.ports, self.instances, assigns = read_netlist(path, top)
        self.cells = cells
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                direction = cell["pins"].get(pin, "input") if cell else self.macro_direction(master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.leaf_values = leaf_values
        self.leaf_index = leaf_index
        self.values = {}
        self.support = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    @staticmethod
    def macro_direction(master, pin):
        # outputs of the SRAMs and the partition, by their port names
        if master.startswith("RM_IHPSG13"):
            return "output" if re.match(r"[AB]_DOUT", pin) else "input"
        return "output" if re.sub(r"\[\d+\]$", "", pin) in PARTITION_OUTPUTS else "input"

    def leaf(self, key):
        if key not in self.leaf_values:
            self.leaf_values[key] = random_pattern(key)
        if key not in self.leaf_index:
            self.leaf_index[key] = len(self.leaf_index)
        return self.leaf_values[key], 1 << self.leaf_index[key]

    def kind_of(self, net):
        """port, constant, state (register, latch, gate or macro output) or logic"""
        if re.match(r"\d+'b[01]", net):
            return "constant"
        if net in self.ports and self.ports[net] == "input":
            return "port"
        if net not in self.driver:
            return "undriven"
        name, pin = self.driver[net]
        master = self.instances[name][0]
        cell = self.cells.get(master)
        if cell is None or cell["sequential"]:
            return "state"
        return "logic"

    def evaluate(self, net):
        """value and support of a net, by an explicit stack"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            kind = self.kind_of(current)
            if kind == "constant":
                self.values[current] = MASK if current.endswith("1") else 0
                self.support[current] = 0
                stack.pop()
            elif kind == "port":
                base = re.sub(r"\[\d+\]$", "", current)
                if base in HELD_INPUTS:
                    self.values[current] = MASK if HELD_INPUTS[base] else 0
                    self.support[current] = 0
                else:
                    self.values[current], self.support[current] = self.leaf(("port", current))
                stack.pop()
            elif kind == "undriven":
                self.values[current], self.support[current] = self.leaf(("undriven", current))
                stack.pop()
            elif kind == "state":
                name, pin = self.driver[current]
                self.values[current], self.support[current] = self.leaf(("state", name, pin))
                stack.pop()
            else:
                name, pin = self.driver[current]
                master, pins = self.instances[name]
                function = self.cells[master]["functions"][pin]
                inputs = {p: pins.get(p) for p in function.pins()}
                missing = [n for n in inputs.values() if n is not None and n not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                values = {}
                support = 0
                for p, n in inputs.items():
                    if n is None:
                        raise SystemExit(f"{name} ({master}) has no net on its input {p}")
                    values[p] = self.values[n]
                    support |= self.support[n]
                self.values[current] = function.evaluate(values)
                self.support[current] = support
                stack.pop()
        return self.values[net]

    def registers(self):
        found = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell and cell["sequential"] and "D" in pins and ("CLK" in pins or "GATE" in pins):
                if "GCLK" in cell["pins"]:
                    continue
                found[name] = (master, pins)
        return found

    def clock_gate_of(self, net):
        """the clock gate that drives a clock net through buffers, if any"""
        for _ in range(64):
            if net not in self.driver:
                return None
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            cell = self.cells.get(master)
            if cell is None:
                return None
            if "GCLK" in cell["pins"]:
                return name
            if cell["sequential"] or len([p for p, d in cell["pins"].items() if d == "input"]) != 1:
                return None
            net = next(n for p, n in pins.items() if cell["pins"].get(p) == "input")
        return None


PARTITION_OUTPUTS = set()


def random_pattern(key):
    generator = random.Random(repr(key))
    value = 0
    for batch, probability in enumerate(ONE_PROBABILITIES):
        bits = 0
        for bit in range(BATCH):
            if generator.random() < probability:
                bits |= 1 << bit
        value |= bits << (batch * BATCH)
    return value


def read_partition_outputs(path, module):
    """outputs of the partition, from the ANSI header of its RTL"""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b[^(]*\(", text)
    if not start:
        raise SystemExit(f"{path} has no module {module}")
    header = text[start.end():text.find(");", start.end())]
    direction = None
    for item in header.split(","):
        words = re.sub(r"\[[^\]]*\]", " ", item).split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            direction = words[0]
        if direction == "output":
            PARTITION_OUTPUTS.add(words[-1])
    if not PARTITION_OUTPUTS:
        raise SystemExit(f"no outputs found in the header of {module}")


def new_registers_of(old_path, new_path, top, cells):
    old_registers = Netlist(old_path, top, cells, {}, {}).registers()
    new_registers = Netlist(new_path, top, cells, {}, {}).registers()
    lost = sorted(set(old_registers) - set(new_registers))
    if lost:
        raise SystemExit(f"registers of the old netlist that the new one lacks: {lost[:10]}")
    return sorted(set(new_registers) - set(old_registers))


def free_input_name(index):
    return f"eco_free_{index}"


def add_inputs(text, top, names):
    header = re.search(r"(\bmodule\s+" + re.escape(top) + r"\s*\()([^;]*?\);)", text)
    if not header:
        raise SystemExit(f"no header of module {top}")
    declarations = "".join(f"\n  input {name};" for name in names)
    return text[:header.start()] + header.group(1) + "".join(f"{name}, " for name in names) \
        + header.group(2) + declarations + text[header.end():]


def cut(arguments, cells):
    """copies of both netlists with each new register a free input"""
    added = new_registers_of(arguments.old, arguments.new, arguments.top, cells)
    if not added:
        raise SystemExit("the new netlist adds no register")
    names = [free_input_name(index) for index in range(len(added))]
    new_text = open(arguments.new).read()
    for name, free in zip(added, names):
        instance = re.search(r"\n[^\n;]*\\" + re.escape(name) + r"\s*\((.*?)\);", new_text, re.S)
        if not instance:
            raise SystemExit(f"{name} not found in {arguments.new}")
        output = re.search(r"\.Q\(\s*((?:\\\S+\s*)|[^)\s]+)\s*\)", instance.group(1))
        if not output:
            raise SystemExit(f"{name} has no output Q")
        new_text = new_text[:instance.start()] + f"\n  assign {output.group(1).strip()} = {free};" \
            + new_text[instance.end():]
    open(arguments.old_out, "w").write(add_inputs(open(arguments.old).read(), arguments.top, names))
    open(arguments.new_out, "w").write(add_inputs(new_text, arguments.top, names))
    for name, free in zip(added, names):
        print(f"{free}\t{name}")


def changed_registers(report_path):
    """registers whose data differ, from the equivalence report"""
    import json
    report = json.load(open(report_path))
    comparison = report.get("comparison")
    if report.get("exit_code") != 1 or not comparison or comparison.get("differences_truncated"):
        raise SystemExit(f"{report_path}: no complete list of differences (exit {report.get('exit_code')})")
    changed = set()
    for difference in comparison["differences"]:
        point = difference["candidate"]
        register, _, pin = point.rpartition(":")
        if pin != "data":
            raise SystemExit(f"{point}: the patch changes only the data of registers")
        changed.add(register)
    if not changed:
        raise SystemExit(f"{report_path} lists no difference")
    return sorted(changed)


def patch(arguments, cells):
    leaf_values = {}
    leaf_index = {}
    routed = Netlist(arguments.routed, arguments.top, cells, leaf_values, leaf_index)
    new = Netlist(arguments.new, arguments.top, cells, leaf_values, leaf_index)
    unknown = sorted({m for m, _ in new.instances.values() if m not in cells and not m.startswith("RM_IHPSG13")
                      and m != arguments.partition_module})
    if unknown:
        raise SystemExit(f"cells without Liberty: {unknown}")

    routed_registers = routed.registers()
    new_registers = new.registers()
    changed = changed_registers(arguments.differences)
    added = sorted(set(new_registers) - set(routed_registers))
    missing = [name for name in changed if name not in routed_registers or name not in new_registers]
    if missing:
        raise SystemExit(f"changed registers missing from a netlist: {missing}")

    # Functions that the routed level already carries, keyed by value and
    # support. Both netlists number their leaves in one index.
    def key_of(netlist, net):
        netlist.evaluate(net)
        return netlist.values[net], netlist.support[net]

    carried = {}
    for net in sorted(routed.driver):
        kind = routed.kind_of(net)
        if kind in ("logic", "state", "port"):
            if arguments.spare_prefix and routed.driver[net][0].startswith(arguments.spare_prefix):
                continue
            master = routed.instances[routed.driver[net][0]][0]
            if "GCLK" in cells.get(master, {"pins": {}})["pins"]:
                continue
            key = key_of(routed, net)
            carried.setdefault(key, net)
    for net, kind in routed.ports.items():
        if kind == "input":
            carried.setdefault(key_of(routed, net), net)

    # copy the cones
    cells_out = []
    new_nets = {}
    reconnect = []
    copied = set()

    def mapped(net):
        if net in new_nets:
            return new_nets[net]
        kind = new.kind_of(net)
        if kind == "constant":
            return net
        if kind == "state":
            name, pin = new.driver[net]
            if name in routed.instances and routed.instances[name][1].get(pin):
                return routed.instances[name][1][pin]
            if name in added:
                new_nets[net] = net
                return net
            raise SystemExit(f"{name}/{pin} feeds the patch but has no counterpart in the routed level")
        key = key_of(new, net)
        if key in carried:
            return carried[key]
        if kind != "logic":
            raise SystemExit(f"{net} ({kind}) has no counterpart in the routed level")
        name, pin = new.driver[net]
        new_net = f"{arguments.prefix}_n{len(new_nets)}"
        new_nets[net] = new_net
        if name not in copied:
            copied.add(name)
            master, pins = new.instances[name]
            connections = {}
            for p, n in sorted(pins.items()):
                if cells[master]["pins"].get(p) == "output":
                    continue
                connections[p] = mapped(n)
            # each output of the copied cell gets a new net
            for p, n in sorted(pins.items()):
                if cells[master]["pins"].get(p) == "output" and n not in new_nets:
                    new_nets[n] = f"{arguments.prefix}_n{len(new_nets)}"
            for p, n in sorted(pins.items()):
                if cells[master]["pins"].get(p) == "output":
                    connections[p] = new_nets[n]
            cells_out.append((f"{arguments.prefix}_{len(cells_out)}", master, connections, name))
        return new_nets[net]

    for name in changed:
        master, pins = new.instances[name]
        gate = new.clock_gate_of(pins.get("CLK", ""))
        if gate and not routed.clock_gate_of(routed.instances[name][1].get("CLK", "")):
            raise SystemExit(f"{name} is behind a clock gate in the new netlist only; the patch does not move clocks")
        reconnect.append((name, "D", mapped(pins["D"])))

    # A new register takes its clock and reset from a register of the routed
    # level that shares them in the new netlist, the one nearest in name
    # whose clock leaf and reset net have a load to spare, and joins that
    # register's scan chain.
    def common_prefix(a, b):
        length = 0
        while length < min(len(a), len(b)) and a[length] == b[length]:
            length += 1
        return length

    def spare(other):
        pins = routed.instances[other][1]
        return all(len(routed.loads[pins[p]]) < arguments.max_fanout for p in ("CLK", "RESET_B") if p in pins)

    registers_out = []
    for name in added:
        master, pins = new.instances[name]
        shared = None
        for p in ("CLK", "RESET_B"):
            if p in pins:
                others = {other for other, pin in new.loads[pins[p]] if pin == p and other in routed_registers}
                shared = others if shared is None else shared & others
        candidates = sorted(shared or [], key=lambda other: (-common_prefix(name, other), other))
        sibling = next((other for other in candidates if spare(other)), None)
        if sibling is None:
            raise SystemExit(f"{name}: no register of the routed level shares its clock and reset with room to spare")
        connections = {}
        for p, n in sorted(pins.items()):
            if cells[master]["pins"].get(p) == "output":
                connections[p] = n
                new_nets[n] = n
            elif p in ("CLK", "RESET_B"):
                connections[p] = routed.instances[sibling][1][p]
        for p, n in sorted(pins.items()):
            if p not in connections:
                connections[p] = mapped(n)
        registers_out.append((name, master, connections, sibling))

    if arguments.spare_cells:
        cells_out = rebuild_from_spares(cells_out, reconnect, registers_out, cells,
                                        arguments.spare_cells.split(","), arguments.prefix)

    # patch
    with open(arguments.patch, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {arguments.new} against {arguments.routed}\n")
        for name, master, connections, sibling in registers_out:
            pins = " ".join(f"{p}={n}" for p, n in sorted(connections.items()))
            out.write(f"register\t{name}\t{master}\t{sibling}\t{pins}\n")
        for name, master, connections, source in cells_out:
            pins = " ".join(f"{p}={n}" for p, n in sorted(connections.items()))
            out.write(f"cell\t{name}\t{master}\t{pins}\n")
        for name, pin, net in reconnect:
            out.write(f"connect\t{name}\t{pin}\t{net}\n")

    with open(arguments.report, "w") as out:
        out.write(f"registers compared      {len(new_registers)}\n")
        out.write(f"registers changed       {len(changed)}\n")
        for name in changed:
            out.write(f"  changed  {name}\n")
        out.write(f"registers added         {len(added)}\n")
        for name in added:
            out.write(f"  added    {name}\n")
        out.write(f"cells copied            {len(cells_out)}\n")
        for name, master, connections, source in cells_out:
            out.write(f"  {name:12s} {master:20s} from {source}\n")
        out.write(f"patterns                {WIDTH}\n")
    print(open(arguments.report).read(), end="")


class SpareBuilder:
    """Gates of a copied cone rebuilt from the kinds of spare gate: an output's
    Liberty function is written with inverters, two-input NAND and NOR
    gates, AND-OR and OR-AND gates and multiplexers."""

    def __init__(self, prefix, kinds, cells):
        self.prefix = prefix
        self.kinds = kinds
        self.cells = cells
        self.gates = []
        self.count = 0
        self.inverse = {}

    def kind(self, function_name):
        for master in self.kinds:
            if master.startswith(f"sg13g2_{function_name}_"):
                return master
        raise SystemExit(f"no spare kind for {function_name} among {self.kinds}")

    def gate(self, function_name, pins):
        master = self.kind(function_name)
        output = next(p for p, d in self.cells[master]["pins"].items() if d == "output")
        net = f"{self.prefix}_s{self.count}"
        self.count += 1
        self.gates.append((master, dict(pins, **{output: net})))
        return net

    def invert(self, net):
        if net not in self.inverse:
            inverted = self.gate("inv", {"A": net})
            self.inverse[net] = inverted
            self.inverse[inverted] = net
        return self.inverse[net]

    def nand(self, nets):
        if len(nets) == 1:
            return self.invert(nets[0])
        value = self.gate("nand2", {"A": nets[0], "B": nets[1]})
        for net in nets[2:]:
            value = self.gate("nand2", {"A": self.invert(value), "B": net})
        return value

    def nor(self, nets):
        if len(nets) == 1:
            return self.invert(nets[0])
        value = self.gate("nor2", {"A": nets[0], "B": nets[1]})
        for net in nets[2:]:
            value = self.gate("nor2", {"A": self.invert(value), "B": net})
        return value

    @staticmethod
    def pair_of(tree, kind):
        """the two items of a two-term AND or OR, or None"""
        if tree[0] == kind and len(tree[1]) == 2:
            return tree[1]
        return None

    def value(self, tree, inputs):
        kind = tree[0]
        if kind == "pin":
            return inputs[tree[1]]
        if kind == "const":
            raise SystemExit("a copied gate has a constant in its function")
        if kind == "not":
            return self.inverted(tree[1][0], inputs)
        if kind == "xor":
            value = self.value(tree[1][0], inputs)
            for term in tree[1][1:]:
                other = self.value(term, inputs)
                both = self.gate("nand2", {"A": value, "B": other})
                value = self.gate("nand2", {"A": self.gate("nand2", {"A": value, "B": both}),
                                            "B": self.gate("nand2", {"A": other, "B": both})})
            return value
        if kind == "or":
            selected = self.multiplexer(tree, inputs)
            if selected is not None:
                return selected
        return self.invert(self.inverted(tree, inputs))

    def multiplexer(self, tree, inputs):
        """(!S & A0) | (S & A1) as a spare multiplexer"""
        terms = self.pair_of(tree, "or")
        if terms is None or not all(self.pair_of(term, "and") for term in terms):
            return None
        first, second = (self.pair_of(term, "and") for term in terms)
        for select_index in (0, 1):
            select = first[select_index]
            if select[0] == "not" and select[1][0] in second:
                chosen = second[1 - second.index(select[1][0])]
                return self.gate("mux2", {"S": self.value(select[1][0], inputs),
                                          "A0": self.value(first[1 - select_index], inputs),
                                          "A1": self.value(chosen, inputs)})
        return None

    def inverted(self, tree, inputs):
        kind = tree[0]
        if kind == "not":
            return self.value(tree[1][0], inputs)
        if kind == "and":
            terms = tree[1]
            if len(terms) == 2:
                for index in (0, 1):
                    either = self.pair_of(terms[index], "or")
                    if either:
                        return self.gate("o21ai", {"A1": self.value(either[0], inputs),
                                                   "A2": self.value(either[1], inputs),
                                                   "B1": self.value(terms[1 - index], inputs)})
            return self.nand([self.value(term, inputs) for term in terms])
        if kind == "or":
            terms = tree[1]
            if len(terms) == 2:
                for index in (0, 1):
                    both = self.pair_of(terms[index], "and")
                    if both:
                        return self.gate("a21oi", {"A1": self.value(both[0], inputs),
                                                   "A2": self.value(both[1], inputs),
                                                   "B1": self.value(terms[1 - index], inputs)})
            return self.nor([self.value(term, inputs) for term in terms])
        return self.invert(self.value(tree, inputs))


def rebuild_from_spares(cells_out, reconnect, registers_out, cells, kinds, prefix):
    """the copied cells rebuilt from spare kinds; each copied output net is
    replaced by the net that carries its function"""
    builder = SpareBuilder(prefix, kinds, cells)
    alias = {}
    for name, master, connections, source in cells_out:
        if master in kinds:
            builder.gates.append((master, dict(connections)))
            continue
        inputs = {p: n for p, n in connections.items() if cells[master]["pins"].get(p) != "output"}
        for pin, function in cells[master]["functions"].items():
            alias[connections[pin]] = builder.value(function.tree, inputs)

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    rebuilt = []
    for master, connections in builder.gates:
        rebuilt.append((f"{prefix}_{len(rebuilt)}", master, {p: resolve(n) for p, n in connections.items()}, "spares"))
    reconnect[:] = [(name, pin, resolve(net)) for name, pin, net in reconnect]
    for index, (name, master, connections, sibling) in enumerate(registers_out):
        registers_out[index] = (name, master, {p: resolve(n) for p, n in connections.items()}, sibling)
    return rebuilt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True, help="RTL file of the partition, for its outputs")
    parser.add_argument("--partition-module", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    cut_command = commands.add_parser("cut")
    cut_command.add_argument("--old", required=True, help="old synthesized netlist")
    cut_command.add_argument("--new", required=True, help="new synthesized netlist")
    cut_command.add_argument("--old-out", required=True)
    cut_command.add_argument("--new-out", required=True)
    patch_command = commands.add_parser("patch")
    patch_command.add_argument("--routed", required=True, help="netlist of the routed level")
    patch_command.add_argument("--new", required=True, help="new synthesized netlist")
    patch_command.add_argument("--differences", required=True, help="report of the equivalence run")
    patch_command.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    patch_command.add_argument("--patch", required=True)
    patch_command.add_argument("--report", required=True)
    patch_command.add_argument("--max-fanout", type=int, default=8, help="the library's fanout limit")
    patch_command.add_argument("--spare-cells", default="", help="kinds of spare gate, comma separated")
    patch_command.add_argument("--spare-prefix", default="", help="name prefix of the spare cells")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    read_partition_outputs(arguments.partition, arguments.partition_module)
    if arguments.command == "cut":
        cut(arguments, cells)
    else:
        patch(arguments, cells)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Gate-level change of CONTROL[3] (end bins) on the routed top, in spare
gates only.

The emission-time unit's output registers keep their old data logic, and
one multiplexer each takes the clamped case. With P the valid of the last
root stage, V the voxel-inside flag it carries, H the old in-range flag, s
the sign of the bin and C the new register, the old data of out_outside is
Doo = P & ~H. Where Doo is set, the old data of the other registers is 0,
so each register selects on Doo:

    out_bin[i]                     Doo ? (C & V & ~s) : old
    hist_valid, out_histogrammed   Doo ? (C & V) : old
    out_outside                    Doo ? ~(C & V) : 0

Doo is late, so it reaches only the selects, one gate ahead of the
registers.

The new register is a copy of CONTROL[2]'s data logic with bit 3 of the
write data in place of bit 2, and CONTROL[3] is read back through the gate
that reads LIFETIME_ORIGIN[3], with the select that reads CONTROL[2]. The
nets are found by the registers that they feed or come from, and the sign
of the bin by its function over random patterns. The result is proved
against the patched RTL's netlist by sign-off's equivalence check.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import eco_cones  # noqa: E402

EMISSION = "u_triple_pipeline.u_emission"
LAST_STAGE = f"{EMISSION}.u_prompt_root.g_stage[2]"
CONTROL = "u_control_registers"
NEW_REGISTER = f"{CONTROL}.hist_clamp_ends$_DFFE_PP0P_"
NEW_OUTPUT = f"{CONTROL}.hist_clamp_ends"
SKIP = f"{CONTROL}.hist_skip_multiple"


def register(netlist, output):
    """the instance of the register whose output net is given"""
    name, pin = netlist.driver.get(output, (None, None))
    if name is None or pin != "Q":
        raise SystemExit(f"no register drives {output}")
    return name


def data_net(netlist, output):
    return netlist.instances[register(netlist, output)][1]["D"]


def bits(netlist, name, first, count):
    return [netlist.evaluate(f"{name}[{first + index}]") for index in range(count)]


def value_at(values, pattern):
    return sum(((value >> pattern) & 1) << index for index, value in enumerate(values))


def signed(value, width):
    return value - (1 << width) if value & (1 << (width - 1)) else value


def bin_sign(netlist):
    """sign of (lifetime - LIFETIME_ORIGIN) for every pattern, from the
    registers of the last root stage and the control registers"""
    lifetime_part = bits(netlist, f"{LAST_STAGE}.payload_q", 40, 14)
    root = bits(netlist, f"{LAST_STAGE}.partial_q", 0, 11)
    origin = bits(netlist, f"{CONTROL}.lifetime_origin", 0, 16)
    sign = 0
    for pattern in range(eco_cones.WIDTH):
        delay = ((value_at(root, pattern) * 350) >> 10) & 0x3FF
        lifetime = signed((signed(value_at(lifetime_part, pattern), 14) + delay) & 0xFFFF, 16)
        if lifetime - signed(value_at(origin, pattern), 16) < 0:
            sign |= 1 << pattern
    return sign


def net_with(netlist, wanted, name):
    """a net of the routed level that carries this function"""
    for net in sorted(netlist.driver):
        if netlist.kind_of(net) != "logic" or netlist.driver[net][0].startswith("spare_"):
            continue
        if netlist.evaluate(net) == wanted:
            return net
    raise SystemExit(f"no net carries {name}")


def reader_of(netlist, net, within):
    """the gate in a cone that reads the net, and its pin"""
    for name, pin in netlist.loads[net]:
        if name in within:
            return name, pin
    raise SystemExit(f"nothing in the cone reads {net}")


def cone(netlist, net, depth=12):
    found = set()
    stack = [(net, 0)]
    while stack:
        current, level = stack.pop()
        if current not in netlist.driver or level > depth:
            continue
        name, pin = netlist.driver[current]
        if name in found or netlist.kind_of(current) != "logic":
            continue
        found.add(name)
        master, pins = netlist.instances[name]
        for input_pin, input_net in pins.items():
            if netlist.cells[master]["pins"].get(input_pin) == "input":
                stack.append((input_net, level + 1))
    return found


AND_PARTNERS = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1", "C1": "C2", "C2": "C1", "A": "B", "B": "A"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--routed", required=True, help="netlist of the routed top")
    parser.add_argument("--partition", required=True, help="RTL of the partition, for its outputs")
    parser.add_argument("--spare-cells", required=True, help="kinds of spare gate, comma separated")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = eco_cones.read_liberty(arguments.liberty)
    eco_cones.read_partition_outputs(arguments.partition, "sector")
    routed = eco_cones.Netlist(arguments.routed, "coincidence_processor", cells, {}, {})
    builder = eco_cones.SpareBuilder(arguments.prefix, arguments.spare_cells.split(","), cells)
    connects = []
    report = []

    # emission-time unit
    new = NEW_OUTPUT
    voxel_inside = f"{LAST_STAGE}.payload_q[0]"
    outside_data = data_net(routed, f"{EMISSION}.out_outside")
    sign = net_with(routed, bin_sign(routed), "the sign of the bin")
    report.append(f"sign of the bin       {sign}")
    not_clamped = builder.gate("nand2", {"A": voxel_inside, "B": new})
    clamped = builder.invert(not_clamped)
    to_31 = builder.gate("nor2", {"A": not_clamped, "B": sign})
    selections = [(f"{EMISSION}.out_bin[{bit}]", to_31) for bit in range(5)]
    selections += [(f"{EMISSION}.hist_valid", clamped), (f"{EMISSION}.out_histogrammed", clamped),
                   (f"{EMISSION}.out_outside", not_clamped)]
    # out_outside's multiplexer keeps its 0 input on the spare's tie cell,
    # which leaves Doo at the fanout limit of 8.
    for output, term in selections:
        pins = {"S": outside_data, "A1": term}
        if not output.endswith("out_outside"):
            pins["A0"] = data_net(routed, output)
        connects.append((register(routed, output), "D", builder.gate("mux2", pins)))

    # The new register: CONTROL[2]'s data logic, down to the nets that
    # depend on neither CONTROL[2] nor its write data bit, copied with bit 3.
    skip_register = register(routed, SKIP)
    skip_data = routed.instances[skip_register][1]["D"]
    write_data_2 = "u_axi_lite_slave.access_wdata[2]"
    write_data_3 = "u_axi_lite_slave.access_wdata[3]"
    routed.evaluate(skip_data)
    _, skip_leaf = routed.leaf(("state", skip_register, "Q"))
    _, write_leaf = routed.leaf(("state", register(routed, write_data_2), "Q"))
    substitute = {SKIP: new, write_data_2: write_data_3}
    copies = {}

    def copy(net):
        if net in substitute:
            return substitute[net]
        if routed.kind_of(net) != "logic" or not routed.support[net] & (skip_leaf | write_leaf):
            return net
        if net not in copies:
            name, pin = routed.driver[net]
            master, pins = routed.instances[name]
            inputs = {p: copy(n) for p, n in pins.items() if cells[master]["pins"].get(p) == "input"}
            copies[net] = builder.value(cells[master]["functions"][pin].tree, inputs)
        return copies[net]

    new_data = copy(skip_data)
    skip_pins = routed.instances[skip_register][1]
    report.append(f"CONTROL[2] data logic copied: {len(copies)} gates")

    # read-back: the select that reads CONTROL[2] into access_rdata[2], and
    # the gate that reads LIFETIME_ORIGIN[3] into access_rdata[3], which
    # takes the term select & CONTROL[3] as one more product
    read_2 = cone(routed, data_net(routed, f"{CONTROL}.access_rdata[2]"))
    reader, pin = reader_of(routed, SKIP, read_2)
    select = routed.instances[reader][1][AND_PARTNERS[pin]]
    read_3 = cone(routed, data_net(routed, f"{CONTROL}.access_rdata[3]"))
    origin_reader, origin_pin = reader_of(routed, f"{CONTROL}.lifetime_origin[3]", read_3)
    master, pins = routed.instances[origin_reader]
    output_pin = next(p for p, d in cells[master]["pins"].items() if d == "output")
    function = cells[master]["functions"][output_pin].tree
    if function[0] != "not" or function[1][0][0] != "or":
        raise SystemExit(f"{origin_reader} ({master}) is no inverting AND-OR gate")
    old_output = pins[output_pin]
    widened = builder.gate("a21oi", {"A1": select, "A2": new, "B1": builder.invert(old_output)})
    for name, load_pin in routed.loads[old_output]:
        if name in read_3:
            connects.append((name, load_pin, widened))
    report.append(f"CONTROL read select   {select} (at {reader}/{pin})")
    report.append(f"LIFETIME_ORIGIN[3] read at {origin_reader} ({master}), output {old_output}")

    with open(arguments.patch, "w") as out:
        out.write(f"# Generated by eco/end_bins.py from {arguments.routed}\n")
        connections = {"CLK": skip_pins["CLK"], "RESET_B": skip_pins["RESET_B"], "D": new_data, "Q": new}
        out.write(f"register\t{NEW_REGISTER}\tsg13g2_dfrbpq_1\t{skip_register}\t"
                  + " ".join(f"{p}={n}" for p, n in sorted(connections.items())) + "\n")
        for index, (master, connections) in enumerate(builder.gates):
            out.write(f"cell\t{arguments.prefix}_{index}\t{master}\t"
                      + " ".join(f"{p}={n}" for p, n in sorted(connections.items())) + "\n")
        for name, pin, net in connects:
            out.write(f"connect\t{name}\t{pin}\t{net}\n")
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n")
        out.write(f"gates                 {len(builder.gates)}\n")
        for master in sorted({m for m, _ in builder.gates}):
            out.write(f"  {master:20s} {sum(1 for m, _ in builder.gates if m == master)}\n")
        out.write(f"pins moved            {len(connects)}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()

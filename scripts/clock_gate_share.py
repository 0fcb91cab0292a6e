#!/usr/bin/env python3
"""Registers of a netlist by the number of clock gates between their clock pin and a port."""

import argparse
import collections
import re
import sys

OUTPUTS = {"X", "Y", "GCLK", "Q", "Q_N"}
PASS_THROUGH = {"X": "A", "Y": "A", "GCLK": "CLK"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")

drivers = {}
registers = []
instances = 0
for match in instance_pattern.finditer(text):
    cell, name, body = match.groups()
    instances += 1
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    for pin, net in pins.items():
        if pin in OUTPUTS and net:
            drivers[net] = (cell, pins, pin)
    if re.match(r"sg13g2_s?dfr", cell):
        registers.append((name, pins.get("CLK", "")))
if instances == 0 or not registers:
    sys.exit(f"{arguments.netlist}: no instances or no registers found")

counts = collections.Counter()
for name, net in registers:
    gates = 0
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        cell, pins, pin = drivers[net]
        if pin not in PASS_THROUGH or PASS_THROUGH[pin] not in pins:
            break
        if "lgcp" in cell:
            gates += 1
        net = pins[PASS_THROUGH[pin]]
    counts[gates] += 1

total = len(registers)
for gates in sorted(counts):
    print(f"registers behind {gates} clock gates: {counts[gates]:6d} ({100 * counts[gates] / total:.1f}%)")
print(f"registers: {total}")

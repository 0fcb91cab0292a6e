#!/usr/bin/env python3
"""Differences between two timing models of one cell, table by table.

Each timing table of a pin is keyed by the pin, its related pin, the timing
type and sense, and the table's name, and its values are compared one by
one. The report lists every table that moved by more than the threshold,
and the tables that only one model has. Exit 1 if a model can't be read.
"""

import argparse
import re
import sys

TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint"}


def groups(text):
    """(name, argument, attributes, children) of the top group, parsed by braces"""
    tokens = re.finditer(r'([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;]*);'
                         r'|([A-Za-z_]\w*)\s*\(((?:"[^"]*"\s*,?\s*)+)\)\s*;', text, re.S)
    stack = [("root", "", {}, [])]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            stack.pop()
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        elif token.group(5):
            stack[-1][2][token.group(5)] = token.group(6)
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return stack[0]


def tables_of(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    root = groups(re.sub(r"\\\s*\n", " ", text))
    found = {}
    for library in root[3]:
        for cell in (g for g in library[3] if g[0] == "cell"):
            for pin in (g for g in cell[3] if g[0] in ("pin", "bus")):
                members = [pin] + [g for g in pin[3] if g[0] == "pin"]
                for member in members:
                    for timing in (g for g in member[3] if g[0] == "timing"):
                        attributes = timing[2]
                        for table in (g for g in timing[3] if g[0] in TABLES):
                            values = [float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", table[2].get("values", ""))]
                            key = (member[1], attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                                   attributes.get("timing_sense", ""), table[0])
                            found[key] = values
    if not found:
        raise ValueError(f"{path} holds no timing table")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threshold", type=float, default=0.001, help="ns")
    arguments = parser.parse_args()
    try:
        before = tables_of(arguments.before)
        after = tables_of(arguments.after)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    moved = []
    for key in sorted(set(before) & set(after)):
        if len(before[key]) != len(after[key]):
            moved.append((float("inf"), key))
            continue
        difference = max((abs(a - b) for a, b in zip(before[key], after[key])), default=0.0)
        if difference > arguments.threshold:
            moved.append((difference, key))
    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    for difference, key in sorted(moved, reverse=True):
        print(f"moved  {difference:8.4f} ns  {' '.join(part for part in key if part)}")
    for key in only_before:
        print(f"only in {arguments.before}: {' '.join(part for part in key if part)}")
    for key in only_after:
        print(f"only in {arguments.after}: {' '.join(part for part in key if part)}")
    largest = max((d for d, _ in moved), default=0.0)
    print(f"{len(set(before) & set(after))} tables in both, {len(moved)} moved by more than "
          f"{arguments.threshold * 1000:.0f} ps (largest {largest * 1000:.1f} ps), "
          f"{len(only_before)} only before, {len(only_after)} only after")
    return 0


if __name__ == "__main__":
    sys.exit(main())

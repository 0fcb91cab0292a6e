#!/usr/bin/env python3
"""usage: make_floorplan_cases.py SECTOR.def TOP.def OUTPUT_DIR"""

import re
import sys


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"cannot make the case: {what} not found")
    return result


def die_of(text):
    match = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.MULTILINE)
    return [int(value) for value in match.groups()]


# sector cases

def pin_on_wrong_edge(text):
    # scan_in[0] belongs on the east edge and goes to the west one
    die = die_of(text)
    return replace_once(
        text, r"(^    - scan_in\[0\] \+ NET .*\n(?:      .*\n)*?        \+ PLACED \( )\d+ (\d+ \) N ;)",
        rf"\g<1>{die[0] + 360} \g<2>", "the scan_in[0] pin")


def sram_turned(text):
    # the crystal table on the north edge turned to show its pins north
    return replace_once(
        text, r"(^    - \S+ RM_IHPSG13_1P_512x64\S* \+ FIXED \( \d+ \d+ \) )N ;",
        r"\g<1>FS ;", "the crystal table")


def cell_in_halo(text):
    # one inverter moved 5 um below the crystal table, inside its pin halo
    table = re.search(r"^    - \S+ RM_IHPSG13_1P_512x64\S* \+ FIXED \( (\d+) (\d+) \)", text, re.MULTILINE)
    x, y = int(table.group(1)) + 50000, int(table.group(2)) - 5000
    return replace_once(
        text, r"^(    - \S+ sg13g2_inv_1 \+ PLACED \( )\d+ \d+( \) \w+ ;)",
        rf"\g<1>{x} {y}\g<2>", "an inverter")


def chain_with_two_clocks(text):
    # the first flop of chain 1, on cclk, moved to sclk
    flop = re.search(r"^    - scan_in\[1\] \( PIN scan_in\[1\] \) \( (\S+) SCD \)", text, re.MULTILINE).group(1)
    clock_pin = f" ( {flop} CLK )"
    if text.count(clock_pin) != 1:
        sys.exit(f"cannot make the case: the clock pin of {flop} not found once")
    text = text.replace(clock_pin, "", 1)
    return replace_once(text, r"^(    - sclk \( PIN sclk \))", rf"\g<1>{clock_pin}", "the sclk net")


# top cases

def channel_too_wide(text):
    # sector 1 moved 5 um down, which widens the channel below sector 0 to 42.8 um
    def lower(match):
        return f"{match.group(1)}{int(match.group(2)) - 5000}{match.group(3)}"
    result, count = re.subn(r"^(    - u_sector1 sector \+ FIXED \( \d+ )(\d+)( \) N ;)", lower, text, flags=re.MULTILINE)
    if count != 1:
        sys.exit("cannot make the case: u_sector1 not found")
    return result


SECTOR_CASES = [pin_on_wrong_edge, sram_turned, cell_in_halo, chain_with_two_clocks]
TOP_CASES = [channel_too_wide]


def main(arguments):
    if len(arguments) != 3:
        sys.exit(__doc__.strip())
    sector_def, top_def, output = arguments
    for source, cases, level in ((sector_def, SECTOR_CASES, "sector"), (top_def, TOP_CASES, "coincidence_processor")):
        with open(source) as handle:
            text = handle.read()
        for case in cases:
            path = f"{output}/{level}_{case.__name__}.def"
            with open(path, "w") as handle:
                handle.write(case(text))
            print(path)


if __name__ == "__main__":
    main(sys.argv[1:])

#!/usr/bin/env python3
"""usage: make_row_floorplan_cases.py PARTITION.def PARTITION_SETTINGS.tcl TOP.def TOP_SETTINGS.tcl PARTITION.lef OUTPUT_DIR"""

import os
import re
import sys


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"cannot make the case: {what} not found")
    return result


def move_component(text, name, dx=0, dy=0, orient=None):
    def moved(match):
        return (f"{match.group(1)}{int(match.group(2)) + dx} {int(match.group(3)) + dy} ) "
                f"{orient or match.group(4)} ;")
    return replace_once(text, rf"^(    - {re.escape(name)} \S+ \+ (?:FIXED|PLACED) \( )(\d+) (\d+) \) (\w+) ;",
                        moved, name)


def pin_to_south_edge(text, name, x):
    # the pin's shapes become one Metal2 pin standing on the south edge
    return replace_once(
        text, rf"(^    - {re.escape(name)} \+ NET .*\n      \+ PORT\n)(?:        \+ LAYER .*\n)+        \+ PLACED .*\n",
        rf"\g<1>        + LAYER Metal2 ( -100 -360 ) ( 100 360 )\n        + PLACED ( {x} 360 ) N ;\n",
        f"the {name} pin")


def setting(text, name, value):
    return replace_once(text, rf"^set {name} .*$", f"set {name} {value}", f"the {name} setting")


# partition cases

def partition_pin_on_wrong_side(inputs):
    # scan_in[0] belongs on the north edge and goes to the south one
    return {"def": pin_to_south_edge(inputs["def"], "scan_in[0]", 500160)}


def partition_side_list(inputs):
    return {"settings": setting(inputs["settings"], "south_ports", "{sclk link_* scan_*}")}


def partition_odd_step(inputs):
    # 15 strap pitches, which put copies 1 and 3 half a track off the grid
    return {"settings": setting(inputs["settings"], "row_step", "1134.0")}


def partition_table_off_west_edge(inputs):
    # the crystal table 70 um east, which leaves a corridor of 140.64 um
    table = re.search(r"^    - (\S+) RM_IHPSG13_1P_512x64", inputs["def"], re.MULTILINE).group(1)
    return {"def": move_component(inputs["def"], table, dx=70000)}


# top cases

def top_sector_off_grid(inputs):
    return {"def": move_component(inputs["def"], "u_sector1", dx=240)}


def top_partition_pin_off_grid(inputs):
    # the first shape of the partition's cclk pin moved 0.24 um east
    def shifted(match):
        return (f"{match.group(1)}{float(match.group(2)) + 0.24:.3f} {match.group(3)} "
                f"{float(match.group(4)) + 0.24:.3f} {match.group(5)}")
    return {"lef": replace_once(
        inputs["lef"], r"(^  PIN cclk\n(?:(?!  END cclk).*\n)*?      LAYER Metal[24] ;\n        RECT\s+)(\S+) (\S+) (\S+) (\S+)",
        shifted, "a Metal2 or Metal4 shape of the partition's cclk pin")}


def top_channel_too_wide(inputs):
    # sector 3 moved 2.4 um (5 tracks) east, a channel of 40.2 um
    return {"def": move_component(inputs["def"], "u_sector3", dx=2400)}


def top_partition_turned(inputs):
    return {"def": move_component(inputs["def"], "u_sector2", orient="FS")}


def top_channel_setting(inputs):
    # a channel of 40 um, which no longer makes the step with the partition
    return {"settings": setting(inputs["settings"], "channel", "40.0")}


def top_pin_on_wrong_side(inputs):
    # scan_en belongs on the west edge and goes to the south one
    return {"def": pin_to_south_edge(inputs["def"], "scan_en", 1200000)}


def top_side_list(inputs):
    return {"settings": setting(inputs["settings"], "west_ports", "{scan_* test_mode triple_*}")}


def top_middle_list(inputs):
    return {"settings": setting(inputs["settings"], "middle_ports", "{cclk rst_n aclk_phase test_mode}")}


def top_band_too_tall(inputs):
    # a band 200 um taller than the one placed, so the north region shrinks
    height = float(re.search(r"^set band_height (\S+)", inputs["settings"], re.MULTILINE).group(1))
    return {"settings": setting(inputs["settings"], "band_height", f"{height + 200:.2f}")}


def top_cell_in_channel(inputs):
    # one inverter moved into the channel east of sector 0
    sector = re.search(r"^    - u_sector0 \S+ \+ FIXED \( (\d+) (\d+) \)", inputs["def"], re.MULTILINE)
    x, y = int(sector.group(1)) + 1020600 + 10080, int(sector.group(2)) + 3780 * 100
    return {"def": replace_once(inputs["def"], r"^(    - \S+ sg13g2_inv_1 \+ PLACED \( )\d+ \d+( \) )\w+ ;",
                                rf"\g<1>{x} {y}\g<2>N ;", "an inverter")}


PARTITION_CASES = [partition_pin_on_wrong_side, partition_side_list, partition_odd_step,
                   partition_table_off_west_edge]
TOP_CASES = [top_sector_off_grid, top_partition_pin_off_grid, top_channel_too_wide, top_channel_setting,
             top_partition_turned, top_pin_on_wrong_side, top_side_list, top_middle_list, top_band_too_tall,
             top_cell_in_channel]

FILE_NAMES = {"def": "place_detail.def", "settings": "settings.tcl", "lef": "sector.lef"}


def main(arguments):
    if len(arguments) != 6:
        sys.exit(__doc__.strip())
    partition_def, partition_settings, top_def, top_settings, partition_lef, output = arguments
    levels = [(PARTITION_CASES, {"def": partition_def, "settings": partition_settings}),
              (TOP_CASES, {"def": top_def, "settings": top_settings, "lef": partition_lef})]
    for cases, paths in levels:
        inputs = {}
        for kind, path in paths.items():
            with open(path) as handle:
                inputs[kind] = handle.read()
        for case in cases:
            folder = os.path.join(output, case.__name__)
            os.makedirs(folder, exist_ok=True)
            changed = case(inputs)
            for kind, path in paths.items():
                target = os.path.join(folder, FILE_NAMES[kind])
                if os.path.lexists(target):
                    os.remove(target)
                if kind in changed:
                    with open(target, "w") as handle:
                        handle.write(changed[kind])
                else:
                    os.symlink(os.path.abspath(path), target)
            print(folder)


if __name__ == "__main__":
    main(sys.argv[1:])

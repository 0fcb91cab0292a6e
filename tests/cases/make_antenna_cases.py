#!/usr/bin/env python3
"""usage: make_antenna_cases.py OUTPUT_DIR"""

import os
import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Via1": (19, 0),
    "Metal2": (10, 0),
    "Via2": (29, 0),
    "Metal3": (30, 0),
}

# end of the long Metal2 wire, in um
WIRE_END = 400.0


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


def via_stack(cell, layers, x, y, top):
    # Metal1 pad and the cuts and pads up to the named metal
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3"]
    for name in order[:order.index(top) + 1]:
        half = 0.095 if name.startswith("Via") else 0.3
        box(cell, layers[name], x - half, y - half, x + half, y + half)


def make_case(path, driver_on_metal3):
    layout = db.Layout()
    layout.dbu = 0.001
    layers = {name: layout.layer(*number) for name, number in LAYERS.items()}

    # Receiver: one transistor of 0.13 x 1.0 um, its poly taken to Metal1
    # by a contact above the channel.
    receiver = layout.create_cell("receiver")
    box(receiver, layers["Activ"], 0.0, 0.0, 2.0, 1.0)
    box(receiver, layers["GatPoly"], 0.935, -0.18, 1.065, 2.1)
    box(receiver, layers["GatPoly"], 0.8, 1.6, 1.2, 2.1)
    box(receiver, layers["Cont"], 0.91, 1.76, 1.09, 1.94)
    box(receiver, layers["Metal1"], 0.7, 1.55, 1.3, 2.15)

    # Driver: 1 um2 of diffusion with a contact to Metal1
    driver = layout.create_cell("driver")
    box(driver, layers["Activ"], 0.0, 0.0, 1.0, 1.0)
    box(driver, layers["Cont"], 0.41, 0.41, 0.59, 0.59)
    box(driver, layers["Metal1"], 0.2, 0.2, 0.8, 0.8)

    top = layout.create_cell("antenna_case")
    top.insert(db.DCellInstArray(receiver.cell_index(), db.DTrans(0.0, 0.0)))
    top.insert(db.DCellInstArray(driver.cell_index(), db.DTrans(WIRE_END - 0.5, -10.0)))

    # the long wire, from the receiver's Metal1 up to Metal2
    via_stack(top, layers, 1.0, 1.85, "Metal2")
    box(top, layers["Metal2"], 0.7, 1.7, WIRE_END + 0.3, 2.0)

    # The driver's contact at (WIRE_END, -9.5) reaches the wire's end either
    # through Metal3, so that the wire is floating while Metal2 is etched,
    # or on Metal2 alone.
    if driver_on_metal3:
        via_stack(top, layers, WIRE_END, -9.5, "Metal3")
        via_stack(top, layers, WIRE_END, 1.85, "Metal3")
        box(top, layers["Metal3"], WIRE_END - 0.15, -9.5, WIRE_END + 0.15, 1.85)
    else:
        via_stack(top, layers, WIRE_END, -9.5, "Metal2")
        box(top, layers["Metal2"], WIRE_END - 0.15, -9.5, WIRE_END + 0.15, 1.85)
        # a Metal3 strap off the net, so that every layer of the check exists
        box(top, layers["Metal3"], 0.0, 20.0, 50.0, 21.0)

    layout.write(path)
    return path


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    output = sys.argv[1]
    os.makedirs(output, exist_ok=True)
    print(make_case(os.path.join(output, "antenna_bad.gds"), True))
    print(make_case(os.path.join(output, "antenna_clean.gds"), False))


if __name__ == "__main__":
    main()

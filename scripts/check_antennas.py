#!/usr/bin/env python3
"""Antenna ratios of an SG13G2 layout, each metal judged on the wiring that exists while it is etched."""

import argparse
import re
import os
import sys
import tempfile
import time

import klayout.db as db

# layers of the kit's layer map (layer, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
NSD_BLOCK = (7, 21)
PSD = (14, 0)

# metals in the order of manufacture, each with the cut etched on top of it
STEPS = [
    ("Metal1", (8, 0), "Via1", (19, 0)),
    ("Metal2", (10, 0), "Via2", (29, 0)),
    ("Metal3", (30, 0), "Via3", (49, 0)),
    ("Metal4", (50, 0), "Via4", (66, 0)),
    ("Metal5", (67, 0), "TopVia1", (125, 0)),
    ("TopMetal1", (126, 0), "TopVia2", (133, 0)),
    ("TopMetal2", (134, 0), None, None),
]

# The kit's rules 7.1 are ratios of an area to the gate area on the same
# net. Metal is summed from Metal1 up to the layer being etched, and cuts
# from Via1 up to the cut. Ant.b and Ant.d hold for a net without
# protection, Ant.e and Ant.f for a net that is joined to at least Ant.g of
# source or drain diffusion, which a diode or any driver gives. The poly and
# contact ratios (Ant.a, Ant.c) do not depend on the metals and are left to
# the kit's deck.
METAL_LIMIT = 200.0  # Ant.b
PROTECTED_METAL_LIMIT = 20000.0  # Ant.e
VIA_LIMIT = 20.0  # Ant.d
PROTECTED_VIA_LIMIT = 500.0  # Ant.f
DIODE_AREA = 0.16  # Ant.g, um2

# The kit's deck joins every layer before it looks for diffusion, so a
# driver that only a higher metal reaches counts as protection for the
# lower metals too. Here each step joins only the layers up to its metal
# and the cut on top of it, and a gate is protected at that step only if
# diffusion is joined by then.
#
# A protected net is passed on only when the step adds at least 1% of its
# much higher limit, which keeps millions of small nets out of the sums.
# What is left out is added back as an upper bound, so a gate near its
# limit is reported rather than passed.
PROTECTED_SHARE = 0.01
EXPRESSION = """
var protected = area(diffusion) > diode_area;
var metal_ratio = area(metal) / area;
var via_ratio = area(via) / area;
skip(protected ? (metal_ratio < metal_floor && via_ratio < via_floor) : (metal_ratio == 0 && via_ratio == 0));
put('protected', protected ? 1 : 0);
put('metal', metal_ratio);
put('via', via_ratio);
put('net', net.qname)
"""


class CheckError(Exception):
    pass


class KLayoutMessages:
    """Collects what KLayout prints during a call. A faulty expression is
    only reported there, as a warning on stdout, and the call returns
    nothing."""

    def __enter__(self):
        sys.stdout.flush()
        sys.stderr.flush()
        self.saved = [os.dup(1), os.dup(2)]
        self.file = tempfile.TemporaryFile(mode="w+b")
        os.dup2(self.file.fileno(), 1)
        os.dup2(self.file.fileno(), 2)
        return self

    def __exit__(self, *exc):
        sys.stdout.flush()
        sys.stderr.flush()
        for descriptor, saved in zip((1, 2), self.saved):
            os.dup2(saved, descriptor)
            os.close(saved)
        self.file.seek(0)
        self.text = self.file.read().decode(errors="replace")
        self.file.close()
        if self.text:
            sys.stdout.write(self.text)
        return False


def cell_path(cell, point):
    # names of the cells that hold a point, from the top down
    names = []
    while True:
        inner = None
        for instance in cell.each_overlapping_inst(db.Box(point, point).enlarged(1, 1)):
            if instance.bbox().contains(point):
                inner = instance
                break
        if inner is None or inner.is_regular_array():
            if inner is not None:
                names.append(inner.cell.name)
            return "/".join(names) or cell.name
        names.append(inner.cell.name)
        point = inner.cplx_trans.inverted().trans(point)
        cell = inner.cell


def worst_of_nets(findings):
    # worst gate of each net at each step
    worst = {}
    for finding in findings:
        key = (finding["layer"], finding["net"])
        if key not in worst or finding["ratio"] > worst[key]["ratio"]:
            worst[key] = finding
    return sorted(worst.values(), key=lambda finding: -finding["ratio"])


def read_top(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"{path}: no cell {top_name}")
        return layout, top
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path}: {len(tops)} top cells, name one with --top")
    return layout, tops[0]


def check(path, top_name, threads, show_above):
    start = time.time()
    layout, top = read_top(path, top_name)
    dbu = layout.dbu
    print(f"{path}: top cell {top.name}, read in {time.time() - start:.0f} s")

    netter = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    netter.threads = threads
    netter.dss().threads = threads

    def layer(name, number):
        return netter.make_polygon_layer(layout.layer(*number), name)

    def derived(region, name):
        netter.register(region, name)
        return region

    # front end
    activ = layer("Activ", ACTIV)
    poly = layer("GatPoly", GATPOLY)
    cont = layer("Cont", CONT)
    psd = layer("pSD", PSD)
    nsd_block = layer("nSD_block", NSD_BLOCK)
    for name, region in (("Activ", activ), ("GatPoly", poly), ("Cont", cont)):
        if region.is_empty():
            raise CheckError(f"{path}: {name} is empty")
    gate = derived(poly & activ, "gate")
    field_poly = derived(poly - activ, "field_poly")
    # nSD:block takes the n+ implant away, so Activ under it without pSD
    # forms no junction.
    diffusion = derived((activ - poly) - (nsd_block - psd), "diffusion")
    gate_count = gate.count()
    if gate_count == 0:
        raise CheckError(f"{path}: no gates (GatPoly over Activ)")

    for region in (gate, field_poly, diffusion, cont):
        netter.connect(region)
    netter.connect(gate, field_poly)
    netter.connect(gate, cont)
    netter.connect(field_poly, cont)
    netter.connect(diffusion, cont)

    variables = {
        "diode_area": DIODE_AREA,
        "metal_floor": PROTECTED_METAL_LIMIT * PROTECTED_SHARE,
        "via_floor": PROTECTED_VIA_LIMIT * PROTECTED_SHARE,
    }

    # Each gate's sums over the steps so far, by the gate's box. Gates that
    # touch are one net at every step, so the box names the same merged
    # gate each time.
    metal_sums = {}
    via_sums = {}
    violations = []
    near = []
    below = cont
    highest_overall = None
    for index, (metal_name, metal_number, via_name, via_number) in enumerate(STEPS):
        step_start = time.time()
        metal = layer(metal_name, metal_number)
        via = layer(via_name, via_number) if via_name else None
        if metal.is_empty() and (via is None or via.is_empty()):
            if index == 0:
                raise CheckError(f"{path}: {metal_name} is empty")
            print(f"{metal_name}: no shapes, nothing to add")
            continue
        netter.connect(metal)
        netter.connect(below, metal)
        if via is not None:
            netter.connect(via)
            netter.connect(metal, via)
            below = via
        secondaries = {"diffusion": diffusion, "metal": metal, "via": via if via is not None else db.Region()}
        with KLayoutMessages() as messages:
            netter.extract_netlist()
            result = netter.evaluate_nets(gate, secondaries, EXPRESSION, variables)
        if messages.text.strip():
            raise CheckError(f"{metal_name}: KLayout reported a fault in the extraction or the measurement")

        # shares left out of a protected gate's sums, at most one a step
        metal_bound = variables["metal_floor"] * index
        via_bound = variables["via_floor"] * index

        measured = 0
        unprotected = 0
        highest = None
        highest_via = 0.0
        for polygon in result.each():
            measured += 1
            box = polygon.bbox()
            key = (box.left, box.bottom, box.right, box.top)
            metal_sum = metal_sums.get(key, 0.0) + polygon.property("metal")
            via_sum = via_sums.get(key, 0.0) + polygon.property("via")
            metal_sums[key] = metal_sum
            via_sums[key] = via_sum
            finding = {"net": polygon.property("net"), "center": box.center()}
            if polygon.property("protected") == 1:
                tests = ((metal_name, metal_sum + metal_bound, PROTECTED_METAL_LIMIT, "Ant.e"),
                         (via_name, via_sum + via_bound, PROTECTED_VIA_LIMIT, "Ant.f"))
            else:
                unprotected += 1
                if highest is None or metal_sum > highest[0]:
                    highest = (metal_sum, box.center())
                highest_via = max(highest_via, via_sum)
                if show_above is not None and show_above <= metal_sum <= METAL_LIMIT:
                    near.append(dict(finding, layer=metal_name, rule="near", ratio=metal_sum, limit=METAL_LIMIT))
                tests = ((metal_name, metal_sum, METAL_LIMIT, "Ant.b"),
                         (via_name, via_sum, VIA_LIMIT, "Ant.d"))
            for layer_name, ratio, limit, rule in tests:
                if layer_name and ratio > limit:
                    violations.append(dict(finding, layer=layer_name, rule=rule, ratio=ratio, limit=limit))

        # Every routed layout has cell inputs that Metal1 alone leaves open.
        if index == 0 and unprotected == 0:
            raise CheckError(f"{metal_name}: no unprotected gate found, so the measurement failed")
        print(f"{metal_name} and {via_name or 'no cut'}: {measured} gates measured, {unprotected} unprotected,"
              f" {time.time() - step_start:.0f} s")
        if highest:
            print(f"  highest unprotected: metal {highest[0]:.1f} at"
                  f" ({highest[1].x * dbu:.3f}, {highest[1].y * dbu:.3f}) in {cell_path(top, highest[1])},"
                  f" cut {highest_via:.2f}")
            if highest_overall is None or highest[0] > highest_overall[0]:
                highest_overall = (highest[0], metal_name)

    for group in (near, violations):
        for finding in worst_of_nets(group):
            center = finding["center"]
            print(f"{finding['rule']:6} {finding['layer']:9} ratio {finding['ratio']:9.1f}"
                  f" (limit {finding['limit']:.0f}) gate at ({center.x * dbu:.3f}, {center.y * dbu:.3f})"
                  f" in {cell_path(top, center)} net {finding['net']}")
    print(f"{gate_count} gates in {time.time() - start:.0f} s")

    report = worst_of_nets(violations)
    if report:
        nets = len({finding["net"] for finding in report})
        worst = report[0]
        return len(report), (f"{len(report)} violations on {nets} nets, worst {worst['ratio']:.1f}"
                             f" on {worst['layer']} ({worst['rule']})")
    return 0, f"highest unprotected metal ratio {highest_overall[0]:.1f} on {highest_overall[1]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="GDS or OASIS file")
    parser.add_argument("--top", help="top cell, if the layout has several")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--show-above", type=float, metavar="RATIO",
                        help="also list unprotected nets within the limit but above this ratio")
    parser.add_argument("--goal", type=float, metavar="RATIO",
                        help="also fail when the highest unprotected metal ratio lies above this")
    args = parser.parse_args()

    # exit 1 on a ratio over a limit, 2 when the check cannot run
    try:
        count, summary = check(args.layout, args.top, args.threads, args.show_above)
    except CheckError as error:
        print(f"antenna check failed to run: {error}")
        return 2
    except Exception as error:  # KLayout raises RuntimeError and others
        print(f"antenna check failed to run: {type(error).__name__}: {error}")
        return 2
    if count:
        print(f"FAIL: {summary}")
        return 1
    if args.goal is not None:
        highest = re.search(r"highest unprotected metal ratio ([\d.]+)", summary)
        if not highest:
            print(f"antenna check failed to run: no highest ratio in '{summary}'")
            return 2
        if float(highest.group(1)) > args.goal:
            print(f"FAIL: {summary}, above the goal of {args.goal:.0f}")
            return 1
        summary += f", goal {args.goal:.0f}"
    print(f"PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

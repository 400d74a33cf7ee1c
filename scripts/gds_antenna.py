#!/usr/bin/env python3
# ==============================================================================
# gds_antenna.py             Antenna ratios of a layout measured on its GDS
# ==============================================================================

"""Measures the antenna ratio of every gate on the merged GDS.

The sign-off antenna check reads the database's nets one at a time and sees
a macro only through its LEF. In the GDS, metal that a router short joins to
a net, and the metal and gates inside the macros, are part of the island
that charges a gate. This script extracts the GDS's connectivity layer by
layer, as the layers are made: for the check of a layer, only that layer and
those below it join shapes, and a diffusion counts only where they reach it.
For each island it compares the layer's side area (perimeter times the
technology LEF's thickness), or a cut layer's area, with the gate area, by
the technology LEF's ANTENNADIFFSIDEAREARATIO or ANTENNADIFFAREARATIO:

- an island with no diffusion joined against the table's first ratio;
- an island with diffusion against the line through the table's last two
  points, which the table follows from 0.0225 um2 of diffusion up.

It writes one row for each island over its ratio, with a point on the
island and the extent of its metal on the layer, and exits 1 if there is
any, 2 if the measurement could not be made.

    gds_antenna.py GDS TOP TECH_LEF OUT.tsv [--jobs N]
"""

import argparse
import multiprocessing
import re
import sys

# The kit's GDS layers from the bottom up, drawing and pin purposes
STACK = [
    ("li1",  [(67, 20), (67, 16)]),
    ("mcon", [(67, 44)]),
    ("met1", [(68, 20), (68, 16)]),
    ("via",  [(68, 44)]),
    ("met2", [(69, 20), (69, 16)]),
    ("via2", [(69, 44)]),
    ("met3", [(70, 20), (70, 16)]),
    ("via3", [(70, 44)]),
    ("met4", [(71, 20), (71, 16)]),
    ("via4", [(71, 44)]),
    ("met5", [(72, 20), (72, 16)]),
]
DIFF, POLY, LICON = (65, 20), (66, 20), (66, 44)

FIELDS = ("agate", "pmetal", "ametal", "adiodes", "ratio", "max_ratio")


def read_rules(path):
    """Thickness and antenna ratio table of every layer of a technology LEF."""
    rules, layer = {}, None
    with open(path) as lef:
        for line in lef:
            match = re.match(r"^LAYER\s+(\S+)", line)
            if match:
                layer = match.group(1)
                rules[layer] = {}
                continue
            if re.match(r"^END\s+\S+", line):
                layer = None
                continue
            if layer is None:
                continue
            match = re.match(r"^\s*THICKNESS\s+([\d.]+)", line)
            if match:
                rules[layer]["thickness"] = float(match.group(1))
            match = re.search(r"ANTENNADIFF(SIDE)?AREARATIO\s+PWL\s*\((.*)\)\s*;", line)
            if match:
                rules[layer]["side"] = match.group(1) is not None
                rules[layer]["pwl"] = [(float(a), float(r)) for a, r in
                                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    return rules


def limits(rule):
    """Ratio without diffusion, and the line that the table follows with it."""
    pwl = rule["pwl"]
    if len(pwl) != 4 or pwl[2][0] <= pwl[1][0]:
        raise ValueError("antenna table of unexpected form: %s" % pwl)
    slope = (pwl[3][1] - pwl[2][1]) / (pwl[3][0] - pwl[2][0])
    return pwl[0][1], pwl[2][1] - slope * pwl[2][0], slope


def parse_label(text):
    """Figures of one error label of the antenna check."""
    figures = {}
    for key in FIELDS:
        match = re.search(r"\b%s: \(?([-\d.e+]+)" % key, text)
        if match:
            figures[key] = float(match.group(1))
    if "pmetal" not in figures and "ametal" not in figures:
        match = re.search(r"\bametal_eff: ([-\d.e+]+)", text)
        if match:
            figures["ametal"] = float(match.group(1))
    for key in ("agate", "ratio", "max_ratio"):
        if key not in figures:
            raise ValueError("unparsed antenna label: %s" % text)
    return figures


def check_layer(args):
    """All islands over the ratio on one layer, as rows."""
    import klayout.db as db
    gds, top_name, rules, index = args
    name, purposes = STACK[index]
    rule = rules.get(name)
    if not rule or "pwl" not in rule or (rule["side"] and "thickness" not in rule):
        raise ValueError("the technology LEF gives no antenna rule for %s" % name)
    plain, base, slope = limits(rule)

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError("no cell %s in %s" % (top_name, gds))
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))

    def make(lds, label):
        if len(lds) == 1:
            return l2n.make_layer(layout.layer(*lds[0]), label)
        region = l2n.make_layer(layout.layer(*lds[0]), label + "_0")
        for number, ld in enumerate(lds[1:], 1):
            region = region + l2n.make_layer(layout.layer(*ld), "%s_%d" % (label, number))
        l2n.register(region, label)
        return region

    diff, poly, licon = make([DIFF], "diff"), make([POLY], "poly"), make([LICON], "licon")
    gate = poly & diff
    l2n.register(gate, "gate")
    source_drain = diff - poly
    l2n.register(source_drain, "source_drain")
    l2n.connect(gate, poly)
    l2n.connect(poly, licon)
    l2n.connect(source_drain, licon)
    below = licon
    for layer_name, layer_purposes in STACK[:index + 1]:
        region = make(layer_purposes, layer_name)
        l2n.connect(region)
        l2n.connect(below, region)
        below = region
    l2n.extract_netlist()

    if rule["side"]:
        area_factor, perimeter_factor = 0.0, rule["thickness"]
    else:
        area_factor, perimeter_factor = 1.0, 0.0
    rows = []
    checks = (("no diffusion", plain, [source_drain]),
              ("diffusion", base, [[source_drain, slope]]))
    for kind, ratio, diodes in checks:
        labels = db.Texts()
        errors = l2n.antenna_check(gate, 1.0, 0.0, below, area_factor, perimeter_factor,
                                   ratio, diodes, labels)
        count = 0
        for text in labels.each():
            figures = parse_label(text.string)
            # An island with no diffusion is judged by the first check alone
            if kind == "diffusion" and figures.get("adiodes", 0.0) == 0.0:
                continue
            count += 1
            x, y = text.x * layout.dbu, text.y * layout.dbu
            net = l2n.probe_net(below, db.DPoint(x, y))
            if net is None:
                raise ValueError("no island under the label at (%.3f, %.3f) on %s" % (x, y, name))
            extent = l2n.shapes_of_net(net, below, True).bbox().to_dtype(layout.dbu)
            rows.append((name, kind, figures["ratio"], figures["max_ratio"], figures["agate"],
                         figures.get("adiodes", 0.0), x, y,
                         extent.left, extent.bottom, extent.right, extent.top))
        if count and errors.is_empty():
            raise ValueError("labels without error shapes on %s" % name)
    return name, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("tech_lef")
    parser.add_argument("out")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    try:
        rules = read_rules(args.tech_lef)
        work = [(args.gds, args.top, rules, index) for index in range(len(STACK))]
        with multiprocessing.Pool(args.jobs) as pool:
            results = dict(pool.map(check_layer, work, chunksize=1))
    except Exception as error:  # any failure to measure fails the check
        print("gds_antenna: measurement failed: %s" % error, file=sys.stderr)
        return 2

    total = 0
    with open(args.out, "w") as out:
        out.write("# Antenna ratios over the technology LEF's limits, measured on %s\n" % args.gds)
        out.write("# layer\tdiffusion\tratio\tmax_ratio\tgate_um2\tdiffusion_um2\tx_um\ty_um"
                  "\tleft_um\tbottom_um\tright_um\ttop_um\n")
        for name, _ in STACK:
            rows = sorted(results[name], key=lambda row: -row[2] / row[3])
            total += len(rows)
            worst = ("; worst %.0f against %.0f at (%.2f, %.2f)" % (rows[0][2], rows[0][3], rows[0][6], rows[0][7])
                     if rows else "")
            print("%-5s %6d islands over%s" % (name, len(rows), worst))
            for row in rows:
                out.write("%s\t%s\t%.1f\t%.1f\t%.4f\t%.4f" % row[:6]
                          + "\t%.3f" * 6 % row[6:] + "\n")
    print("%d islands over the antenna ratio on %d layers (%s)" % (total, len(STACK), args.out))
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())

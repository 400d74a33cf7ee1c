#!/usr/bin/env python3
# =============================================================================
# wire_budget.py             Routing capacity and wire by region and unit
# =============================================================================

import argparse
import collections
import re
import sys

GCELL_UM = 6.9
LAYERS = ("met1", "met2", "met3", "met4")
DIRECTION = {"met1": "H", "met2": "V", "met3": "H", "met4": "V"}

# Share of each layer's tracks that global routing may use, as the flow's
# global routing settings give it (the rest is pin access and rails)
ADJUSTMENT = {"met1": 0.45, "met2": 0.35, "met3": 0.20, "met4": 0.15}
BUDGET_SHARE = 0.65

BUFFER_NAME = re.compile(r"^(rebuffer|split|place|input|output|wire|max_length|max_cap|hold|"
                         r"clkbuf|clkload|delaybuf|repeater|buffer|fanout|load_slew|tap|"
                         r"PHY_|FILLER|ANTENNA|reset_tree)")


def unit_of(instance):
    name = instance.replace("\\", "")
    match = re.match(r"(g_lane\[\d+\]|u_[a-z_]+)", name)
    if match:
        return match.group(1)
    return None


# -----------------------------------------------------------------------------
# DEF reading
# -----------------------------------------------------------------------------

def read_def(path, macro_sizes):
    units = 1000
    core = None
    die = None
    tracks = {}
    rows = []
    macros = []
    nets = collections.defaultdict(set)
    straps = []
    section = None
    net = None
    component = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = [value / units for value in numbers[:4]]
            elif text.startswith("ROW "):
                fields = text.split()
                x, y = int(fields[3]) / units, int(fields[4]) / units
                count, step = int(fields[7]), int(fields[11]) / units
                rows.append((x, y, x + count * step))
            elif text.startswith("TRACKS"):
                fields = text.split()
                layer = fields[-2] if fields[-1] == ";" else fields[-1]
                layer = fields[fields.index("LAYER") + 1]
                tracks.setdefault(layer, {})[fields[1]] = int(fields[6]) / units
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("END COMPONENTS"):
                section = None
            elif text.startswith("SPECIALNETS"):
                section = "special"
            elif text.startswith("END SPECIALNETS"):
                section = None
            elif text.startswith("NETS"):
                section = "nets"
            elif text.startswith("END NETS"):
                break
            elif section == "components":
                if text.startswith("- "):
                    fields = text.split()
                    component = (fields[1], fields[2])
                match = re.search(r"(FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if match and component and component[1] in macro_sizes:
                    width, height = macro_sizes[component[1]]
                    if match.group(4) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = int(match.group(2)) / units
                    y = int(match.group(3)) / units
                    macros.append((component[0], component[1], x, y, x + width, y + height))
            elif section == "special":
                for layer, width, points in re.findall(r"(met4)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)", text):
                    coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", points)
                    if len(coordinates) == 2:
                        (x1, y1), (x2, y2) = coordinates
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        straps.append((int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units,
                                       int(width) / units))
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                    text = text[len(net) + 2:]
                if net and "ROUTED" not in text and not text.startswith("NEW"):
                    for instance, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        nets[net].add(instance)
    return units, die, tracks, rows, macros, nets, straps


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_guides(path):
    guides = collections.defaultdict(list)
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if text == "(":
                continue
            if text == ")":
                net = None
                continue
            fields = text.split()
            if len(fields) == 1:
                net = fields[0]
                continue
            if net is not None and len(fields) == 5 and fields[4] in LAYERS:
                guides[net].append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
    return guides


# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

def tiers_of(macros, halo):
    rows = []
    for macro in sorted(macros, key=lambda item: item[3]):
        if rows and abs(macro[3] - rows[-1][0][3]) < 100.0:
            rows[-1].append(macro)
        else:
            rows.append([macro])
    return rows


def region_of(x, y, core, tiers, halo):
    for macro in (macro for row in tiers for macro in row):
        if macro[2] <= x < macro[4] and macro[3] <= y < macro[5]:
            return None
    bounds = [(min(m[3] for m in row), max(m[5] for m in row)) for row in tiers]
    for index, (bottom, top) in enumerate(bounds):
        if bottom <= y < top:
            west = min(m[2] for m in tiers[index])
            east = max(m[4] for m in tiers[index])
            if x < west:
                return "tier %d west" % (index + 1)
            if x >= east:
                return "tier %d east" % (index + 1)
            return "tier %d gaps" % (index + 1)
        if index + 1 < len(bounds) and top <= y < bounds[index + 1][0]:
            return "channel %d-%d" % (index + 1, index + 2)
    if y >= bounds[-1][1]:
        return "north band"
    return "south band"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Wire budget of a globally routed layout")
    parser.add_argument("def_file")
    parser.add_argument("guide_file")
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--halo", type=float, default=4.0)
    parser.add_argument("--row-height", type=float, default=2.72)
    arguments = parser.parse_args()

    sizes = read_macro_sizes(arguments.macro_lef)
    units, die, tracks, rows, macros, nets, straps = read_def(arguments.def_file, sizes)
    if not rows:
        sys.exit("wire_budget: the DEF has no rows")
    if len(macros) != 12:
        sys.exit("wire_budget: found %d macros, not 12" % len(macros))
    for layer in LAYERS:
        if layer not in tracks:
            sys.exit("wire_budget: no tracks for %s in the DEF" % layer)
    guides = read_guides(arguments.guide_file)
    if not guides:
        sys.exit("wire_budget: no guides read")

    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + arguments.row_height)
    core = (min([core[0]] + [m[2] for m in macros]), min([core[1]] + [m[3] for m in macros]),
            max([core[2]] + [m[4] for m in macros]), max([core[3]] + [m[5] for m in macros]))
    tiers = tiers_of(macros, arguments.halo)
    step = GCELL_UM
    columns = int((core[2] - core[0]) / step)
    rows = int((core[3] - core[1]) / step)

    # Capacity: tracks of each layer through each free gcell, less the met4
    # straps and the met2 tracks beside them that the via stacks take
    pitch = {layer: tracks[layer]["Y" if DIRECTION[layer] == "H" else "X"] for layer in LAYERS}
    strap_columns = collections.Counter()
    for x1, y1, x2, y2, width in straps:
        if x1 == x2:
            strap_columns[int((x1 - core[0]) / step)] += width
    label = {}
    area = collections.Counter()
    capacity = collections.defaultdict(collections.Counter)
    for column in range(columns):
        for row in range(rows):
            x = core[0] + (column + 0.5) * step
            y = core[1] + (row + 0.5) * step
            region = region_of(x, y, core, tiers, arguments.halo)
            if region is None:
                continue
            label[(column, row)] = region
            area[region] += step * step
            for layer in LAYERS:
                usable = step
                if layer == "met4":
                    usable -= strap_columns[column] + 0.6 * strap_columns[column] / 1.6
                if layer == "met2":
                    usable -= strap_columns[column]
                capacity[region][layer] += max(usable, 0.0) / pitch[layer] * step * (1.0 - ADJUSTMENT[layer])

    # Demand: guide lengths by region and layer, and by unit
    demand = collections.defaultdict(collections.Counter)
    unit_wire = collections.Counter()
    unit_nets = collections.Counter()
    gcell = int(round(step * units))
    for net, boxes in guides.items():
        owners = sorted({unit_of(instance) for instance in nets.get(net, ())
                         if instance != "PIN" and not BUFFER_NAME.match(instance)} - {None})
        if not owners:
            owners = ["buffers and pins"] if nets.get(net) else ["unknown"]
        key = owners[0] if len(owners) == 1 else " + ".join(owners[:2]) + (" + ..." if len(owners) > 2 else "")
        length = 0.0
        for x1, y1, x2, y2, layer in boxes:
            span = max(x2 - x1, y2 - y1) - gcell
            if span <= 0:
                continue
            length += span / units
            cells = int(span / gcell)
            for index in range(cells + 1):
                if x2 - x1 > y2 - y1:
                    x = x1 + (index + 0.5) * gcell
                    y = (y1 + y2) / 2
                else:
                    x = (x1 + x2) / 2
                    y = y1 + (index + 0.5) * gcell
                column = int((x / units - core[0]) / step)
                row = int((y / units - core[1]) / step)
                region = label.get((column, row), "macro edges")
                demand[region][layer] += span / units / (cells + 1)
        unit_wire[key] += length
        unit_nets[key] += 1

    # Report
    print("Routing capacity and global route wire by region (m of wire)")
    print()
    print("%-16s %9s %9s %9s %9s %7s" % ("Region", "Free mm2", "Capacity", "Budget", "Wire", "Use"))
    total_capacity = total_wire = total_area = 0.0
    for region in sorted(set(area) | set(demand)):
        region_capacity = sum(capacity[region].values()) / 1e6
        region_wire = sum(demand[region].values()) / 1e6
        total_capacity += region_capacity
        total_wire += region_wire
        total_area += area[region] / 1e6
        use = "%6.0f%%" % (100 * region_wire / region_capacity) if region_capacity else "      -"
        print("%-16s %9.3f %9.3f %9.3f %9.3f %s" % (region, area[region] / 1e6, region_capacity,
                                                    BUDGET_SHARE * region_capacity, region_wire, use))
    print("%-16s %9.3f %9.3f %9.3f %9.3f %6.0f%%" % ("total", total_area, total_capacity,
                                                     BUDGET_SHARE * total_capacity, total_wire,
                                                     100 * total_wire / total_capacity))
    print()
    print("Global route wire by unit (nets whose logic pins lie in the units named)")
    print()
    print("%-44s %8s %9s" % ("Units", "Nets", "Wire (m)"))
    for key, length in unit_wire.most_common(24):
        print("%-44s %8d %9.3f" % (key, unit_nets[key], length / 1e6))
    print("%-44s %8d %9.3f" % ("total", sum(unit_nets.values()), sum(unit_wire.values()) / 1e6))


if __name__ == "__main__":
    main()

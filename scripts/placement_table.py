#!/usr/bin/env python3
# ==============================================================================
# placement_table.py         Pin and macro placement tables of a DEF
# ==============================================================================

import argparse
import os
import re
import sys

NUMBER = re.compile(r"-?\d+")

# Each orientation maps a point relative to the pin or macro origin
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class LayoutError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def block_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as source:
            text = source.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            if not re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                continue
            match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not match:
                raise LayoutError(f"{path}: macro {name} has no SIZE")
            sizes[name] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        raise LayoutError(f"no CLASS BLOCK macro in {' '.join(lef_paths)}")
    return sizes


def point(words, index, where):
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"] \
            or not all(NUMBER.fullmatch(word) for word in words[index + 1:index + 3]):
        raise LayoutError(f"{where}: no point at '{' '.join(words[index:index + 4])}'")
    return int(words[index + 1]), int(words[index + 2])


def parse_pin(words, where):
    name = words[1].replace("\\", "")
    pin = {"name": name, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT" or (word == "LAYER" and port is None) \
                or (word in ("PLACED", "FIXED", "COVER") and port is None):
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        if word == "LAYER":
            layer = words[index + 1]
            index += 2
            while words[index] != "(":
                index += 2 if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
            lower = point(words, index, where)
            upper = point(words, index + 4, where)
            port["shapes"].append((layer, lower + upper))
            index += 8
            continue
        if word == "POLYGON":
            raise LayoutError(f"{where}: pin {name} has a polygon, which the table cannot give")
        if word in ("PLACED", "FIXED", "COVER"):
            x, y = point(words, index + 1, where)
            orientation = words[index + 5]
            if orientation not in ORIENTATIONS:
                raise LayoutError(f"{where}: pin {name} has orientation {orientation}")
            port["place"] = (x, y, orientation, word)
            index += 6
            continue
        index += 1
    return pin


def parse_component(words, masters, where):
    if words[2] not in masters:
        return None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            x, y = point(words, index + 1, where)
            orientation = words[index + 5]
            if orientation not in ORIENTATIONS:
                raise LayoutError(f"{where}: {words[1]} has orientation {orientation}")
            return {"name": words[1].replace("\\", ""), "master": words[2],
                    "place": (x, y, orientation, word)}
    raise LayoutError(f"{where}: macro {words[1]} is not placed")


def read_layout(path, masters):
    layout = {"units": None, "die": None, "pins": [], "macros": []}
    found = set()
    section = None
    statement = []
    start = 0

    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            # Header
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    corners = [int(word) for word in words if NUMBER.fullmatch(word)]
                    xs, ys = corners[0::2], corners[1::2]
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("PINS", "COMPONENTS"):
                    section = words[0]
                    found.add(section)
                elif words[:2] == ["END", "DESIGN"]:
                    found.add("END DESIGN")
                    break
                elif words[0] in ("NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS",
                                  "FILLS", "SCANCHAINS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                                  "STYLES", "SLOTS", "PINPROPERTIES"):
                    section = words[0]
                continue

            if words[0] == "END" and words[1:2] == [section]:
                if statement:
                    raise LayoutError(f"{path}:{start}: statement without its closing ';'")
                section = None
                continue
            if section not in ("PINS", "COMPONENTS"):
                continue

            # Statements of the pin and component sections
            if not statement:
                start = number
                if words[0] != "-":
                    raise LayoutError(f"{path}:{number}: cannot read '{line.strip()}'")
            elif words[0] == "-":
                raise LayoutError(f"{path}:{start}: statement without its closing ';'")
            statement.extend(words)
            if statement[-1] != ";" and not statement[-1].endswith(";"):
                continue
            statement[-1] = statement[-1].rstrip(";") or ";"
            statement = [word for word in statement if word != ";"]
            where = f"{path}:{start}"
            if section == "PINS":
                layout["pins"].append(parse_pin(statement, where))
            else:
                macro = parse_component(statement, masters, where)
                if macro:
                    layout["macros"].append(macro)
            statement = []

    missing = [name for name in ("PINS", "COMPONENTS", "END DESIGN") if name not in found]
    if layout["units"] is None:
        missing.insert(0, "UNITS")
    if layout["die"] is None:
        missing.insert(0, "DIEAREA")
    if missing:
        raise LayoutError(f"{path}: no {', no '.join(missing)}")
    if not layout["macros"]:
        raise LayoutError(f"{path}: no component of {', '.join(sorted(masters))}")
    return layout


# ------------------------------------------------------------------------------
# Pin geometry
# ------------------------------------------------------------------------------

def signal_pins(layout, path):
    pins = []
    die = layout["die"]
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = [(shape, port["place"]) for port in pin["ports"] for shape in port["shapes"]]
        if len(shapes) != 1:
            raise LayoutError(f"{path}: pin {pin['name']} has {len(shapes)} shapes, against one")
        if shapes[0][1] is None:
            raise LayoutError(f"{path}: pin {pin['name']} has no location")
        (layer, (x1, y1, x2, y2)), (x, y, orientation, _) = shapes[0]
        offset = ORIENTATIONS[orientation]((x1 + x2) / 2, (y1 + y2) / 2)
        width, height = (abs(x2 - x1), abs(y2 - y1))
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        centre = (x + offset[0], y + offset[1])
        distances = {"west": centre[0] - die[0], "east": die[2] - centre[0],
                     "south": centre[1] - die[1], "north": die[3] - centre[1]}
        pins.append({"name": pin["name"], "edge": min(distances, key=distances.get), "layer": layer,
                     "centre": centre, "place": (x, y), "orientation": orientation,
                     "size": (width, height)})
    if not pins:
        raise LayoutError(f"{path}: no signal pin")
    return pins


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_tables(layout, sizes, revision, path, target):
    units = layout["units"]
    decimals = max(0, len(str(units)) - 1)

    def microns(value):
        return f"{value / units:.{decimals}f}"

    pins = signal_pins(layout, path)
    edge_order = {"north": 0, "west": 1, "south": 2, "east": 3}
    pins.sort(key=lambda pin: (edge_order[pin["edge"]],
                               pin["centre"][0] if pin["edge"] in ("north", "south") else pin["centre"][1]))
    counts = {edge: sum(1 for pin in pins if pin["edge"] == edge) for edge in edge_order}
    die = layout["die"]
    label = revision.upper()

    lines = [
        f".. Generated by scripts/placement_table.py through make REV={revision} placement-table",
        f".. from the final DEF of revision {label}. Edit the layout, not this file.",
        "",
        f"The die of revision {label} spans ({microns(die[0])}, {microns(die[1])}) to "
        f"({microns(die[2])}, {microns(die[3])}) um.",
        f"Its {len(pins)} signal pins are listed below, the north edge from west to east",
        "and the west edge from south to north. The centre is that of the pin shape,",
        "and the location and orientation are those of the DEF, all in um.",
    ]
    others = [f"{counts[edge]} on the {edge} edge" for edge in ("south", "east") if counts[edge]]
    if others:
        lines.append(f"Note that {' and '.join(others)} are listed last.")
    lines.append("")

    rows = []
    for pin in pins:
        rows.append([f"``{pin['name']}``", pin["edge"], pin["layer"],
                     microns(pin["centre"][0]), microns(pin["centre"][1]),
                     microns(pin["place"][0]), microns(pin["place"][1]), pin["orientation"],
                     f"{microns(pin['size'][0])} x {microns(pin['size'][1])}"])
    lines += table(["Pin", "Edge", "Layer", "Centre x", "Centre y", "DEF x", "DEF y", "Orient", "Shape"],
                   rows)

    lines += ["", f"The {len(layout['macros'])} SRAM macros of revision {label} are listed below. The",
              "origin is the DEF location, the lower left corner of the placed macro, and the",
              "size is taken after the orientation, all in um.", ""]
    rows = []
    for macro in sorted(layout["macros"], key=lambda macro: natural_key(macro["name"])):
        x, y, orientation, _ = macro["place"]
        width, height = sizes[macro["master"]]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        rows.append([f"``{macro['name']}``", macro["master"], orientation,
                     microns(x), microns(y), f"{width:.{decimals}f} x {height:.{decimals}f}"])
    lines += table(["Instance", "Macro", "Orient", "Origin x", "Origin y", "Size"], rows)

    target.write("\n".join(lines) + "\n")
    return len(pins), len(layout["macros"])


def main():
    parser = argparse.ArgumentParser(description="Write the pin and macro placement of a DEF as RST tables.")
    parser.add_argument("final_def", metavar="FINAL_DEF")
    parser.add_argument("output", metavar="RST")
    parser.add_argument("--revision", required=True, choices=["a", "b"])
    parser.add_argument("--macro-lef", nargs="+", required=True, metavar="LEF",
                        help="LEF files whose CLASS BLOCK macros are listed")
    arguments = parser.parse_args()

    # Written beside the target and renamed at the end, so that a failed run
    # leaves the committed table as it was
    partial = arguments.output + ".partial"
    try:
        sizes = block_sizes(arguments.macro_lef)
        layout = read_layout(arguments.final_def, set(sizes))
        with open(partial, "w") as target:
            pins, macros = write_tables(layout, sizes, arguments.revision, arguments.final_def, target)
    except (LayoutError, OSError, IndexError, ValueError) as error:
        if os.path.exists(partial):
            os.remove(partial)
        raise SystemExit(f"placement_table: FAIL {error}")

    os.replace(partial, arguments.output)
    print(f"placement_table: {arguments.output}: {pins} pins, {macros} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# floorplan_view.py          Pins and SRAM placement of a final DEF
# ==============================================================================

import argparse
import os
import re
import sys

from placement_table import LayoutError, read_layout

HEADER = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN",
          "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
            "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "BEGINEXT"}


def block_masters(lef_paths):
    masters = set()
    for path in lef_paths:
        with open(path) as source:
            text = source.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                masters.add(name)
    return masters


def write_view(source, target, masters):
    found = set()
    section = None
    statement = []
    components = []

    for line in source:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue

        # Inside a section
        if section is not None:
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "COMPONENTS":
                    target.write(f"COMPONENTS {len(components)} ;\n")
                    target.writelines(components)
                if section in ("PROPERTYDEFINITIONS", "COMPONENTS", "PINS"):
                    target.write(line)
                section = None
            elif section in ("PROPERTYDEFINITIONS", "PINS"):
                target.write(line)
            elif section == "COMPONENTS":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    head = statement[0].split(None, 3)
                    if len(head) > 2 and head[0] == "-" and head[2] in masters:
                        components.extend(statement)
                    statement = []
            continue

        # Statements between sections, possibly over several lines
        if statement:
            statement.append(line)
            if line.rstrip().endswith(";"):
                if statement[0].split()[0] in HEADER:
                    target.writelines(statement)
                statement = []
            continue

        keyword = words[0]
        if keyword == "END" and len(words) > 1 and words[1] == "DESIGN":
            target.write(line)
            found.add("END DESIGN")
            break
        if keyword in SECTIONS:
            section = keyword
            found.add(keyword)
            if keyword in ("PROPERTYDEFINITIONS", "PINS"):
                target.write(line)
            continue
        if keyword in HEADER:
            found.add(keyword)
        statement = [line]
        if line.rstrip().endswith(";"):
            if keyword in HEADER:
                target.write(line)
            statement = []

    return found, len(components)


def lost_placement(source, view):
    problems = []
    if (view["units"], view["die"]) != (source["units"], source["die"]):
        problems.append("units or die area differ")

    pins = {pin["name"]: pin for pin in view["pins"]}
    for pin in source["pins"]:
        copy = pins.pop(pin["name"], None)
        if copy is None:
            problems.append(f"pin {pin['name']} is missing")
        elif copy != pin:
            problems.append(f"pin {pin['name']} differs from the layout")
        elif not pin["ports"] or not all(port["shapes"] and port["place"] for port in pin["ports"]):
            problems.append(f"pin {pin['name']} has no layer shape or no location")
    problems += [f"pin {name} is not in the layout" for name in pins]

    macros = {macro["name"]: macro for macro in view["macros"]}
    for macro in source["macros"]:
        if macros.pop(macro["name"], None) != macro:
            problems.append(f"macro {macro['name']} is missing or differs from the layout")
    problems += [f"macro {name} is not in the layout" for name in macros]
    return problems


def main():
    parser = argparse.ArgumentParser(
        description="Write the floorplan DEF of a layout: die area, every pin and the placed SRAM macros.")
    parser.add_argument("final_def", metavar="FINAL_DEF")
    parser.add_argument("output", metavar="FLOORPLAN_DEF")
    parser.add_argument("--macro-lef", nargs="+", required=True, metavar="LEF",
                        help="LEF files whose CLASS BLOCK macros are kept")
    arguments = parser.parse_args()

    masters = block_masters(arguments.macro_lef)
    if not masters:
        raise SystemExit(f"floorplan_view: no CLASS BLOCK macro in {' '.join(arguments.macro_lef)}")

    # Written beside the target and renamed at the end, so that a failed
    # run leaves no partial view behind
    partial = arguments.output + ".partial"
    with open(arguments.final_def) as source, open(partial, "w") as target:
        found, macros = write_view(source, target, masters)

    missing = [name for name in ("DIEAREA", "COMPONENTS", "PINS", "END DESIGN") if name not in found]
    if missing or macros == 0:
        os.remove(partial)
        if missing:
            reason = "no " + ", no ".join(missing)
        else:
            reason = f"no component of {', '.join(sorted(masters))}"
        raise SystemExit(f"floorplan_view: {arguments.final_def}: {reason}")

    # Read back, so that every pin keeps its layer shapes and location and
    # every macro its origin and orientation
    try:
        problems = lost_placement(read_layout(arguments.final_def, masters), read_layout(partial, masters))
    except (LayoutError, IndexError, ValueError) as error:
        problems = [str(error)]
    if problems:
        os.remove(partial)
        for problem in problems:
            print(f"floorplan_view: FAIL {problem}")
        raise SystemExit(f"floorplan_view: {arguments.final_def}: {len(problems)} placement faults, no view written")

    os.replace(partial, arguments.output)
    print(f"floorplan_view: {arguments.output}: {macros} macros, every pin and macro as in the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py         Placed layout against floorplan and scan targets
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

OUTLINE_RATIO      = 2.2
RATIO_TOLERANCE    = 0.01
UTILIZATION_PCT    = {"a": 50.0, "b": 58.0}
UTILIZATION_SPREAD = {"a": 2.0, "b": 3.0}
REVISION_B_WIDTH   = 0.95
PIN_LINE           = 0.95
TIER_GAP_UM        = 20.0
CHANNEL_UM         = (40.0, 70.0)
GRID_SLACK_UM      = 0.5
SCAN_CHAINS        = 16
PCLK_CHAIN         = 15
CHAIN_BALANCE      = 0.05
SIGNAL_LAYERS      = {"met1", "met2", "met3", "met4"}

PIXEL_SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
HIST_SRAM  = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Tiers from south to north, with the bank count of each kind and the DEF
# orientation that turns port 0 (the south face in the LEF) to its channel.
# The two histogram tiers face the channel between them, and the pixel-store
# tier faces channel 2-3 with port 0 and the north band with port 1.
TIERS = [
    {HIST_SRAM: (4, "FS")},
    {HIST_SRAM: (4, "N")},
    {PIXEL_SRAM: (4, "N")},
]

# The first stage of a bit or reset synchronizer must not end a chain
SYNCHRONIZER_FIRST_STAGE = re.compile(r"\.stage\[0\]")

BUFFER = re.compile(r"__(buf|bufbuf|bufinv|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv\w*)_\d+$")
FLOP   = re.compile(r"__(s?e?df\w*)_\d+$")
GATE   = re.compile(r"__s?dlclkp_\d+$")


def north_pins():
    pins = [f"hit_data[{bit}]" for bit in range(48)]
    pins += ["hit_valid", "hit_ready", "hist_ready", "hist_valid"]
    pins += [f"hist_data[{bit}]" for bit in range(32)]
    pins += ["event_ready", "event_valid"]
    pins += [f"event_data[{bit}]" for bit in range(64)]
    return pins


def west_pins():
    pins = ["clk", "rst_n", "t0", "pclk", "presetn", "apb_sel", "apb_enable", "apb_write"]
    pins += [f"apb_addr[{bit}]" for bit in range(12)]
    pins += [f"apb_wdata[{bit}]" for bit in range(32)]
    pins += [f"apb_rdata[{bit}]" for bit in range(32)]
    pins += ["apb_ready", "apb_slverr", "scan_en", "scan_mode"]
    pins += [f"scan_in[{bit}]" for bit in range(SCAN_CHAINS)]
    pins += [f"scan_out[{bit}]" for bit in range(SCAN_CHAINS)]
    return pins


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.directions = {}


def read_lef(paths):
    masters = {}
    via_layers = {}
    for path in paths:
        master = None
        pin = None
        via = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if master is None:
                    if words[0] == "MACRO":
                        master = Master(words[1])
                        masters[master.name] = master
                    elif words[0] == "VIA" and len(words) > 1:
                        via = words[1]
                        via_layers[via] = set()
                    elif words[0] == "LAYER" and via is not None:
                        via_layers[via].add(words[1])
                    elif words[0] == "END" and len(words) > 1 and words[1] == via:
                        via = None
                    continue
                if words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:])
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master.directions[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters, via_layers


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def statements(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def numbers(words):
    return [int(word) for word in words if re.fullmatch(r"-?\d+", word)]


class Design:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        self.path = path

        match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        self.units = int(match.group(1)) if match else 1000
        scale = 1.0 / self.units

        match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not match:
            raise SystemExit(f"{path}: no DIEAREA")
        self.die = tuple(int(value) * scale for value in match.groups())

        self.rows = []
        pattern = r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
        for match in re.finditer(pattern, text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x * scale, y * scale, (x + count_x * step_x) * scale))

        self.via_layers = {}
        for words in statements(text, "VIAS"):
            if words[0] != "-":
                continue
            layers = set()
            for index, word in enumerate(words):
                if word in ("RECT", "POLYGON"):
                    layers.add(words[index + 1])
                elif word == "+LAYERS" or (word == "LAYERS" and words[index - 1] == "+"):
                    layers.update(words[index + 1:index + 4])
            self.via_layers[words[1]] = layers

        self.components = {}
        for words in statements(text, "COMPONENTS"):
            if words[0] != "-":
                continue
            component = {"master": words[2], "placed": False, "x": 0.0, "y": 0.0, "orient": "N", "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    component["placed"] = True
                    component["x"] = int(words[index + 2]) * scale
                    component["y"] = int(words[index + 3]) * scale
                    component["orient"] = words[index + 5]
                elif word == "HALO":
                    values = numbers(words[index + 1:index + 6])
                    component["halo"] = tuple(value * scale for value in values[:4])
            self.components[unescape(words[1])] = component

        self.pins = {}
        for words in statements(text, "PINS"):
            if words[0] != "-":
                continue
            pin = {"net": None, "direction": "", "use": "SIGNAL", "placed": False, "x": 0.0, "y": 0.0, "orient": "N", "shapes": []}
            for index, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "NET":
                    pin["net"] = unescape(words[index + 1])
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "LAYER":
                    corners = numbers(words[index + 2:index + 12])[:4]
                    pin["shapes"].append((words[index + 1], tuple(value * scale for value in corners)))
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["placed"] = True
                    pin["x"] = int(words[index + 2]) * scale
                    pin["y"] = int(words[index + 3]) * scale
                    pin["orient"] = words[index + 5]
            self.pins[unescape(words[1])] = pin

        self.nets = {}
        self.wire_layers = defaultdict(set)
        self.wire_vias = defaultdict(set)
        for words in statements(text, "NETS"):
            if words[0] != "-":
                continue
            name = unescape(words[1])
            terminals = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                terminals.append((unescape(words[index + 1]), unescape(words[index + 2])))
                index += 4
            self.nets[name] = terminals
            wiring = False
            for position in range(index, len(words)):
                word = words[position]
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                    wiring = True
                    self.wire_layers[name].add(words[position + 1])
                elif word == "+" and position + 1 < len(words) and words[position + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    wiring = False
                elif wiring and words[position - 1] == ")" and re.fullmatch(r"[A-Za-z]\S*", word) and word not in ("NEW", "MASK", "RECT", "VIRTUAL"):
                    self.wire_vias[name].add(word)


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def outline(component, master):
    width, height = master.width, master.height
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def grow(rect, halo):
    left, bottom, right, top = halo
    return (rect[0] - left, rect[1] - bottom, rect[2] + right, rect[3] + top)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_outline(pin):
    xs = []
    ys = []
    for layer, rect in pin["shapes"]:
        xs += [pin["x"] + rect[0], pin["x"] + rect[2]]
        ys += [pin["y"] + rect[1], pin["y"] + rect[3]]
    if not xs:
        return (pin["x"], pin["y"], pin["x"], pin["y"])
    return (min(xs), min(ys), max(xs), max(ys))


def edge_of(rect, die):
    distances = {
        "west": rect[0] - die[0],
        "east": die[2] - rect[2],
        "south": rect[1] - die[1],
        "north": die[3] - rect[3],
    }
    return min(distances, key=distances.get)


# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

SETTINGS = ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_PLACE_HALO")


def read_settings(config, revision):
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as printer:
        printer.write("print-settings:\n")
        for name in SETTINGS:
            printer.write(f"\t@echo '{name}=$({name})'\n")
    command = ["make", "-s", "--no-print-directory", "-f", config, "-f", printer.name,
               "print-settings", f"REV={revision}"]
    result = subprocess.run(command, capture_output=True, text=True)
    os.unlink(printer.name)
    if result.returncode != 0:
        raise SystemExit(f"{config}: make could not read the settings\n{result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        if name in SETTINGS:
            values[name] = value.strip()
    return values


# ------------------------------------------------------------------------------
# Netlist view for scan
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.loads = defaultdict(list)
        self.driver = {}
        self.output_net = defaultdict(dict)
        self.input_net = defaultdict(dict)
        for net, terminals in design.nets.items():
            for instance, pin in terminals:
                if instance == "PIN":
                    port = design.pins.get(pin, {})
                    if port.get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                component = design.components.get(instance)
                if component is None:
                    continue
                master = masters.get(component["master"])
                direction = master.directions.get(pin, "INPUT") if master else "INPUT"
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                    self.output_net[instance][pin] = net
                else:
                    self.loads[net].append((instance, pin))
                    self.input_net[instance][pin] = net

    def master(self, instance):
        return self.design.components[instance]["master"]

    def is_buffer(self, instance):
        return bool(BUFFER.search(self.master(instance)))

    def loads_through_buffers(self, net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads[current]:
                if instance != "PIN" and self.is_buffer(instance):
                    pending.extend(self.output_net[instance].values())
                else:
                    found.append((instance, pin))
        return found

    def clock_port(self, instance):
        net = self.input_net[instance].get("CLK")
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return None
            cell, pin = source
            if cell == "PIN":
                return pin
            if self.is_buffer(cell):
                net = next(iter(self.input_net[cell].values()), None)
            elif GATE.search(self.master(cell)):
                net = self.input_net[cell].get("CLK")
            else:
                return None
        return None

    def chain(self, index):
        port = self.design.pins.get(f"scan_in[{index}]")
        if port is None or port["net"] is None:
            return [], f"scan_in[{index}] is not connected"
        net = port["net"]
        flops = []
        while True:
            loads = self.loads_through_buffers(net)
            scan_loads = [instance for instance, pin in loads if instance != "PIN" and pin == "SCD"]
            reaches_end = ("PIN", f"scan_out[{index}]") in loads
            if len(scan_loads) > 1:
                return flops, f"forks after {len(flops)} flip-flops into {', '.join(scan_loads[:3])}"
            if not scan_loads:
                if reaches_end:
                    return flops, None
                return flops, f"stops after {len(flops)} flip-flops without reaching scan_out[{index}]"
            instance = scan_loads[0]
            if instance in flops:
                return flops, f"loops back to {instance}"
            flops.append(instance)
            net = self.output_net[instance].get("Q")
            if net is None:
                return flops, f"{instance} drives no net from Q"


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {text}")
        if not passed:
            self.failures += 1

    def note(self, name, text):
        print(f"NOTE  {name:<14} {text}")


def check_outline(report, design, reference, revision):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    if revision == "a":
        ratio = width / height
        passed = abs(ratio - OUTLINE_RATIO) <= RATIO_TOLERANCE * OUTLINE_RATIO
        report.result("outline", passed, f"{width:.2f} x {height:.2f} um, width {ratio:.3f} times the height (target {OUTLINE_RATIO})")
        return
    reference_width = reference.die[2] - reference.die[0]
    reference_height = reference.die[3] - reference.die[1]
    share = width / reference_width
    passed = abs(share - REVISION_B_WIDTH) <= 0.001 and abs(height - reference_height) < 0.01
    passed = passed and reference.die[0] == design.die[0] and reference.die[1] == design.die[1]
    report.result("outline", passed, f"{width:.2f} x {height:.2f} um, {100 * share:.2f}% of the revision A width of {reference_width:.2f} um at the same origin and height")


def check_utilization(report, design, masters, starting_cells, revision):
    if not design.rows:
        report.result("utilization", False, "the DEF has no rows")
        return

    # Rows are cut under and beside the macros, so the core spans both
    row_height = min(master.height for master in masters.values() if master.kind.startswith("CORE") and master.height > 0)
    spans = [(row[0], row[1], row[2], row[1] + row_height) for row in design.rows]
    spans += [outline(component, masters[component["master"]]) for component in design.components.values()
              if component["master"] in masters and masters[component["master"]].kind.startswith("BLOCK")]
    core = (min(span[0] for span in spans), min(span[1] for span in spans),
            max(span[2] for span in spans), max(span[3] for span in spans))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    macro_area = 0.0
    cell_area = 0.0
    counted = 0
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None:
            continue
        if master.kind.startswith("BLOCK"):
            macro_area += master.width * master.height
        elif master.kind == "CORE" and (starting_cells is None or name in starting_cells):
            cell_area += master.width * master.height
            counted += 1

    utilization = 100.0 * cell_area / (core_area - macro_area)
    target = UTILIZATION_PCT[revision]
    spread = UTILIZATION_SPREAD[revision]
    passed = abs(utilization - target) <= spread
    report.result("utilization", passed,
                  f"{utilization:.1f}% = {cell_area:.0f} um2 of {counted} {'synthesized ' if starting_cells is not None else ''}cells / ({core_area:.0f} um2 core - {macro_area:.0f} um2 macros), target {target:.0f} +/- {spread:.0f}")


def macro_halos(design, masters, settings):
    halo = settings.get("MACRO_PLACE_HALO", "").split()
    default = None
    if len(halo) == 2:
        default = (float(halo[0]), float(halo[1]), float(halo[0]), float(halo[1]))
    elif len(halo) == 1:
        default = (float(halo[0]),) * 4
    found = {}
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master and master.kind.startswith("BLOCK"):
            found[name] = component["halo"] or default
    return found


def check_macros(report, design, masters, settings, reference, line_x, revision):
    halos = macro_halos(design, masters, settings)
    boxes = {name: outline(design.components[name], masters[design.components[name]["master"]]) for name in halos}

    kinds = defaultdict(int)
    for name in halos:
        kinds[design.components[name]["master"]] += 1
    counts_ok = kinds.get(PIXEL_SRAM, 0) == 4 and kinds.get(HIST_SRAM, 0) == 8 and len(halos) == 12
    report.result("macro count", counts_ok, f"{kinds.get(PIXEL_SRAM, 0)} pixel-store and {kinds.get(HIST_SRAM, 0)} histogram banks of {len(halos)} macros")
    if not halos:
        return

    missing = [name for name, halo in halos.items() if halo is None or min(halo) <= 0]
    report.result("halo", not missing, "every macro has a keep-out on all sides" if not missing else f"no keep-out on {', '.join(missing[:4])}")
    if missing:
        return

    beyond = [name for name in halos if grow(boxes[name], halos[name])[2] > line_x + 1e-6]
    worst = max(grow(boxes[name], halos[name])[2] for name in halos)
    report.result("95% line", not beyond,
                  f"easternmost macro keep-out edge at {worst - design.die[0]:.2f} um, line at {line_x - design.die[0]:.2f} um"
                  + ("" if not beyond else f", beyond it: {', '.join(beyond[:4])}"))

    intruders = []
    keepouts = [(name, grow(boxes[name], halos[name])) for name in halos]
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None or not master.kind.startswith("CORE") or not component["placed"]:
            continue
        cell = outline(component, master)
        for macro, keepout in keepouts:
            if overlap(cell, keepout):
                intruders.append(f"{name} in {macro}")
                break
    report.result("keep-out", not intruders, "no cell inside a macro keep-out" if not intruders else f"{len(intruders)} cells inside, such as {', '.join(intruders[:3])}")

    # Tiers from south to north, split where the bottoms differ by more than a bank height
    ordered = sorted(halos, key=lambda name: boxes[name][1])
    tiers = []
    for name in ordered:
        if tiers and boxes[name][1] - boxes[tiers[-1][0]][1] < 0.5 * masters[PIXEL_SRAM].height:
            tiers[-1].append(name)
        else:
            tiers.append([name])
    problems = []
    if len(tiers) != len(TIERS):
        problems.append(f"{len(tiers)} tiers")
    for number, (members, plan) in enumerate(zip(tiers, TIERS), start=1):
        members.sort(key=lambda name: boxes[name][0])
        for kind, (count, orient) in plan.items():
            present = [name for name in members if design.components[name]["master"] == kind]
            if len(present) != count:
                problems.append(f"tier {number} has {len(present)} of {count} {kind}")
            wrong = [name for name in present if design.components[name]["orient"] != orient]
            if wrong:
                problems.append(f"tier {number} {', '.join(wrong)} not {orient}")
        kinds_west_to_east = [design.components[name]["master"] for name in members]
        if PIXEL_SRAM in kinds_west_to_east and HIST_SRAM in kinds_west_to_east:
            if max(i for i, kind in enumerate(kinds_west_to_east) if kind == PIXEL_SRAM) > min(i for i, kind in enumerate(kinds_west_to_east) if kind == HIST_SRAM):
                problems.append(f"tier {number} has a histogram bank west of a pixel-store bank")
        for west, east in zip(members, members[1:]):
            gap = boxes[east][0] - boxes[west][2]
            if gap < TIER_GAP_UM - GRID_SLACK_UM:
                problems.append(f"tier {number} gap {gap:.1f} um between {west} and {east}")
    for number in range(1, len(tiers)):
        channel = min(boxes[name][1] for name in tiers[number]) - max(boxes[name][3] for name in tiers[number - 1])
        if channel < CHANNEL_UM[number - 1] - GRID_SLACK_UM:
            problems.append(f"channel {number}-{number + 1} is {channel:.1f} um")
    report.result("tiers", not problems, "three tiers with the planned banks, orientations, gaps and channels" if not problems else "; ".join(problems[:6]))

    if revision == "b":
        moved = []
        for name in halos:
            start = reference.components.get(name)
            now = design.components[name]
            if start is None or (start["x"], start["y"], start["orient"]) != (now["x"], now["y"], now["orient"]):
                moved.append(name)
        report.result("macros kept", not moved, "every macro at its revision A place" if not moved else f"moved: {', '.join(moved[:4])}")


def check_pins(report, design, line_x):
    north = north_pins()
    west = west_pins()
    expected = set(north) | set(west)
    signals = {name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    extra = sorted(signals - expected)
    missing = [name for name in expected if name not in design.pins or not design.pins[name]["placed"]]
    report.result("pins present", not missing and not extra,
                  f"{len(expected)} signal pins placed" if not missing and not extra
                  else f"missing or unplaced: {', '.join(missing[:4])}; unexpected: {', '.join(extra[:4])}")
    if missing:
        return

    boxes = {name: pin_outline(design.pins[name]) for name in expected}
    wrong_edge = [f"{name} on {edge_of(boxes[name], design.die)}" for name in north if edge_of(boxes[name], design.die) != "north"]
    wrong_edge += [f"{name} on {edge_of(boxes[name], design.die)}" for name in west if edge_of(boxes[name], design.die) != "west"]
    report.result("pin sides", not wrong_edge, "buses on the north edge, the rest on the west, none east or south" if not wrong_edge else ", ".join(wrong_edge[:5]))

    disorder = [f"{west_pin} / {east_pin}" for west_pin, east_pin in zip(north, north[1:]) if boxes[east_pin][0] <= boxes[west_pin][0]]
    report.result("north order", not disorder, "periphery order from west to east" if not disorder else f"out of order at {', '.join(disorder[:3])}")

    beyond = [name for name in north if boxes[name][2] > line_x + 1e-6]
    eastmost = max(boxes[name][2] for name in north)
    report.result("north extent", not beyond, f"easternmost north pin ends at {eastmost - design.die[0]:.2f} um, line at {line_x - design.die[0]:.2f} um"
                  + ("" if not beyond else f", beyond it: {', '.join(beyond[:4])}"))

    layers = sorted({layer for name in expected for layer, rect in design.pins[name]["shapes"]} - SIGNAL_LAYERS)
    report.result("pin layers", not layers, "signal pins on met1 to met4" if not layers else f"pins on {', '.join(layers)}")


def check_scan(report, design, masters):
    netlist = Netlist(design, masters)
    lengths = {}
    chained = set()
    for index in range(SCAN_CHAINS):
        flops, problem = netlist.chain(index)
        if problem:
            report.result(f"chain {index}", False, problem)
            continue
        domains = defaultdict(int)
        for flop in flops:
            domains[netlist.clock_port(flop)] += 1
        wanted = "pclk" if index == PCLK_CHAIN else "clk"
        foreign = {port: count for port, count in domains.items() if port != wanted}
        last = flops[-1] if flops else ""
        problems = []
        if not flops:
            problems.append("no flip-flops")
        if foreign:
            problems.append("clocked by " + ", ".join(f"{count} on {port}" for port, count in foreign.items()))
        if SYNCHRONIZER_FIRST_STAGE.search(last):
            problems.append(f"ends on the synchronizer stage {last}")
        report.result(f"chain {index}", not problems, f"{len(flops)} flip-flops on {wanted}" if not problems else "; ".join(problems))
        lengths[index] = len(flops)
        chained.update(flops)

    core_lengths = [lengths[index] for index in range(SCAN_CHAINS) if index != PCLK_CHAIN and index in lengths]
    if len(core_lengths) == SCAN_CHAINS - 1:
        spread = (max(core_lengths) - min(core_lengths)) / max(core_lengths)
        report.result("balance", spread <= CHAIN_BALANCE,
                      f"clk chains {min(core_lengths)} to {max(core_lengths)} flip-flops, {100 * spread:.1f}% apart (at most {100 * CHAIN_BALANCE:.0f}%)")

    flops = [name for name, component in design.components.items() if FLOP.search(component["master"])]
    plain = [name for name in flops if "__sdf" not in design.components[name]["master"] and "__sedf" not in design.components[name]["master"]]
    loose = [name for name in flops if name not in chained]
    report.result("full scan", not plain and not loose,
                  f"all {len(flops)} flip-flops are scan flip-flops on a chain" if not plain and not loose
                  else f"{len(plain)} without scan, {len(loose)} on no chain, such as {', '.join((plain + loose)[:3])}")


def check_layers(report, design, settings, via_layers):
    top = settings.get("MAX_ROUTING_LAYER", "")
    bottom = settings.get("MIN_ROUTING_LAYER", "") or "met1"
    report.result("routing layers", top == "met4" and bottom == "met1", f"the flow routes signals on {bottom} to {top or 'its default top layer'}")

    routed = [name for name, layers in design.wire_layers.items() if layers]
    if not routed:
        report.note("signal wiring", "the DEF has no signal wiring yet")
        return
    layers = defaultdict(int)
    for name in routed:
        used = set(design.wire_layers[name])
        for via in design.wire_vias[name]:
            used |= design.via_layers.get(via, via_layers.get(via, set()))
        for layer in used:
            layers[layer] += 1
    above = {layer: count for layer, count in layers.items() if re.fullmatch(r"met\d+", layer) and layer not in SIGNAL_LAYERS}
    report.result("signal wiring", not above, f"{len(routed)} routed nets on met1 to met4" if not above
                  else "nets on " + ", ".join(f"{layer} ({count})" for layer, count in sorted(above.items())))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def starting_cells(path):
    names = set()
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*sky130_fd_sc_hd__\w+\s+(\\\S+|\S+)\s*\(", line)
            if match:
                names.add(unescape(match.group(1)))
    return names


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--revision", choices=("a", "b"), required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--reference", help="revision A's placed or final DEF, needed for revision B")
    parser.add_argument("--netlist", help="synthesized netlist whose cells count for the starting utilization")
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's and the SRAMs')")
    arguments = parser.parse_args()

    if arguments.revision == "b" and not arguments.reference:
        parser.error("revision B needs --reference with revision A's DEF")

    lefs = arguments.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef")
        srams = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_sram_macros", "lef")
        lefs = [os.path.join(platform, "sky130_fd_sc_hd.tlef"), os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
                os.path.join(srams, PIXEL_SRAM + ".lef"), os.path.join(srams, HIST_SRAM + ".lef")]
    masters, via_layers = read_lef(lefs)

    design = Design(arguments.def_file)
    reference = Design(arguments.reference) if arguments.reference else design
    settings = read_settings(arguments.config, arguments.revision)
    start = starting_cells(arguments.netlist) if arguments.netlist else None

    unknown = sorted({component["master"] for component in design.components.values()} - set(masters))
    if unknown:
        raise SystemExit(f"{arguments.def_file}: no LEF for {', '.join(unknown[:5])}")

    line_x = reference.die[0] + PIN_LINE * (reference.die[2] - reference.die[0])

    report = Report()
    check_outline(report, design, reference, arguments.revision)
    check_utilization(report, design, masters, start, arguments.revision)
    check_macros(report, design, masters, settings, reference, line_x, arguments.revision)
    check_pins(report, design, line_x)
    check_scan(report, design, masters)
    check_layers(report, design, settings, via_layers)

    if report.failures:
        print(f"FLOORPLAN CHECK FAILED: {report.failures} of the targets above are missed in {arguments.def_file}")
        return 1
    print(f"FLOORPLAN CHECK PASSED: {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

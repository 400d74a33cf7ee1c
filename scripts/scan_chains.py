#!/usr/bin/env python3
# =============================================================================
# scan_chains.py             Scan chain include for the shift testbench
# =============================================================================

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: scan_chains.py NETLIST CHAIN_LIST CHAIN_REPORT INCLUDE")
netlist_path, list_path, report_path, include_path = sys.argv[1:]

# -----------------------------------------------------------------------------
# Chain list
# -----------------------------------------------------------------------------

# The stitching script writes names as Tcl strings, with brackets escaped
def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")

chains = []
with open(list_path) as chain_file:
    for line in chain_file:
        if line.startswith("chain "):
            _, index, clock, length = line.split()
            if int(index) != len(chains):
                sys.exit(f"chain list: chain {index} out of order")
            chains.append({"clock": clock, "length": int(length), "flops": []})
        elif line.strip():
            chains[-1]["flops"].append(plain_name(line.strip()))

errors = []
for index, chain in enumerate(chains):
    if len(chain["flops"]) != chain["length"]:
        errors.append(f"chain {index} lists {len(chain['flops'])} flip-flops "
                      f"under a length of {chain['length']}")
    if chain["clock"] not in ("clk", "pclk"):
        errors.append(f"chain {index} is on unknown clock {chain['clock']}")

# -----------------------------------------------------------------------------
# Chain report
# -----------------------------------------------------------------------------

reported = {}
with open(report_path) as report:
    for line in report:
        fields = line.split()
        if len(fields) >= 6 and fields[0].isdigit() and fields[4] == "..":
            reported[int(fields[0])] = (fields[1], int(fields[2]),
                                        plain_name(fields[3]), plain_name(fields[5]))

if sorted(reported) != list(range(len(chains))):
    errors.append(f"report has chains {sorted(reported)}, list has {len(chains)}")
for index, chain in enumerate(chains):
    if index in reported and chain["flops"]:
        listed = (chain["clock"], chain["length"], chain["flops"][0], chain["flops"][-1])
        if reported[index] != listed:
            errors.append(f"chain {index} is {reported[index]} in the report "
                          f"and {listed} in the list")

# -----------------------------------------------------------------------------
# Flip-flops of the netlist
# -----------------------------------------------------------------------------

# Every flip-flop must be a scan flip-flop in exactly one chain. Clock gates
# and delay cells (dlclkp, sdlclkp, dly*) are left out.
instance = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\(")
scan_flops = set()
other_flops = []
with open(netlist_path) as netlist:
    for line in netlist:
        found = instance.match(line)
        if not found:
            continue
        cell, name = found.groups()
        name = name.lstrip("\\")
        kind = cell[len("sky130_fd_sc_hd__"):]
        if kind.startswith(("sdf", "sedf")):
            scan_flops.add(name)
        elif re.match(r"(e?df|dl[xr])", kind):
            other_flops.append(name)

for name in other_flops[:10]:
    errors.append(f"flip-flop {name} has no scan input")

positions = {}
for index, chain in enumerate(chains):
    for position, name in enumerate(chain["flops"]):
        if name in positions:
            errors.append(f"{name} is listed at {positions[name]} and at ({index}, {position})")
        positions[name] = (index, position)
        if name not in scan_flops:
            errors.append(f"{name} of chain {index} is not a scan flip-flop of the netlist")

unchained = sorted(scan_flops - set(positions))
for name in unchained[:10]:
    errors.append(f"scan flip-flop {name} is in no chain")
if len(unchained) > 10:
    errors.append(f"{len(unchained) - 10} more scan flip-flops are in no chain")

if errors:
    for error in errors[:40]:
        print(f"scan_chains: {error}")
    sys.exit(1)

# -----------------------------------------------------------------------------
# Include
# -----------------------------------------------------------------------------

count = len(chains)
lengths = ", ".join(str(chain["length"]) for chain in chains)
on_pclk = "".join("1" if chain["clock"] == "pclk" else "0" for chain in reversed(chains))

with open(include_path, "w") as include:
    include.write(f"localparam int CHAIN_COUNT = {count};\n")
    include.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
    include.write(f"localparam bit [CHAIN_COUNT-1:0] CHAIN_ON_PCLK = {count}'b{on_pclk};\n")
    include.write(f"localparam int FLOP_COUNT = {len(positions)};\n\n")
    include.write("task automatic check_positions();\n")
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain["flops"]):
            include.write(f"  check_flop({index}, {position}, u_dut.\\{name} .Q);\n")
    include.write("endtask\n")

print(f"scan_chains: {count} chains, {len(positions)} flip-flops, lengths {lengths}")

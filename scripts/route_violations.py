#!/usr/bin/env python3
# ==============================================================================
# route_violations.py        Router violations and open nets of a layout
# ==============================================================================

import re
import sys
from collections import Counter

if len(sys.argv) != 3:
    sys.exit("usage: route_violations.py ROUTER_REPORT ROUTE_LOG")
report_path, log_path = sys.argv[1:]

# Violations by type and layer
counts = Counter()
with open(report_path) as report:
    kind = None
    for line in report:
        match = re.match(r"violation type: (.+)", line)
        if match:
            kind = match.group(1).strip()
            continue
        match = re.search(r"bbox = .* on Layer (\S+)", line)
        if match:
            if kind is None:
                sys.exit(f"{report_path}: a box without a violation type: {line.strip()}")
            counts[(kind, match.group(1))] += 1
            kind = None
if kind is not None:
    sys.exit(f"{report_path}: the last violation has no box")

# The routing hook writes a database with open nets only after its warning
with open(log_path) as log:
    text = log.read()
if "Number of violations" not in text and "design_is_routed" not in text and "FLW-0907" not in text:
    sys.exit(f"{log_path}: no detailed routing in this log")
open_nets = "FLW-0907" in text

for (kind, layer), count in sorted(counts.items()):
    print(f"{count:8d}  {kind} on {layer}")
total = sum(counts.values())
print(f"{total} router violations, open nets: {'yes' if open_nets else 'no'}")
sys.exit(1 if total or open_nets else 0)

#!/usr/bin/env python3
# ==============================================================================
# gds_antenna_case.py        Known islands for the GDS antenna measurement
# ==============================================================================

"""Draws three gates with long met2 wires and checks what the measurement finds.

- Gate A: its met2 wire joins no diffusion, so it is over the ratio on met2.
- Gate B: a diffusion joins its wire on li1, so met2 stays under the ratio.
- Gate C: a diffusion joins its wire only through met3, so at met2 it
  counts for nothing and the gate is over the ratio on met2, while on met3
  the diffusion protects it.

    gds_antenna_case.py CHECK_SCRIPT TECH_LEF WORK_DIR

Exits 0 when exactly gates A and C are reported, on met2 alone.
"""

import os
import subprocess
import sys

import klayout.db as db


def draw(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")

    def box(ld, x1, y1, x2, y2):
        top.shapes(layout.layer(*ld)).insert(db.DBox(x1, y1, x2, y2))

    def gate_stack(x):
        box((65, 20), x, 0.0, x + 0.5, 1.5)          # diffusion
        box((66, 20), x - 0.2, 0.5, x + 0.7, 1.0)    # poly over it: 0.25 um2 of gate
        box((66, 44), x + 0.6, 0.6, x + 0.77, 0.77)  # licon on the poly
        box((67, 20), x + 0.5, 0.5, x + 1.0, 1.0)    # li1
        box((67, 44), x + 0.6, 0.6, x + 0.77, 0.77)  # mcon
        box((68, 20), x + 0.5, 0.5, x + 1.0, 1.0)    # met1
        box((68, 44), x + 0.6, 0.6, x + 0.75, 0.75)  # via
        box((69, 20), x + 0.5, 0.5, x + 0.8, 300.5)  # met2, 300 um long

    def diffusion_to_li1(x):
        box((65, 20), x, 2.0, x + 1.0, 3.0)
        box((66, 44), x + 0.2, 2.2, x + 0.37, 2.37)
        box((67, 20), x, 2.0, x + 1.0, 3.0)

    gate_stack(0.0)                                   # A

    gate_stack(10.0)                                  # B
    diffusion_to_li1(12.0)
    box((67, 20), 10.5, 0.5, 12.5, 2.5)               # li1 from the gate's stack to the diffusion

    gate_stack(20.0)                                  # C
    box((69, 44), 20.55, 300.0, 20.75, 300.2)         # via2 at the far end
    box((70, 20), 20.4, 299.9, 25.0, 300.3)           # met3 across
    box((69, 44), 24.6, 300.0, 24.8, 300.2)           # via2 down
    box((69, 20), 24.5, 2.0, 24.9, 300.3)             # a separate met2 down to the diffusion
    box((68, 44), 24.6, 2.5, 24.75, 2.65)
    box((68, 20), 24.5, 2.0, 25.0, 3.0)
    box((67, 44), 24.6, 2.5, 24.77, 2.67)
    diffusion_to_li1(24.2)
    layout.write(path)


def main():
    check, tech_lef, work = sys.argv[1:4]
    os.makedirs(work, exist_ok=True)
    gds = os.path.join(work, "case.gds")
    out = os.path.join(work, "case.tsv")
    draw(gds)
    result = subprocess.run([sys.executable, check, gds, "case", tech_lef, out, "--jobs", "2"])
    if result.returncode != 1:
        print("expected exit 1 (islands over the ratio), got %d" % result.returncode)
        return 1
    rows = [line.split("\t") for line in open(out) if not line.startswith("#")]
    found = sorted((row[0], row[1], round(float(row[6]))) for row in rows)
    expected = [("met2", "no diffusion", 0), ("met2", "no diffusion", 20)]
    if found != expected:
        print("expected %s, found %s" % (expected, found))
        return 1
    print("gates A and C over the ratio on met2, gate B protected: as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())

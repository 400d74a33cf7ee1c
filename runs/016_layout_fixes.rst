==================================================
Run 016: revision A with the sign-off faults fixed
==================================================

Runs 014 and 015 named four faults of the flow that a clean route would
keep. Revision A was laid out again from the same RTL and netlist with
all four fixed:

- The run-time SRAM LEFs close the array on met3 and met4 inside the
  supply ring. The router no longer has the gaps between the kit's
  obstructions, through which its wires touched the macros' inner metal.
- Each SRAM clock pin hangs on its register leaf behind a clkbuf_8 placed
  at the leaf's driver, so the wire to the macro no longer loads the leaf.
- The GDS merge maps the metal fill to the kit's fill datatype.
- The routing ECO keeps its database only if it has fewer violations.

Placement and the tree ran on four threads, routing on twelve.

Timing after the tree
=====================

Setup at ss_100C_1v60 after the tree and its repair, with scan flip-flops,
clock gates, derates and uncertainty, is within the specification's 5% of
the period for the first time. The worst paths are in lane 1, from the
offset register and the divider::

    from                    to                                ends  worst
    g_lane[1].u_close_lane  g_lane[1].u_close_lane               1  -0.02
    g_lane[1].u_close_lane  g_lane[1].u_close_lane.u_divider     1  -0.01

The change is not from the RTL, which is that of run 011d. The SRAM
obstructions change what routability-driven placement sees, and the
buffered SRAM clocks take the macros' wires off the register leaves, so
the placement, the tree and the repair all differ from run 011d.

Routing
=======

Global routing overflows as before, mostly on met1 and met3 along the
channels and in the band under pix0::

    met1   279329  260159  93.14%   61458
    met3   277291  233208  84.10%   26058
    Total 1117656  879844  78.72%  109561
    Tightest area (427.8, 55.2) (455.4, 82.8) um: 428% of what detailed
    routing can fill

The detailed router's eight passes ended at 18,490 violations, half of
run 013's 37,264, with 6,187 met2 shorts, 3,101 met3 shorts, 2,164 met1
shorts and 1,962 met4 shorts the largest groups. The flow's antenna repair
after detailed routing then rerouted the layout and raised the count to
over 23,000 within one round (15,668, 26,626, 23,459, 23,121, 23,700), so
the run was stopped. Antenna repair after detailed routing is left out
while the route does not close, and the layout was routed again from the
same global route.

The figures are listed below.

=====================  ==========  ==========
Figure                 Run 013     Run 016
=====================  ==========  ==========
setup WNS after tree     -0.52 ns    -0.02 ns
global route overflow   107,235     109,561
global wire length       8.28 m      8.33 m
router violations        36,516      18,483
open nets                yes         none
=====================  ==========  ==========

The routing ECO stage then ran eight passes with another seed and kept
its result (18,490 to 18,483). The violations left are 12,414 shorts,
4,963 metal spacing faults, 62 cut shorts, 10 cut spacing faults, 32 dead
ends and 2 minimum holes. Every net is connected, so the router no longer
leaves open nets, but the shorts join nets to each other.

The hand-off views of this layout took under four minutes
(``make REV=a handoff``). The timing models, from the extracted layout
with its shorts, read a worst setup slack of -3.70 ns at ss_100C_1v60 and
a worst hold slack of -0.01 ns at ff_n40C_1v95. Both are estimates on a
layout that does not close.

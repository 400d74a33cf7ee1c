====================================================
Run 038: revision A from the frozen RTL, new outline
====================================================

Revision A was built from the RTL of runs 036a and 036b, which is frozen
from this run on, with the arrangement, grid and placement density of run
037 in an outline set from the new netlist, and signed off in full. The
floorplan check then found that outline too small, and run 040 repeats
this run in run 037's outline.

Netlist and outline
===================

Synthesis gave 89,825 cells (95,945 in run 035): the lanes lost about
3,900 cells between them with the offset and fill tables gone, the
histogram gained 2,800 with a read-modify-write stage in each bank
wrapper and its own copy of the TOF edges, and the pixel store gained 650
with its second read port. The synthesized cells came to 47.2% of run
037's core less macros, so the outline was set again from them: 3202.52 by
1455.68 um for revision A (50.8% at the start, counted as the floorplan
check counts it, after the scan swap) and 3041.98 by 1455.68 um for
revision B. Equivalence of the final netlist with the RTL: equivalent
(exit 0). Scan shift: 16 chains of 819 to 820 flip-flops on clk and 76 on
pclk (12,364 in all), every chain passes.

Placement put the builder in the west strip and the west block (centre
x = 218 um), the histogram in its channel, lane 1 in the north band and
lane 0 in revision A's east strip (x = 2,952 um), which revision B does not
have. The placed density by region is in the specification, section 14.3;
no region passes 66.2%.

Results
=======

The figures at each stage are listed below against run 035, which had the
larger outline, the three mixed tiers and the wide tables.

===================================  ============  ============
Figure                               Run 035       Run 038
===================================  ============  ============
core less macros                      1.789 mm2     1.579 mm2
global wire length                     7.63 m        7.46 m
global route overflow                   74,416        77,808
global routing use of resources          n/a        71.06%
setup WNS after the tree (ss)         -0.22 ns      +0.18 ns
router violations                       32,383        33,925
after the routing ECO                   32,383        13,097
===================================  ============  ============

In an outline 11.7% smaller, overflow stayed where it was and the router
left 60% fewer violations after the ECO. The wire budget (``make budget``)
counts 7.86 m of capacity and 5.56 m of guide wire (71%, against the
budget of 65%). Channel 2-3 stands at 84% and the west strip's upper part
at 88%. The builder's own nets take 1.63 m, the lanes 0.65 and 0.56 m,
the histogram 0.50 m, the pixel store 0.43 m and the register block 0.30 m.

The router's violations by 400 by 300 um window are listed below, west to
east and north to south, from the ECO's report. They stand in the middle
of channel 2-3, under pix1 and pix2, where the builder's writes, both
lanes' second reads on port 0, the register block (centre x = 2,185 um)
and the pixel store's read registers meet, and in the middle of the
histogram channel. The builder's window at the west edge, which held
25,017 of run 035's violations, holds 359.

::

       347    172      1      6     74     59     38      0      0
         0     55   2266   3966   1601    462     15      0      0
        12     38    561   1305    540    119      0      1      0
         0      2     32    398    901    124      0      0      0
         0      0      0      0      2      0      0      0      0

Sign-off
========

The full sign-off run (configuration of commit 4ba0890) ended SIGNOFF FAIL
with 21 checks passed. The aspect goal stopped with an error, because the
locked limit divides ``width_um`` by ``height_um``, which the command does
not measure; it is listed in ``signoff/pending``. Open: routing (8,596
shorts), antennas (656 nets), DRC (3,917), LVS (298 shorts and 197 wires
at SRAM edges), setup at ss_100C_1v60 (-2.424 ns at 737 of 25,514
endpoints, -341.2 ns in all, on a register read path of the APB bridge),
clock-pin slew at tt (189 ps against 150, at builder entry registers) and
port-register skew on clk (0.550 ns against 0.5, at the histogram's pin
stage), slew (98 pins at ss, worst 5.0 ns at a pixel-store address pin) and
capacitance (14 pins). Hold (+0.10 ns), static IR drop (1.14%, with the
met4 straps at 108.56 um), power (169 mW), equivalence, crossings,
coverage (99.6% lines, 99.3% branches), mutants (28 of 30, 19 of 20) and
gate simulation pass.

Outline
=======

The floorplan check counts the synthesized instances at the sizes that
placement gives them, 837,058 um2 here, and found 53.0% of the core less
the macros, against 50 +/- 2. The outline had been derived from the
synthesized area before the scan swap and placement sizing (778,455 um2).
Run 037's outline gives 50.8% for this netlist and is the largest that the
die area goal allows, so it was taken back (run 040).

=========================================
Run 021: port registers moved to the pins
=========================================

Run 018 missed the output delay of ``hist_valid`` by 0.736 ns at
ss_100C_1v60. In run 016's layout the valid flip-flop of the histogram's
pin stage stands at (3103.6, 544.0) um, in the east strip beside the
histogram logic, and its pin is at (1068.7, 1487.8) um on the north edge.
The flip-flop also drives the pop of the skid buffer and the readout's
drain check, so placement kept it with that logic, and the 3.0 mm (Manhattan) to the
pin went through a chain of buffers. The data pins of the same stage pass,
although most of their flip-flops are also far from their pins (for
example ``hist_data[15]``: buffer at x = 2372 um, pin at x = 1372 um).

Trial
=====

A step after global placement moved every register that drives a north or
west output, or that a north or west input reaches alone, with the
repeaters between them, to the rows below its pin, and left them to the
legalizer (613 cells; the APB inputs, which pass through logic first, and
the two ready inputs were left). It was run on the RTL and netlist of run
016 through global routing.

The registers came to their pins (the histogram's valid flip-flop at
(1076.4, 1479.7) um), but the logic behind them stayed where global
placement had put it, and every net between them became long. The
figures are listed below.

========================  ==========  ==========
Figure                    Run 016     Run 021
========================  ==========  ==========
setup WNS after tree       -0.02 ns    -0.14 ns
global route overflow      109,561     153,696
global wire length          8.33 m      9.16 m
share of die over 100%      20.8%       31.5%
========================  ==========  ==========

The step was dropped. The output miss is taken up in the RTL instead
(run 022): the valid pin gets a flip-flop of its own with no load but the
pin, as the data pins have, and a copy of it serves the logic behind the
pins.

What was run and what was not
=============================

Synthesis, floorplan, placement, the tree with its repair and global
routing ran. Detailed routing and sign-off did not.

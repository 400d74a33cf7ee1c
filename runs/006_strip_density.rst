==================================================
Run 006: channels and bands held to low density
==================================================

Run 005 showed the overflow where logic filled the thin strips. In this
run the channels, the band under pix0 and the north band carried partial
blockages of 35% density during global placement, and the gaps inside
each tier soft blockages. The caps were released after global placement,
since the legalizer counts every cell under them as misplaced (the first
try stopped in legalization with 7,547 taps under a capped blockage).
Placement density was raised to 0.78, so that the west block and the east
strip could take the logic.

The densities by region after repair_design are listed below.

============  ========  =========  =======
Region        Free mm2  Cells mm2  Density
============  ========  =========  =======
west block      0.621     0.466     74.9%
north band      0.199     0.052     26.1%
channel 1-2     0.190     0.044     23.2%
channel 2-3     0.172     0.039     23.0%
east strip      0.274     0.201     73.5%
other           0.334     0.110     32.8%
============  ========  =========  =======

Both lanes now pack into the east strip and the open area east of tier 3,
and the channels keep the bank registers and the histogram pipeline.
Global routing overflow fell by more than half::

    met1   280251  215233  76.80%
    met2   291567  226900  77.82%
    met3   277290  209065  75.40%
    met4   269526  147407  54.69%
    Total 1118634  798605  71.39%   69629

The overflow by region is listed below.

============  ========  ==========  ========
Region        Overflow  Horizontal  Vertical
============  ========  ==========  ========
west block      19,976       6,289    13,687
channel 2-3     19,178      18,487       691
macro edges      9,333         370     8,963
channel 1-2      8,614       8,393       221
north band       6,138       6,105        33
east strip       1,624         169     1,455
============  ========  ==========  ========

The comparison with run 005 is listed below.

=================  ==========  ==========
Figure             Run 005     Run 006
=================  ==========  ==========
setup WNS (ns)       +0.03       -0.02
hold WNS (ns)        +0.15       +0.15
overflow           149,245      69,629
wire length (m)       8.65        7.63
cells               127,245     130,802
=================  ==========  ==========

Setup after the tree and repair stays within 20 ps, while placement alone
read -3.27 ns with ideal clocks, so the packing costs the repair more work
(2,703 setup buffers). The west block at 75% now overflows vertically, and
channel 2-3 overflows horizontally with only 23% of its area in cells,
which is traffic between lane 1 in the north-east and the west block. The
next run lets the strips take 45% so that the west block loses some of its
cells, and moves 8 um of height from channel 1-2 (62 um) to channel 2-3
(68 um). Detailed routing was not started.

=======================================
Run 012: lanes with their own fill copy
=======================================

Run 011 found the 256 fill and start-bank bits of the builder's entries
running to both lanes. This run gave each lane its own copy, written with
each pixel word, on the RTL of run 011d (offset table in the register
file). It was placed twice on the flow of run 011, once with the builder
free and once with it held in the west block.

Global routing read as follows::

    012a (builder free)  Total 1116614  949316 85.02%  158562  wire 8.99 m
    012b (builder held)  Total 1116430 1038263 93.00%  186084  wire 9.73 m

With the builder free, global placement put it in the east strip and both
lanes in the west block (builder at x = 2,880 to 3,232 um), the mirror of
run 011d, so its writes to the pixel store and its hits crossed the die.
With the builder held west, the lanes and the histogram spread along the
channels and the north band. Neither came near run 011d.

=================  =========  =========  =========
Figure             011d       012a       012b
=================  =========  =========  =========
setup WNS (ns)       -0.52      -0.11      -1.33
overflow           107,235    158,562    186,084
wire length (m)       8.28       8.99       9.73
=================  =========  =========  =========

The fill copies were taken back, and the RTL returned to commit c22df20,
whose placement (run 011d) is the best so far. The same flow rerun from a
clean build on four threads gave the same placed DEF, byte for byte, so
the placement of run 011d is the layout of revision A. Which of the fill
copies and the placement flip caused the rise was not separated.

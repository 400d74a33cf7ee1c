========================================
Run 008: builder held in the west block
========================================

The cluster builder and the hit ingress were put in an inclusive region
over the west block before the first global placement, with the caps of
run 007 on the strips and the same RTL (97,173 synthesized cells).

The builder stayed west, at 55% of the west block, and both lanes went to
the east strip and the open area east of tier 3, which reached 94%. The
densities by region after repair_design are listed below.

============  ========  =========  =======
Region        Free mm2  Cells mm2  Density
============  ========  =========  =======
west block      0.621     0.345     55.5%
north band      0.199     0.088     44.2%
channel 1-2     0.172     0.066     38.5%
channel 2-3     0.190     0.071     37.5%
east strip      0.274     0.257     94.1%
other           0.334     0.137     41.2%
============  ========  =========  =======

Global routing overflowed about as much as in run 007, now vertically in
the west block and at the macro edges as much as along the channels::

    met1   277070  285179  102.93%
    met2   291551  308600  105.85%
    met3   277335  265867   95.86%
    met4   269905  213513   79.11%
    Total 1115861 1073159   96.17%   197417

The comparison with run 007 is listed below.

=================  ==========  ==========
Figure             Run 007     Run 008
=================  ==========  ==========
setup WNS (ns)       -0.63       -1.11
hold WNS (ns)        +0.15       +0.05
overflow           206,598     197,417
wire length (m)       9.44       10.08
cells              135,565     134,947
=================  ==========  ==========

Fewer than 450 nets cross a line from north to south anywhere in the
die, so the overflow does not come from a few wide buses alone. The
demand is 96% of the adjusted track capacity over a routable area that is
only 37% of the core, since the twelve macros cover 63% of it and block
met1 to met4. The cells fill that area at 54% after repair. The next run
tests whether the outline is the cause: a larger die (3411.9 um by
1550.88 um, cells at about 44% after repair), channels of 80 um and a
west block of 550 um. Detailed routing was not started.

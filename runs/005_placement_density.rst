=============================================
Run 005: denser, routability-driven placement
=============================================

Run 002 overflowed in global routing, and its lanes and configuration
registers were spread thin. This run raised the placement density from
0.55 to 0.70 and turned routability-driven placement on, on the RTL of the
time (91,308 synthesized cells, two lanes). The outline, macros, pins and
grid were those of run 002.

The placement did not pack the units. The builder kept the west block,
lane 0 took the east strip, and lane 1 was drawn out along the whole
north band, about 2.6 mm long and 70 um high. The configuration registers,
the close queue and the histogram logic filled channel 1-2. The densities
by region are listed below.

============  ========  =========  =======
Region        Free mm2  Cells mm2  Density
============  ========  =========  =======
west block      0.621     0.377     60.6%
north band      0.199     0.114     57.3%
channel 1-2     0.190     0.113     59.7%
channel 2-3     0.172     0.063     36.8%
east strip      0.274     0.152     55.6%
other           0.334     0.093     27.9%
============  ========  =========  =======

Global routing still overflowed, and the overflow moved to where the logic
went::

    met1   279706  254928  91.14%
    met2   291567  250593  85.95%
    met3   277290  228412  82.37%
    Total 1118089  903427  80.80%   149245

The overflow by region is listed below. It is horizontal wherever logic
fills a strip: a strip 60 to 70 um high routes its own nets only along
itself, on met1 and met3, beside the routes that pass through it.

============  ========  ==========  ========
Region        Overflow  Horizontal  Vertical
============  ========  ==========  ========
channel 1-2     37,786      34,732     3,054
north band      29,082      28,311       771
channel 2-3     15,760      15,124       636
west block      11,741       2,189     9,552
macro edges     14,662       2,849    11,813
east strip         816          97       719
============  ========  ==========  ========

The comparison with run 002 is listed below (timing after the tree and
repair, with the RTL of each run).

=================  ==========  ==========
Figure             Run 002     Run 005
=================  ==========  ==========
setup WNS (ns)       -1.72       +0.03
hold WNS (ns)        +0.05       +0.15
overflow           156,380     149,245
wire length (m)       8.93        8.65
hold buffers           744         562
=================  ==========  ==========

The setup gain comes mostly from the RTL changes of run 003, not from the
placement. The cause of the overflow is logic in the thin strips, so the
next run holds the channels, the band under pix0 and the north band to
35% density by partial blockages and keeps the gaps inside each tier free
of logic, so that the west block, the east strip and the open area east of
tier 3 take the logic. Detailed routing was not started.

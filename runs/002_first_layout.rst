=====================================
Run 002: first layout to global route
=====================================

Revision A with two lanes (95,126 synthesized cells) ran through placement,
clock tree and repair, and stopped at global routing with congestion. The
outline was recomputed from this synthesis: 792,800 um2 of cells, 69,500
um2 more once every flip-flop is a scan flip-flop, and about 28,000 um2 of
taps give a die of 3274.3 um by 1488.32 um at 50% of the core less the
macros. The west block was narrowed to 420 um so that the tiers end 30 um
inside the line at 95% of the width.

The placed densities by region are listed below (cells after port
buffering and repair_design, taps included).

============  ========  =========  =======
Region        Free mm2  Cells mm2  Density
============  ========  =========  =======
west block      0.621     0.385     61.9%
north band      0.199     0.099     49.7%
channel 1-2     0.190     0.074     39.0%
channel 2-3     0.172     0.062     36.1%
east strip      0.274     0.193     70.4%
other           0.334     0.101     30.3%
total           1.789     0.913     51.0%
============  ========  =========  =======

The builder fills the west block, both lanes sit in the east strip and
spread into channel 1-2 and the north band, and the configuration
registers are smeared along the north band and channel 2-3. Global routing
ended with 156,380 overflowing track edges, 32% of the die above capacity
and most of it horizontal::

    met1   280540  274621  97.89%
    met2   291567  268601  92.12%
    met3   277290  235740  85.02%

Summed by region, the overflow is 33,900 in channel 2-3, 26,200 in
channel 1-2 and 14,400 in the north band, nearly all horizontal. The
signals that cross between the west half and the lanes are mostly
configuration and state buses: the offset table (512 bits into each lane),
the entry fill bus (256 bits into each lane) and the TOF edges (320 bits
into the histogram). With every macro blocking met1 to met4, only met1 and
met3 carry them east through channels of 60 to 70 um. The wire length
came to 8.93 m, 78 um a net.

Placement timing at ss_100C_1v60 with ideal clocks was -2.62 ns (TNS
-832 ns). The worst paths by unit are listed below (ns, means over the
failing registers of each pair).

===============================  ====  ======  =====  ======  ====  ==========
From and to                      Ends  Worst   Logic  Buffer  Wire  Best wire
===============================  ====  ======  =====  ======  ====  ==========
apb_bridge to config_regs           1   -2.62   5.32   2.48   2.57   0.07
lane 0 moments, within              5   -2.42   6.81   0.73   1.29   0.16
cluster_builder, within           269   -2.03   5.41   1.48   1.49   0.10
histogram, within                  21   -1.65   5.25   2.09   1.43   0.24
pixel_store to lane 0 moments       2   -1.62   6.15   2.28   0.99   0.47
lane 0 moments to divider           5   -1.45   6.04   1.03   1.32   0.21
lane 1 cordic, within               2   -0.93   6.78   0.57   1.04   0.02
===============================  ====  ======  =====  ======  ====  ==========

Logic alone takes 5.3 to 7.5 ns on these paths, against about 7.4 ns for
logic between flip-flops, and buffers and wires add 1.5 to 5 ns where
the best wires would take 0.1 to 0.5 ns. Both causes go to the RTL: the
lane moments, divider and CORDIC paths and the builder's match loop need
shorter logic, and the configuration read mux and offset table need a
narrower link to the lanes.

After the tree and repair, setup was -1.72 ns and hold +0.05 ns at the
fast corner, with 867 setup and 744 hold buffers. Detailed routing was not
started. The next run raises the placement density from 0.55 to 0.70
with routability-driven placement, so that each unit packs tighter and the
channels keep room for the routes that cross them.

Not checked in this run: clock skew and port skew, antennas, IR drop.

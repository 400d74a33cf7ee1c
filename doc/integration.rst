==========================================
Posadas-CEP integration notes
==========================================

1. Design
=========

Posadas-CEP is the event processor of the neutron camera readout chip. It
groups pixel hits from the matrix periphery into clusters, sends one 64-bit
event with the capture point of each cluster, and counts every event in a
4096-bin time-of-flight histogram. It is one flat sky130hd block of about
97,000 sky130_fd_sc_hd cells and twelve SRAM macros, with a 108 MHz core
clock and an APB port on its own 25 MHz clock.

The block ships in two revisions, listed below. Revision B gives up the
east 5% of revision A's width, at full height, to the matrix configuration
block east of it. Every pin and every macro keeps its revision A
coordinate in revision B.

========  ===================  =========================  =======  ==========================================
Revision  Die (um)             Core (um)                  Start    Difference
========  ===================  =========================  =======  ==========================================
A         3226.44 x 1466.56    5.52 5.44 3220.92 1463.36  52.6%    first closure, 4.73 mm2
B         3064.98 x 1466.56    5.52 5.44 3059.46 1463.36  61.3%    4.49 mm2, revision A's netlist with
                                                                   resizing, buffering and hold repair only
========  ===================  =========================  =======  ==========================================

The starting utilization is the synthesized cells, at their placed sizes,
over the core less the macros.

2. Hand-off views
=================

``make REV=a handoff`` and ``make REV=b handoff`` write the views of one
revision into ``build/posadas_<rev>/handoff/``. The files are listed below.

=============================  ===========================================================
File                           Contents
=============================  ===========================================================
posadas.gds                    layout, with the SRAM macros merged
posadas.v                      final netlist
posadas.lef                    abstract for the chip floorplan
posadas_floorplan.def          die area, pins and the twelve SRAM macros, placed
posadas_<corner>.lib           timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
posadas_<corner>.spef          parasitics at the same three corners
posadas_func.sdc               constraints of the functional mode
posadas_shift.sdc              constraints of the scan shift mode
=============================  ===========================================================

The views are built from the layouts of run 044. The timing models and
parasitics are taken from a layout that is not signed off. The router leaves violations on both revisions (section 8.3), so their
figures are estimates. The SRAMs have a typical Liberty view only
(TT_1p8V_25C), which stands in at every corner with a 10% derate, so every
figure that rests on them is also an estimate.

3. Clocks, modes and resets
===========================

The clocks are listed below. Setup is timed at ss_100C_1v60 and hold at
ss_100C_1v60 and ff_n40C_1v95, with a 5% derate on cells and nets.

=====  ============  =============  ============  ===========  ============================
Clock  func period   shift period   Setup unc.    Hold unc.    Relation
=====  ============  =============  ============  ===========  ============================
clk    9.259 ns      40 ns          0.28 ns       0.05 ns      core, 108 MHz in func
pclk   40 ns         40 ns          1.0 ns        1.0 ns       APB, asynchronous to clk
=====  ============  =============  ============  ===========  ============================

In mode func ``scan_en`` and ``scan_mode`` are 0. In mode shift both are 1,
the tester runs both clocks at 25 MHz, and both reset synchronizers are
bypassed, with the units' reset registers, so that the tester controls
every reset. The two mode pins are static and are not timed. The only
crossing between the clocks is the APB bridge, whose paths are bounded by
a 9.0 ns maximum delay in each direction with no hold check.

Both resets are low active, asserted asynchronously and released through a
two-stage synchronizer in their own domain; in the clk domain each unit
then leaves reset through a register of its own, one edge later, so the
core leaves reset three clk edges after ``rst_n`` rises. Their minimum low
times, from the Posadas-CEP event processor specification, section 3.3,
are listed below.

=========  ======  ===========  ============================================================
Reset      Domain  Minimum low  Effect
=========  ======  ===========  ============================================================
rst_n      clk     200 ns       clears the core, then the histogram runs a 512-cycle clear
                                sweep. The APB port keeps working.
presetn    pclk    160 ns       clears the pclk half of the APB bridge. The core keeps working.
=========  ======  ===========  ============================================================

During a core reset and the sweep after it, ``hit_ready``, ``event_valid``
and ``hist_valid`` are low. Each reset port is bounded by a 9.0 ns maximum
delay from its pin, with no removal check.

``t0`` is a strobe from the timing block across the die and can look like
an asynchronous input, but the block does not synchronize it. It is
registered in one flip-flop at its pin, and each rising edge of that
register is one strobe (Posadas-CEP event processor specification, section
11.1). Both SDC files time it against clk with an input delay of 5.1 ns
maximum and 0.0 ns minimum. The chip must therefore launch ``t0`` from a
register on clk within those delays, and hold the strobe high, and then
low, for at least one clk period each.

4. Port budgets
===============

The budgets that the block assumes at its boundary are listed below by
interface. They hold in both modes. Every input is driven by
sky130_fd_sc_hd__buf_4 (pin X) and every output drives 20 fF. Delays are
taken against the mean arrival of the clock at the block's own registers,
so the block's clock insertion delay is not part of them.

====================  ===========================================  =====  ===========  ===========
Interface             Ports                                        Clock  Input (ns)   Output (ns)
                                                                          max / min    max / min
====================  ===========================================  =====  ===========  ===========
Hits                  ``hit_valid``, ``hit_data[47:0]`` in,        clk    3.7 / 0.0    4.2 / 0.0
                      ``hit_ready`` out
Events                ``event_ready`` in, ``event_valid``,         clk    3.7 / 0.0    4.2 / 0.0
                      ``event_data[63:0]`` out
Histogram stream      ``hist_ready`` in, ``hist_valid``,           clk    3.7 / 0.0    4.2 / 0.0
                      ``hist_data[31:0]`` out
Time-of-flight start  ``t0`` in                                    clk    5.1 / 0.0
APB                   ``apb_*``                                    pclk   18.0 / 0.0   18.0 / 0.0
Scan chains 0 to 14   ``scan_in[14:0]``, ``scan_out[14:0]``        clk    3.7 / 0.0    4.2 / 0.0
Scan chain 15         ``scan_in[15]``, ``scan_out[15]``            pclk   18.0 / 0.0   18.0 / 0.0
====================  ===========================================  =====  ===========  ===========

After the 0.28 ns setup uncertainty, a north input path has 5.28 ns of the
9.259 ns period inside the block, and a north output path 4.78 ns. Every
north input reaches its first flip-flop through buffers alone, and every
north output comes from a flip-flop through buffers alone. The exceptions
are ``event_ready`` and ``hist_ready``, which drive the hold enable of
their own bus's pin flip-flops directly. Placement puts the output
flip-flops between their logic and their pins, in revision A a median of
0.76 mm and at most 2.2 mm from the pin (run 022), so the output budget
pays for that buffered wire. After ``hit_ready`` falls, up to four more hits are
still taken. The sign-off configuration checks every scan port at 3.7 ns in
and 4.2 ns out against its chain's clock, while the SDC gives chain 15 the
APB budget. Every net is held to a 1.5 ns transition.

5. Pins
=======

Every signal pin is on the north or west edge, and no pin is on the east or
south edge. The north edge carries the three buses in the periphery's
order, each spread over the unit that drives or takes it. Their spans are
listed below, and every pin's exact place is given in sections 6.1 and 6.2.

================================================  =====  ==================
Pins, west to east                                Count  x (um)
================================================  =====  ==================
``hit_data[0]`` to ``[47]``, ``hit_valid``,       50     20 to 500
``hit_ready``
``hist_ready``, ``hist_valid``, ``hist_data``     34     540 to 900
``event_ready``, ``event_valid``, ``event_data``  66     1,500 to 2,700
================================================  =====  ==================

The north pins are 0.14 um by 0.49 um on met2, each on its nearest met2
track, and the last lies about 365 um west of the 95% line at 3065.12 um.
The west edge carries 120 pins of 0.8 um by 0.3 um on met3, spread evenly
from 40 um above the south edge to 40 um below the north edge (11.65 um
apart, on met3 tracks), from south to north: scan chains 0 to 7
(``scan_in[i]`` then ``scan_out[i]``), ``apb_addr``, ``apb_wdata``,
``apb_sel``, ``apb_enable``, ``apb_write``, ``presetn``, ``pclk``,
``rst_n``, ``clk``, ``t0``, ``scan_en``, ``scan_mode``, ``apb_ready``,
``apb_slverr``, ``apb_rdata``, chain 15, and chains 8 to 14.

Revision B takes every north and west pin from revision A's layout at its
exact coordinate, and the pin comparison checks it.

5.1 Pin comparison
------------------

``make signoff`` runs the pin comparison on the two final DEFs, and CI runs
it on the two placed DEFs. It takes every signal pin of revision A that
lies nearest the north or west die edge, and fails with exit code 1 when
revision B lacks the pin or gives it another location, orientation, layer
or shape. The comparison was run on the final DEFs of the previous layout
(the outline of runs 009 to 035) as they are, and once more with
``event_data[63]`` of revision B moved east by one database unit
(0.001 um) in a copy of its DEF. The commands were these::

    cp build/posadas_b/final.def moved_b.def
    sed -i 's/+ FIXED ( 2930890 1488075 ) N ;/+ FIXED ( 2930891 1488075 ) N ;/' moved_b.def
    python3 scripts/compare_pins.py build/posadas_a/final.def moved_b.def
    python3 scripts/compare_pins.py build/posadas_a/final.def build/posadas_b/final.def

The two results are listed below.

==========================  ================  =========
Revision B DEF              Pins that differ  Exit code
==========================  ================  =========
``moved_b.def``             1 of 270          1
``final.def``               0 of 270          0
==========================  ================  =========

The first comparison printed these lines::

    FAIL  event_data[63]: placed at (2930890, 1488075, 'N') in A and (2930891, 1488075, 'N') in B
    PIN COMPARISON FAILED: 1 of 270 north and west pins differ

The second comparison printed this line::

    PIN COMPARISON PASSED: 150 north and 120 west pins equal in place, orientation, layer and shape

6. Macros and routing layers
============================

The twelve SRAM macros stand in three tiers against the south edge: the
eight histogram banks in two tiers of four that face one channel, and the
four pixel-store banks above them, with 20 um gaps inside a tier. The
origin and orientation of every macro in each revision are given in
sections 6.1 and 6.2, with every signal pin.

The instances are ``u_pixel_store.g_bank[i].u_bank.u_macro`` and
``u_histogram.g_bank[i].u_bank.u_macro``. Every macro has a 4 um placement
keep-out, and the core grid keeps a 2 um halo around it. The eastern
histogram banks end with their keep-out at revision B's core edge
(3059.46 um), so every macro keeps its place in revision B.

Signals are routed on met1 to met4, with the clock tree on met3 and met4.
Met5 carries grid straps only. Each SRAM array is closed to routing on met3
and met4 by an obstruction 7 um inside the macro edge, which leaves the
macro's pins and supply ring open. The block uses every metal layer of the
kit, so no chip wiring may cross it.

6.1 Revision A placement
------------------------

The pins and macros of revision A are listed below as
``make REV=a placement-table`` writes them from its final layout.

.. include:: placement_a.rst

6.2 Revision B placement
------------------------

The pins and macros of revision B are listed below as
``make REV=b placement-table`` writes them from its final layout.

.. include:: placement_b.rst

7. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the
SRAM supply pins (``vccd1``, ``vssd1``). The grid is listed below. Over
each SRAM the met5 straps drop onto the macro's met4 supply columns.

=====  ==========  =========  ========  ==========================================
Layer  Width (um)  Pitch      Offset    Use
=====  ==========  =========  ========  ==========================================
met1   0.48        row        row       rails along the standard-cell rows
met4   1.60        108.56 um  13.57 um  vertical straps over the cells
met5   1.60        27.20 um   13.60 um  horizontal straps to the west and east edges
=====  ==========  =========  ========  ==========================================

The block is fed at both ends of every met5 strap, where the chip grid must
continue. Each feed point is a 1.6 um square pin on met5, listed below.

=====  =====  =========================  ==================================
Net    Count  y (um), every 27.2 um      x (um)
=====  =====  =========================  ==================================
VDD    53     32.64 to 1447.04           0.80 and 3225.64 (A), 3064.18 (B)
VSS    54     19.04 to 1460.64           0.80 and 3225.64 (A), 3064.18 (B)
=====  =====  =========================  ==================================

The static IR analysis takes these 214 points of each revision as ideal
sources. Its limit is a drop of 2% on each supply net, power and ground
alike, measured from the feed points. In a hierarchy the drops of the
levels add, so the chip must share its own drop limit between its grid and
this block. The figures of the full sign-off runs are listed below.

===========================  ===========  ===========  ========
Figure                       Revision A   Revision B   Run
===========================  ===========  ===========  ========
Power (estimate)             168.6 mW     172.0 mW     040, 041
Static IR drop (worst rail)  1.06%        1.10%        040, 041
===========================  ===========  ===========  ========

Both are estimates. The IR analysis takes the stated 4 mW for each
512 x 32 bank and 3 mW for each 256 x 32 bank (44 mW in all), the power
figure takes the SRAMs' typical views (108.5 mW of macro power), and the
layouts carry the router's violations.

8. Chip requirements and open items
===================================

8.1 Requirements on the chip
----------------------------

The chip must provide the following:

- One clk for this block and the periphery, because the hit bus is timed
  against it, with ``t0`` launched on the same clock (section 3).
- A periphery ToA that advances on the block's own tick of 2^P clk
  periods, with P as written to the TICK register (4 after reset, which
  gives a tick of 148 ns and a 20-bit span of 155 ms). The block does not
  align the two counts in hardware, and software aligns only their values
  (Posadas-CEP event processor specification, sections 5.1 and 5.2).
- ``scan_en`` and ``scan_mode`` held at 0 in normal operation.
- The feed points of section 7 joined to the chip grid at both edges.

8.2 Scan hookup
---------------

The block has 16 scan chains, shifted at 25 MHz with ``scan_en`` and
``scan_mode`` at 1. The chains are listed below with their lengths in
revision A's final netlist. Revision B keeps revision A's scan order.

========  =================================  =====  ===============
Chains    Ports                              Clock  Flip-flops each
========  =================================  =====  ===============
0 to 14   ``scan_in[i]``, ``scan_out[i]``    clk    819 to 820
15        ``scan_in[15]``, ``scan_out[15]``  pclk   76
========  =================================  =====  ===============

8.3 Open items
--------------

The block is not signed off, and every miss stands in ``signoff/pending``
with its figure, under the key of the failing item. The open items are
listed below, with the figures of run 044. Hold is met at every corner
and mode in both revisions (+0.031 ns in A and +0.059 ns in B at
ff_n40C_1v95), the output budgets are met, the final netlists of both
revisions pass the equivalence check with the RTL, and revision B passes
the frozen check against revision A (logic and pins).

=================  =================================================================
Item               State
=================  =================================================================
Routing            The router leaves 4,864 violations in A and 47,124 in B after
                   the routing ECO. Global routing overflows by 72,836 and 109,404
                   edges, and uses 68% and 80% of the capacity that the wire
                   budget counts, against its 65%.
Setup              At ss_100C_1v60 on the routed layouts, A misses by 1.766 ns
                   (250 of 25,516 endpoints) and B by 1.303 ns (766). After the
                   clock tree, before routing, A is at +0.288 ns and B at +0.241 ns.
Reset recovery     In shift mode, A misses by 0.838 ns at 35 registers of lane 1
                   and B by 0.162 ns at 5 registers of lane 0, on the routed reset
                   tree. Both meet it in func mode.
Antennas           The sign-off check finds 765 nets in A and 848 in B over the
                   ratio. Measured on the GDS, where the router's shorts join
                   nets and the SRAMs' own metal and gates count, 770 islands in
                   A and 631 in B are over it, from met1 to met4 (run 045).
DRC and LVS        Spacing, short and hole faults lie at the routing violations:
                   1,814 DRC faults and 368 shorts in A, 15,242 and 772 in B.
                   Where the router breaks the SRAM array obstructions its wires
                   touch the macros' inner metal.
Slew and load      Slew is over the limit on 73 pins in A and capacitance on 15,
                   on nets that the router detoured. In B slew is over on 174 pins
                   and capacitance on 44.
Floorplan          The starting utilization of A is 52.6%, over the 50 +/- 2% of
                   the specification, in an outline at its die area limit.
=================  =================================================================

=====================================================
Run 017: revision B from revision A's final netlist
=====================================================

Run 015 failed the frozen check with 8,225 logic changes, because revision
B had started from revision A's scan-stitched netlist, ahead of A's own
timing repair, and B's repair had swapped pins and rebuilt cones. In this
run revision B started from the final netlist of run 016. The taps, fill,
antenna diodes and the clock tree were taken out, with every sink of the
tree put back on the clock port or clock gate output that fed it::

    [INFO FLW-0910] Removed 148645 physical cells and 1493 tree cells;
    11495 sinks moved to the tree's root nets.

B's floorplan stored the setting that keeps logic in the database, and
every repair ran without pin swaps and gate cloning. The pins came from
revision A's placed DEF, and the pin comparison of the two final DEFs
passes (150 north and 120 west pins).

Repair with the logic held
==========================

Timing repair may now only size and buffer. After the tree, setup at
ss_100C_1v60 was -1.23 ns, and hold repair left endpoints at -0.67 ns
because it would not give up more setup slack: the repair reported that
moving cells aside does not mend hold there, since a clock would lose over
5% of the period in setup slack.

Routing
=======

Global routing of the narrower outline overflows on every layer, worse
than in run 013::

    met1   238956  251909  105.42%   66664
    met2   251763  251408   99.86%   46402
    met3   238681  245594  102.90%   43152
    met4   233089  167820   72.00%   24085
    Total  962489  916731   95.25%  180303
    Tightest area (427.8, 55.2) (455.4, 82.8) um: 664% of what detailed
    routing can fill; 40.9% of the die is above 100%.

The detailed router stopped after two rounds with 490,881 violations,
most of them shorts on every layer (136,279 on met1, 86,400 on met2,
71,983 on met3, 108,590 on met4). Its wires cross the SRAM arrays in the
layout picture, and these crossings are among its violations. The routing
ECO reached 873,297 violations and was dropped by its new guard::

    [WARNING FLW-0909] Routing ECO dropped: 873297 violations, 490881 before.

The figures are listed below.

=====================  ==========  ==========
Figure                 Run 013     Run 017
=====================  ==========  ==========
start netlist          A scan      A final
global route overflow   171,176     180,303
router violations       509,069     490,881
=====================  ==========  ==========

The hand-off views were built (``make REV=b handoff``). Their timing
models read -4.51 ns of setup at ss_100C_1v60 and -0.14 ns of hold at
ff_n40C_1v95, on a layout that does not route.

===========================================
Run 027: revision B's buffers and placement
===========================================

Revision B missed reset recovery at the slow corner by 2.26 ns in run 025.
The report shows the core reset reaching the offset table's registers
through 40 buffers in series, which revision A's repairs had placed for
revision A's layout::

    u_core_reset.stage[1]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)   5.8517
    _2030_/X (sky130_fd_sc_hd__mux2_4)                               6.2156
    rebuffer10276/X (sky130_fd_sc_hd__buf_12)                        6.4710
    load_slew24902/X (sky130_fd_sc_hd__buf_12)                       6.7393
    ...
    load_slew17253/X (sky130_fd_sc_hd__buf_2)                       16.2155
    u_config_regs.g_offset[17].entry_value[5]$_DFF_PN0_/RESET_B     16.2219
    -2.2606   slack (VIOLATED)

Reading revision B's placement log for the cause showed a second fault.
Global placement counted 94.1% of its free area as used (the channels and
bands count at their 35% cap) and raised its target density from 0.78 to
a uniform 0.95, so the west block was packed as tight as it goes. In
revision A the same count is 72.4%. The east strip that revision B loses
held about 0.24 mm2 of that free area.

Three changes were tried in turn, each judged at global routing on the
run 022 netlist.

1. Revision B's start netlist drops every repeater that revision A's
   repairs added (14,238 buffers and inverters on 6,676 nets; loads behind
   an odd number of inverters keep one inverter of their own, 2,639 in
   all, and 65 trees that reach a port stay). The equivalence checker proved the result
   equal to the RTL. Revision B's own repairs then buffer the nets for its
   own placement.
2. The caps on the channels and bands go from 35% to 60% in revision B, so
   that global placement sees about the use that it sees in revision A,
   and the tree's leaves aim at 150 ps at the registers at the slow
   corner, the sign-off limit, in place of the libraries' 163 ps.
3. The reset nets get placed trees after global placement. The buffers
   that the floorplan's repair had put on the core reset (188 of them,
   chosen before the cells had places) are taken out, and the 2,546 reset
   pins are split by place into quarters three levels deep, with a buffer
   at the centre of each group (84 buffers, leaves of 40 or 41 pins).

The figures are listed below. Slack, TNS and recovery are read on the
global routes at the slow corner with the same script for each run,
except run 027a's recovery, which is the worst path named in the flow's
log.

=======================  ==========  ==========  ==========  ==========
Figure                   Run 025     027a (1)    027b (1-2)  027c (1-3)
=======================  ==========  ==========  ==========  ==========
placer's use of area       94.1%       90.1%       83.2%       83.2%
placer's target density    0.95        0.91        0.84        0.84
setup WNS after tree      -1.41 ns    -1.97 ns    -0.97 ns    -0.67 ns
setup WNS, global route   -3.73 ns                -2.74 ns    -4.20 ns
setup TNS, global route   -5,613 ns               -2,761 ns   -1,380 ns
recovery, global route    -2.61 ns    -4.71 ns    -1.53 ns    0.00 ns
global route overflow     199,985     201,515     191,336     183,434
global wire length         9.14 m      9.07 m      9.08 m      9.06 m
=======================  ==========  ==========  ==========  ==========

Taking out revision A's repeaters alone made recovery worse, because
revision B's repair buffered the reset net along its Steiner tree just as
revision A's had. The placed tree cured it. The lower density and the
tree's sharper leaves took the setup miss after the tree from -1.41 to
-0.67 ns and the total from -5,613 to -1,380 ns. The worst endpoints at
global routing are now a few of the builder's match registers behind
detours, which is why the worst slack there moved the other way. The
overflow fell by 8%, which is far from a route that closes.

All three changes were kept. Revision A is unchanged, since its recovery
passes with 0.73 ns in hand (run 022) and its netlist is the one that
revision B starts from.

==================================
Run 036b: lane reads from any bank
==================================

The lanes read the pixel store through port 1 in a fixed rotation, so a
cluster whose words pile up in one bank was read one word every four
cycles. With the close check held to exactly 2N + 48 (specification,
section 9.9), a row of eight single hits in one bank bridged by seven
more (N = 15) closed in 85 cycles against 78 and fired the assertion. The
four-corner merge of review finding R13 (N = 5) closed in 53 cycles
against 58, because its merge word lands in a second bank. Each lane also
took the builder's 256-signal fill table across the die.

This run is a change of the RTL with bench and synthesis runs, and no
layout. Lanes now read any bank, port 0 serves a second lane on the same
bank, and a builder write that meets that read waits one cycle. A lane
held 17 times in one close pauses hit intake at the ingress. The walk
goes through the entries in order and takes fill and start through a
registered index port into the builder (specification, sections 8.2, 8.3,
9.2). A close then takes 2N + 26 cycles plus holds, and holds stay at 22
or fewer.

Merged with run 036a, whose offset table read adds two cycles after the
second pass, the lane has 28 cycles without a read request. The first
bench run of the merge stopped on the lane's second assertion ("28 cycles
without a read request"), which checked 26. The count is now 28, the
pause comes at the 15th hold, holds stay at 20 or fewer, and the bound of
2N + 48 is unchanged.

Checks
======

The twelve bench runs and the expiry run pass. Directed stimulus outside
the project drove the two review cases, a row of 300 hits written while
the 15-hit row closes, and 3,000 small clusters. The events matched the
fixed-rotation design's events in every case. A copy of the pixel store
that held a lane in every cycle after a builder write closed the 15-hit
row in exactly 78 cycles (22 holds), and the same copy with the pause at
30 holds closed it in 91 and fired the assertion. The pixel store alone
took random requests from two lanes and random writes for 200,000 cycles:
314,203 reads, 41,898 holds, 53,505 writes that waited, and no read or
written word wrong. A copy that dropped the waiting writes gave 32 wrong
words.

Results
=======

The figures before and after are listed below. Slacks are from a timing
check of the synthesized netlist at ss_100C_1v60 with ideal wires, and
are estimates. Cell counts are from synthesis.

===========================================  ===========  ===========
Figure                                       Before       After
===========================================  ===========  ===========
close of the R13 case, N = 5 (bound 58)      53           36
close of the bridged row, N = 15 (bound 78)  85           56
hits_per_kcycle, workload run                645.7        630.9
cells, lane 0 / lane 1                       24,424 /     22,735 /
                                             26,200       22,383
cells, builder                               32,764       33,127
cells, pixel store                           423          1,072
cells, total                                 95,945       91,537
match and merge loop slack (ns)              0.81         0.60
read data to the lane's sums (ns)            1.03         1.08
fill table to the walk (ns)                  1.83         removed
request to the lane, through the hold (ns)                2.71
request to the macro address (ns)            7.13         4.59
synthesis worst builder path (ns)            -6.73        -6.49
===========================================  ===========  ===========

The first read of a pass comes two cycles later than before, which costs
the workload run 15 hits per kcycle. The two lanes lost 5,506 cells
together, mostly the fill table's decode. With the pause gating the builder's
match stage instead of the ingress, the loop fell to 0.24 ns in the same
check, so the pause stays out of the builder.

Not run
=======

No placement, routing, sign-off timing, equivalence check, four-state or
scan simulation was run on this RTL. The bound of 22 holds is derived for
two lanes only.

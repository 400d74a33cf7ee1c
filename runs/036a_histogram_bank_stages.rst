=================================================
Run 036a: histogram bank stages and narrow tables
=================================================

Revision A's first layouts showed that wire, not cells, keeps the block
from routing. Three sources were cut in the RTL: the histogram's eight
bank wrappers took 600 signal ports from one read-modify-write pipeline in
the middle of the histogram, the histogram took all 16 TOF edges (320
signals) from the register block, and each lane took the whole offset
table (512 signals). This run synthesized the new RTL and ran the bench.
No placement or routing was run on it.

Changes
=======

Each histogram bank wrapper now holds the read, modify and write-back
stage of its bank with its own forwarding, beside its macro. The
histogram's issue stage drives all eight wrappers from one registered
operation bus, and readout words come back on one 32-bit bus that passes
through the wrappers in bank order. A count is still written six cycles
after its event transfers (the specification, section 11.3). The
histogram keeps its own copy of the TOF edges, written over a registered
bus from the register block, and each lane reads its offset entry through
a registered port of its own, which takes two of the lane's cycles outside
its passes (sections 9.6 and 9.9).

The signals between the histogram pipeline and its banks are listed
below, counted at the ports of the eight wrapper instances without clock,
reset and scan enable.

===============================  ======  =====
Count                            Before  After
===============================  ======  =====
Signal ports of the 8 wrappers   600     632
Distinct nets at those ports     376     271
Nets to and from the pipeline    376     47
Nets that cross a cut between    376     47
the pipeline and the banks
===============================  ======  =====

After the change, 224 of the nets are the readout bus between neighbouring
wrappers, 32 at any point of the chain. The TOF edge bus has 25 signals
and each offset port 14, against 320 and 512.

Synthesis
=========

The units are listed below with their synthesized cells, before the
change, with the first version of the wrappers (a readout register of
their own), and as committed (the readout word taken from the forwarding
register).

=================  ======  =========  =========
Unit               Before  First      Committed
=================  ======  =========  =========
g_lane[0]          24,424  24,272     23,350
g_lane[1]          26,200  24,468     23,411
u_cluster_builder  32,764  32,537     32,140
u_close_queue       3,672   3,723      3,644
u_config_regs       2,900   3,826      3,728
u_histogram         3,019   6,271      5,927
other units         2,966   2,947      2,919
total              95,945  98,044     95,119
=================  ======  =========  =========

The histogram grows by 2,908 cells and holds 810 more flip-flops (1,557
in all): 320 in the TOF edge copy, 64 in the two added pin stage words,
and the rest in the eight bank stages, each with its own forwarding
register and incrementer. The register block grows by the two offset read
multiplexers and their registers. Each lane loses its 64-entry selection,
but the lanes also move by about 1,000 cells each between the first and
the committed version, whose lane RTL is the same, so the lane column is
only good to about 1,000 cells.

Synthesis reports the worst path by its layout estimate as below, before
and after. The committed path runs through the lanes' dispatch, which
this change does not touch, and the first version met the estimate with
0.019 ns to spare on the same lane RTL. By cells alone the same path has
1.88 ns of slack before and 1.68 ns after.

.. code-block:: text

   before:    the clock of 9.26 ns is met with 0.010 ns to spare
   committed: the clock of 9.26 ns is missed by 0.41 ns
              the latest path runs from g_lane[0].u_close_lane/event_valid
              to g_lane[1].u_close_lane/u_walk.bank_done

Static timing of the committed netlist at ss_100C_1v60, by cells alone
with ideal clocks, gives the new paths below.

==========================================  =======  ========
Path                                        Arrival  Slack
                                            (ns)     (ns)
==========================================  =======  ========
operation bus to a macro's inputs            4.17     4.70
wrapper increment to a macro's data input    6.17     2.71
wrapper forwarding register                  5.88     2.80
readout bus through 8 wrappers to the pins   2.15     6.55
lane index to the offset entry register      4.42     4.27
offset entry to the lane                     1.58     7.11
TOF edge copy to the event queue             7.22     1.51
==========================================  =======  ========

Before the change the central increment reached the macros at 6.21 ns
(2.67 ns of slack) across the die, and the offset selection reached the
lane's register at 7.64 ns (1.05 ns).

Bench
=====

All twelve sign-off runs and the expiry run pass, also with assertions
enabled. The sustained workload gives 629.7 hits per kilocycle against
645.7 before, because each cluster takes two more lane cycles. The lane's
work outside its passes is now exactly 26 cycles: with one cycle more in
a copy of the RTL, the lane's assertion fails in the workload run. The
copies below were each seen to fail.

====================================  ============================================
Copy of the RTL                       Result
====================================  ============================================
no forwarding in the bank wrappers    run readout fails (bin 16 reads 8, expected
                                      14 to 28)
forwarding ignores a clear            every bench run passes; a histogram-only
                                      bench fails (bin 0: 7,704 events, 9,582
                                      read out)
no wait for a bank being written      bank assertion fails in runs readout, toggle
lane takes the offset entry a cycle   runs workload, toggle, config and registers
early                                 fail
====================================  ============================================

The top-level bench never sends an update of a bin in the cycle after a
clearing readout word of the same bin, so the forwarding of a clear was
checked only by a histogram-only bench outside the project: 13 clearing
readouts against events on four bins, with random ``hist_ready``, on
seven seeds. It passes on this RTL and on the RTL before the change, and
fails on every seed with the clear ignored. The case should join the
top-level bench.

Not checked
===========

No layout was run, so neither the wire nor the overflow of the new
arrangement is measured. The readout bus runs through the wrappers in bank
order, and with today's macro tiers (banks 0 to 2, 3 to 5, 6 and 7, each
from west to east) it turns back across the die twice. The macro order
should follow the chain before the region table is drawn.

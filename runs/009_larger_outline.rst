===================================
Run 009: larger outline as a test
===================================

This run tested whether the outline alone causes the overflow of runs 002
to 008. The die grew to 3411.9 um by 1550.88 um (width still 2.2 times the
height), the channels to 80 um and the west block to 550 um, so that the
cells fill about 44% of the core less the macros after repair, against 54%
in run 008. Regions, caps and RTL were those of run 008.

Global routing still overflowed::

    met1   344022  260516  75.73%
    met2   358381  275266  76.81%
    met3   339065  261683  77.18%
    met4   332198  171619  51.66%
    Total 1373666  969084  70.55%   133793

The congestion map shows where. Horizontal overflow runs the whole length
of channels 1-2 and 2-3, vertical overflow fills the 40 um gaps between
the macros of tiers 2 and 3, and the worst spots are the west mouths of
both channels beside the pixel-store banks. The west block, the north band
and the east strip are nearly clear. The histogram banks of tier 3 face
the north band, so their 146 data and address nets climb down through the
gaps to the update pipeline in channel 1-2.

The comparison with run 008 is listed below.

=================  ==========  ==========
Figure             Run 008     Run 009
=================  ==========  ==========
cells / free area     54%         44%
setup WNS (ns)       -1.11       +0.17
hold WNS (ns)        +0.05       +0.15
overflow           197,417     133,793
wire length (m)      10.08        9.11
cells              134,947     139,461
=================  ==========  ==========

A fifth more area per cell took a third off the overflow and met setup
after the tree, but the channels and gaps stay over capacity, so the
outline is not the only cause. The next run turns the tier 3 histogram
banks to R0, so that port 0 faces channel 2-3 as for the banks of tier 2,
and widens the channels to 100 um (1-2) and 95 um (2-3) within the same
die. Detailed routing was not started.

========================================================
Run 010: tier 3 banks facing channel 2-3, wider channels
========================================================

Run 009 showed the 146 data and address nets of the tier 3 histogram banks
climbing from the north band down through the gaps of tiers 2 and 3 to the
update pipeline in channel 1-2. This run turned hist6 and hist7 to R0, so
that their port 0 faces channel 2-3, and widened channel 1-2 to 100 um and
channel 2-3 to 95 um inside the larger outline of run 009. RTL, regions and
caps were those of run 009.

Global routing overflowed about as much as before::

    met1   344546  265046  76.93%   44506
    met2   358272  272538  76.07%   38088
    met3   339180  255423  75.31%   25685
    met4   331997  173138  52.15%   21317
    Total 1373995  966145  70.32%  129596

The worst spot is the south-west corner of pix1, where its port 0 control
pins meet the builder's write traffic at the west mouth of channel 1-2.
The comparison with run 009 is listed below.

=================  ==========  ==========
Figure             Run 009     Run 010
=================  ==========  ==========
overflow           133,793     129,596
wire length (m)       9.11        9.05
=================  ==========  ==========

A net-by-net reading of this placement (pin bounding boxes against
vertical cuts at x = 800, 1300, 1800 and 2400 um) found 190 to 350 nets
crossing each cut inside each channel, against about 280 horizontal tracks
that a 100 um channel offers on met1 and met3 after the layer adjustments.
Both lanes were stretched along the east strip and into channel 1-2 (lane
1 over 1,000 um by 700 um), so that half of the placed wire length was in
repair buffers on long lane, configuration and histogram nets. A wider
outline and wider channels do not remove that traffic. The following runs
go back to the outline that the specification's utilization sets (3274.3
by 1488.32 um). Timing was not read, and detailed routing was not started.

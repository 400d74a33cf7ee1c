====================================
Run 032: size of the cluster builder
====================================

The cluster builder synthesizes to 32,794 mapped cells against the plan's
16,000, and revision A's router leaves 86% of its violations in the band of
the west block where the match, merge and record logic gathers signals from
all 32 entries. This run is an analysis of the builder's RTL, with no
layout. It counts the builder's logic by block, counts the nets between the
entries and the central logic, and compares changes that keep every
behaviour of section 7 of the specification.

Where the cells go
==================

The builder, its 32 entries and the descriptor unit were synthesized
together to generic gates (46,047 cells, 4,775 of them flip-flops). Each
cell was assigned to a block by the source line that it came from, and each
block was then taken to gates on its own, which gives 46,860 in all. The
mapped column spreads the mapped count over the blocks, with a flip-flop as
one cell and logic at 0.678 mapped cells per generic gate (the ratio of the
whole builder), so it is an estimate. The blocks are listed below.

===========================================  =======  =========  =====  ==========
Block                                        Generic  Per entry  Share  Mapped
\                                            cells                      (estimate)
===========================================  =======  =========  =====  ==========
Entry offsets and neighbour test               9,816     307     20.9%     6,550
Entry bitmap and its write                     6,144     192     13.1%     4,750
Entry window comparator                        5,612     175     12.0%     3,740
Entry stored fields, state and clock gates     2,944      92      6.3%     2,550
Entry age comparator                           2,796      87      6.0%     1,880
Entry match-stage registers                      960      30      2.0%       760
All 32 entries                                28,272     884     60.3%    20,220
Root decode, matched roots and merge           6,016             12.8%     4,010
Close and oldest-cluster search                5,667             12.1%     3,840
Pick multiplexers                              1,952              4.2%     1,300
Descriptor seed scan                           1,688              3.6%     1,170
Descriptor cluster select                        871              1.9%       580
Lowest-one and encode                            643              1.4%       430
Stages, configuration and control                770              1.6%       560
Bypass                                           392              0.8%       260
Age threshold                                    316              0.7%       220
Opened entry fields                              221              0.5%       150
Pixel-store write                                 52              0.1%        50
Central logic                                 18,588             39.7%    12,570
===========================================  =======  =========  =====  ==========

The entries alone come to about 20,200 mapped cells, more than the plan
gave the whole builder, which allowed about 500 cells an entry. Each entry
holds 132 flip-flops, and its logic is made of two 10-bit offsets with
their near masks, a 64-bit AND-OR against the hit's 3 x 3 neighbourhood, a
20-bit window subtractor with its 13-bit compare, a 20-bit age comparator
and the bitmap's clear-and-set. The rewrites of these that were tried
below gain at most 31 cells an entry. In the central logic, the root
relation takes 10,080 generic cells: the 32 root decoders (1,920), the matched roots and the young roots
gathered from the entries (2,016 and 2,048), and the merged and timed-close
marks sent back to them (2,048 each). The pick and descriptor seed
multiplexers are two 32-to-1 selections of the same 20-bit seeds.

Nets between the entries and the centre
=======================================

The nets that cross between the 32 entries and the central logic are
counted from the entry ports below. The loads are those of the generic
netlist.

==========================================  =========  =====  ==================
Signals                                     Bits per   Nets   Loads in the
\                                           entry             generic netlist
==========================================  =========  =====  ==================
Entry to centre, seed                          20        640   1,280 in the centre
Entry to centre, fill and start bank            8        256   close queue, pick
Entry to centre, place and side of the hit     10        320     320
Entry to centre, root                           5        160   2,638 in the centre
Entry to centre, match results and state       10        320     603
Entry to centre, total                         53      1,696
Centre to entries, broadcast                             192   13,012 in entries
Centre to entries, one entry each               7        224
==========================================  =========  =====  ==================

The broadcast nets are the write bits (64), the ToA bounds and age
threshold (53), the new seed and origin (38), the hit's column and row
(16), the bypass (12) and 9 control and root bits. The nets to one entry
each are its open, record, root, close, overflow, release and descriptor
take strobes.

Every one of the 1,696 outgoing nets ends in the central logic, and the
root nets fan out into the decoders, which in turn feed four 32 x 32
AND-OR arrays. The broadcast write bits and the open select reach every
bitmap flip-flop (2,048 and 2,816 loads).

Changes compared
================

Each change was written as a copy of the builder's RTL outside the
project, synthesized to generic gates as a whole, mapped to sky130hd cells
by Yosys and ABC for a second estimate and, except B, run on the full
testbench (twelve runs). The results are listed below, with the nets from
the entries to the centre and back.

=================================================  =======  ======  =========  ===========  ======================
Change                                             Generic  Change  Yosys map  Nets out,    Testbench
\                                                  cells            cells      nets in
=================================================  =======  ======  =========  ===========  ======================
Present                                             46,047           27,714    1,696, 416   12 pass
A: merged and timed marks by root index             46,404    +357   28,691    1,696, 416   12 pass, logs identical
B: window against a precomputed high bound                    +640             1,696, 424   not run
C: one seed multiplexer, extension and descriptor   44,883  -1,164   27,702    1,696, 416   12 pass, events
\                                                                                           identical, see below
D: window comparator split at bit 13                45,254    -793   27,582    1,696, 423   12 pass, logs identical
C and D, root-in-use test from the root decode      44,101  -1,946   27,338    1,696, 423   12 pass, as C
=================================================  =======  ======  =========  ===========  ======================

A takes the merged and timed-close marks from the root vectors by each
entry's root index, in place of the AND-OR with the decoded root. B tests
the seed against a low and a high bound with two comparators, and was
counted on one entry only (884 cells against 864). C and D are described
below. With C, five runs end 9 to 43 cycles later than with the present
RTL, and their events are the same.

C shares the 32-to-1 seed multiplexer, because only an extension reads the
picked seed. The descriptor scan waits in a cycle in which an extension
opens, and its compare takes the selected seed from a register, so every
descriptor leaves one cycle later. Section 7.7 states no descriptor
latency, and the testbench saw the same events, with hits_per_kcycle
unchanged at 645.1. A form without the extra cycle would put the 20-bit
seed compare behind the extension decision of the loop, and was not
written. C leaves the nets as they are but halves the loads of the seed
nets in the centre (1,280 to 640).

D compares the low 13 bits of the seed with the window's low bound, and
requires the upper 7 bits to equal the bound's upper bits, or those plus
one when the low bits borrow, since the span 2W is below 2^13. This saves
31 generic cells an entry and adds 7 broadcast nets. A SAT proof on the two
comparators alone found them equal for every seed, bound and W. The last
row also reads the search's root-in-use test from the diagonal of the root
decode, in place of 32 five-bit compares. A and B cost more than they
save.

Conclusion
==========

C and D together save 1,946 generic cells (4.2%), which would be about
1,400 mapped cells at the builder's ratio. The Yosys mapping gives only 376
(1.4%), since a wide AND-OR multiplexer maps into few complex cells, so the
mapped saving is likely between these figures. The builder then stays near
31,000 cells. No change found that keeps section 7 takes the builder near
16,000, and none of them shortens the root relation or the 1,696 nets that
converge on the centre. That needs fewer entries, a smaller window or
bitmap, or a root relation over fewer labels, each a change of sections 7.1
to 7.5 of the specification, which was not studied here. C and D were not
made in this pass.

What was run and what was not
=============================

Generic gate counts come from Yosys synthesis of the builder alone, with
cells assigned to blocks by source line and each block synthesized on its
own, so the block figures are generic-gate estimates that add up 1.8% above
the whole. The mapped figures by block are estimates spread by ratio, and
the second mapping uses Yosys and ABC with the slow-corner Liberty and no
timing, not the project's synthesis. The testbench ran all twelve runs on
each variant except B, and its logs were compared with those of the
present RTL line by line. Mapped synthesis in the project flow, placement,
routing, timing, equivalence checking of the whole builder, coverage and
mutants were not run on any variant. The loop budget of the match stage was
not checked again for C, whose seed select now follows the extension
decision where the pick select followed the record decision.

=====================================
Run 001: first synthesis by unit
=====================================

The first synthesis of the complete RTL at full size, with four lanes, ran
at ss_100C_1v60 with the synthesis script of the project. The cell count by
unit is listed below (buffers and ties included).

=================  =======  ============
Unit               Cells    Area (um2)
=================  =======  ============
g_lane[0]           22,784     169,599
g_lane[1]           23,532     174,081
g_lane[2]           24,430     182,249
g_lane[3]           23,623     173,582
u_cluster_builder   34,350     284,931
u_close_queue        3,746      44,204
u_config_regs        2,838      39,941
u_hit_ingress        1,257      14,176
u_event_output       1,116      13,742
u_histogram          3,171   2,308,018
u_pixel_store          656     769,354
u_apb_bridge           296       4,369
top and resets         138         828
total              141,937   4,179,072
=================  =======  ============

A lane takes about 23,600 cells against the plan's 15,000, because its
multiplier is shared across every wide product to keep the work outside the
passes at 24 cycles. The cluster builder takes 34,000 against 16,000. The
units other than the lanes total about 47,600 cells.

The plan sets ``LANES`` within 2 to 5 to come nearest 88,000 cells. The
totals are about 95,000 cells with two lanes, 118,000 with three and
142,000 with four, so ``LANES`` is set to 2. Two lanes take 33% off the
four-lane total, which agrees with the requirements' estimate of over a
third.

Two lanes sustain half of the four-lane rate, about 0.5 hits a cycle on
24-hit clusters. The sign-off goal of 1000 hits per kilocycle assumes four
lanes, so it stands open in the pending list with that reason.

======================================
Posadas-CEP interface description
======================================

1. Design
=========

Posadas-CEP takes hits on a 48-bit valid/ready port, sends one 64-bit event
for each cluster on a second port, and streams its 4096-bin histogram on a
32-bit port. An APB port on its own clock sets the configuration and reads
the status. This description gives what is seen at the ports and registers,
and the outcome wherever two requests meet on one address or resource. Bit
fields, register addresses and the event arithmetic are those of the
Posadas-CEP event processor specification, sections 2, 4 and 9. Cycles are
``clk`` cycles, and the edge that ends cycle ``t`` is called edge ``t``.

2. Streams
==========

2.1 Transfers
-------------

A word transfers at a rising edge of ``clk`` at which valid and ready are
both high. Every input is registered at its pin and every output comes from
a flip-flop at its pin. No ready output depends on a valid input in the same
cycle, and no valid output depends on a ready input in the same cycle. The
rules below hold at every port.

=============================================  =============================================
Condition                                      Outcome
=============================================  =============================================
valid high, ready low                          the same word stays on the pins
ready falls in the cycle a word is offered     the word stays, and transfers at the next edge
                                               where ready is high
ready toggles every cycle                      every word transfers once, in order
core reset or clear sweep                      ``hit_ready``, ``event_valid`` and
                                               ``hist_valid`` are low
=============================================  =============================================

2.2 Hit port
------------

The block takes every hit that transfers, and a fall of ``hit_ready`` never
loses one. The ingress holds up to four hits that the cluster builder has
not taken. ``hit_ready`` is set for the next cycle only when the four places
can take the hits already held, the hit taken at the previous edge, a hit
that may transfer at the present edge and one more. Once the builder stops
taking hits, at most four more hits transfer before ``hit_ready`` falls, and
fewer when the ingress already holds some. While the ingress holds three
hits and no hit is offered, ``hit_ready`` can rise and fall in alternate
cycles.

``hit_ready`` falls in the cases listed below, and rises again once the
builder takes hits.

=============================================  =============================================
Cause                                          Duration
=============================================  =============================================
core reset and the clear sweep                 until the 516th rising edge of ``clk`` after
                                               ``rst_n`` rises (513th in ``scan_mode``)
a hit needs a free entry while every entry     until a lane releases the entries of a
is open or closing                             cluster (specification 7.4)
write pause of a lane                          from the cycle after the lane's 15th hold in
                                               one close until its second pass has read its
                                               last word (specification 8.3)
=============================================  =============================================

A lane is held when the other lane reads the same pixel bank in that cycle
and a hit write that waited from the previous cycle takes the bank's second
port. The pause is the only effect of the holds that is seen at the ports.

2.3 Events
----------

The block sends one event for every cluster, and every taken hit is counted
in exactly one event, also when clusters are closed by the overflow rule.
The event set does not depend on the timing of the ports, with the
exceptions of section 5. An event appears at least ``W + M`` ticks after
its cluster's last hit, once a later hit, or the passing time base, shows
that the cluster is complete.

Each lane offers its events in the order in which it took their clusters,
and the event output takes the lanes in round-robin order, lane 0 first
after a core reset. Events of different lanes can therefore leave in any
order relative to the order in which their clusters closed, so a checker
must match events by content. An event leaves the port only when the
histogram can take it, so every event that transfers is binned or counted
in UNBINNED.

The latency of an event is counted from the hit that closes its cluster,
the first hit whose ToA puts the cluster's latest seed more than ``W + M``
ticks back. For a cluster of ``N`` hits in one builder entry, whose closing
hit transfers at edge ``t`` and finds no other hit held in the block, no
other cluster closing or queued, a lane idle and the event port free, the
event is first offered in cycle ``t + 2N + 42``. Each further entry of the
cluster adds one cycle (specification 7.7).

With the two lanes that the block is built with, the sustained rate is at
least one hit in two cycles on clusters of 24 hits (specification 12).

2.4 Histogram count
-------------------

An event that transfers at edge ``t`` is mapped to its bin in cycles
``t + 1`` and ``t + 2`` and enters an event queue. From there the update
pipeline issues one operation a cycle, an event update or a readout word,
and the operation writes its bin back at the end of the third cycle after
issue. An event that finds its bank free is issued in cycle ``t + 3``, and
its count is written at the end of cycle ``t + 6``.
Operations on one bin take effect in the order of issue, and forwarding
makes back-to-back updates of one bin count correctly. An operation waits
while the operation issued two cycles before it writes the same bank, so an
event can wait in the queue, and the event port is held while the queue
cannot take every event that may still transfer.

2.5 Readout
-----------

A READOUT write streams all 4096 bins, bin 0 first. Word ``i`` is the count
of bin ``i`` (bits ``[11:8]`` tile row, ``[7:4]`` tile column, ``[3:0]`` TOF
bin). A word is on the pins at the earliest six cycles after it is issued,
and with ``hist_ready`` high and no events waiting the port sends one word
a cycle. With CLEAR, each word writes zero to its bin as it is read.
READOUT_BUSY is set until the last word has transferred.

Each readout word is an operation in the same pipeline as the event updates,
so the word of bin ``i`` counts exactly the events of that bin that were
issued before it. At the ports this gives the rules below. An event that
transfers between these limits is counted in this readout or in the next,
and which one is free.

=================================================  ============================================
Event of bin ``i`` transfers                       Outcome
=================================================  ============================================
at least 20 cycles before the ``pclk`` edge at     counted in this readout
which the READOUT write starts (``apb_sel``
sampled high)
at an edge no more than 8 cycles before the        not counted in this readout
edge at which word ``i`` transfers, or later
=================================================  ============================================

Events and readout words share the update pipeline. When both are waiting
they are issued in turn, and an event that waits for its bank lets a
readout word go ahead. While events wait, one is issued at least every four
cycles, also during a readout. A readout word is issued only when the
histogram port's six-word buffer has room for it and for every readout word
in flight.

Either output port can be held with its ready low for any number of cycles,
also during a readout. A held histogram port stops only the readout, and
events keep being counted. A held event port stops only the events, and the
readout runs to its end.

3. Registers
============

3.1 Access
----------

The bridge takes an access at the first ``pclk`` edge that samples
``apb_sel`` high, and the access completes with ``apb_ready`` high for one
``pclk`` cycle, always in the access phase. It takes about seven ``pclk``
cycles. The bridge takes the next access only after the previous one's
acknowledge has fallen, about three ``pclk`` cycles after the previous
``apb_ready``. ``apb_rdata`` is valid when ``apb_ready`` is high and
``apb_slverr`` is low. A read returns the value in the ``clk`` cycle in
which the bridge performs it. Reads of write-only registers return 0. A
write ignores the data bits outside the register's fields, and a read
returns 0 in them.

An access ends with ``apb_slverr`` and has no effect in the cases listed
below.

=================================================  ============================================
Case                                               Detail
=================================================  ============================================
address not in the register map                    includes the gaps 0x034 to 0x03C and 0x094
                                                   to 0x0FC, and every address from 0x200
``apb_addr[1:0]`` not zero                         any register
write to a read-only register                      ID, STATUS, TIME, CAPTURE_TOA,
                                                   CAPTURE_TIME, T0_LATEST, T0_PREVIOUS and
                                                   the five counters
access that finds the core in reset                once the core's reset state, seen through
                                                   the synchronizer, has stayed asserted for
                                                   three ``pclk`` cycles
core reset during an access                        when the reset reaches the ``pclk`` side
                                                   before the acknowledge
=================================================  ============================================

3.2 When a write takes effect
-----------------------------

The bridge performs a write in one ``clk`` cycle, and every write has taken
effect before ``apb_ready`` rises for it. The table below gives when the
written value is used, counted from the cycle in which the bridge performs
the write.

=================================  ==============================================================
Register                           Used by
=================================  ==============================================================
WINDOW, MARGIN                     the builder from the next cycle, so a cluster in flight can
                                   use either value
TILE                               every event that transfers at the edge of that cycle or later
TOF_EDGE k                         every event that transfers at the edge of that cycle or
                                   later, through the histogram's own copy, which takes the
                                   value a cycle after the register (specification 11.2)
OFFSET i                           a close whose lane registers its asymmetry index in that
                                   cycle or later, at least eight cycles before the event is
                                   first offered on the port (specification 9.6)
FLUSH                              at the end of the second cycle after the write; while an
                                   oldest-cluster search runs, the flush waits for the search
                                   to end (specification 7.6)
=================================  ==============================================================

A read of TOF_EDGE returns the register's value, not the histogram's copy.

3.3 Resets
----------

The reset rules are listed below.

===================================================  =============================================
Case                                                 Outcome
===================================================  =============================================
``rst_n`` low for at least 200 ns                    every cluster, event and histogram operation
                                                     is dropped, registers return to reset values,
                                                     then the 512-cycle clear sweep runs
``presetn`` low for at least 160 ns                  the APB half of the bridge is cleared, the
                                                     core keeps running, and ``apb_ready`` is low
                                                     while ``presetn`` is low
both resets together                                 both outcomes above
access that starts while the core is in reset        ends with ``apb_slverr`` and no effect, or,
                                                     when the reset ends within three ``pclk``
                                                     cycles of its start, is performed normally
                                                     after the reset
core reset during an access                          the access ends with ``apb_slverr``, or
                                                     normally if its acknowledge had crossed
                                                     before the reset, and is never performed
                                                     after the reset
APB reset during an access                           the access is abandoned, and a write may or
                                                     may not take effect
first access after a reset ends                      performed normally
first hit after a core reset                         transfers at the first edge after
                                                     ``hit_ready`` rises (section 2.2)
===================================================  =============================================

4. Requests that meet
=====================

The outcomes where two requests meet on one address or resource are listed
below.

=============================================  =============================================================
Requests                                       Outcome
=============================================  =============================================================
two events to one bin, back to back            both counted, since the second takes the first one's count
                                               by forwarding
readout word and event update on one bin       the event is counted in exactly one readout, which one
                                               follows the order of issue (section 2.5)
readout with CLEAR against events              an event issued before the word of its bin is in that
                                               readout, and a later one in the next
events and readout words both waiting          issued in turn (section 2.5)
event waiting while its bank is written        waits in the event queue, and the event port is held once
                                               the queue cannot take every event that may still transfer
two lanes and a hit write on one pixel bank    the write waits one cycle, and a lane held 15 times in one
                                               close pauses hit intake until its second pass ends, so
                                               ``hit_ready`` can fall but no event changes
events of two lanes ready together             taken in round-robin order
``t0`` against events in flight                an event uses the latches as they stand after every
                                               ``t0`` rise sampled at an edge before the one at which it
                                               transfers, and one whose ToA precedes the latest ``t0``
                                               uses the previous latch, so it bins the same whether it
                                               leaves before or after the new ``t0``
a frame longer than 2^20 ticks                 events on that ``t0`` are not binned (UNBINNED)
register write during traffic                  as in section 3.2
FLUSH against a hit                            the hit in the match stage joins its cluster, then every
                                               open cluster closes, and later hits start new clusters.
                                               A hit that waits for a free entry (specification 7.4)
                                               is not recorded before the flush and starts a new
                                               cluster once an entry is free. The flush makes no
                                               overflow close for it, but one already chosen, in the
                                               cycle before or by a search that the flush waits for,
                                               is still made
hit that needs an entry when none is free      with any entry closing, the hit waits and ``hit_ready``
                                               falls while it waits, otherwise the hit's merged cluster,
                                               or the open cluster with the oldest latest seed, closes
                                               with status bit 0 and the hit then starts a new cluster
READOUT while a readout runs                   ignored
READOUT during the clear sweep                 the readout starts when the sweep ends
CAPTURE_ARM while a capture is armed           the capture is cleared and re-armed
CAPTURE_ARM in the cycle a hit is taken        that hit is not captured, the next one is
TIME_ADJUST in a cycle where the time base     both apply
advances
=============================================  =============================================================

5. Outcomes that depend on timing
=================================

Seeds, origins and the overflow choice follow entry numbers, which depend
on when lanes free their entries. Events are therefore fixed by the hits
alone where every hit of a cluster lies within ``W`` of each of the
cluster's seeds. Outside that, for example for hits of one cluster spread
wider than the window, the split into events can change with the timing of
the output ports. The overflow rule, and the close of a cluster while the
input is idle, also depend on timing.

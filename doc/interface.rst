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
Posadas-CEP event processor specification, sections 2, 4 and 9.

2. Streams
==========

2.1 Transfers
-------------

A word transfers at a rising edge of ``clk`` at which valid and ready are
both high. The outputs are registered at the pins. The rules below hold at
every port.

=============================================  =============================================
Condition                                      Outcome
=============================================  =============================================
valid high, ready low                          the same word stays on the pins
ready falls in the cycle a word is offered     the word stays, and transfers at the next edge
                                               where ready is high
ready toggles every cycle                      every word transfers once, in order
``hit_ready`` falls                            no hit transfers until it is high again, and
                                               the hits taken before it fell are not lost
core reset or clear sweep                      ``hit_ready``, ``event_valid`` and
                                               ``hist_valid`` are low
=============================================  =============================================

2.2 Hits and events
-------------------

The block sends one event for every cluster, and every taken hit is counted
in exactly one event, also when clusters are closed by the overflow rule.
Events from different lanes leave in an order that is not defined, so a
checker must match events by content. The event set does not depend on the
timing of the ports, with the exceptions of section 5. An event appears at
least ``W + M`` ticks after its cluster's last hit, once a later hit, or the
passing time base, shows that the cluster is complete.

The sustained rate is one hit a cycle for clusters of 24 hits with four
lanes (specification 12).

2.3 Histogram stream
--------------------

A readout sends 4096 words, bin 0 first. Word ``i`` is the count of bin
``i`` (bits ``[11:8]`` tile row, ``[7:4]`` tile column, ``[3:0]`` TOF
bin).

3. Registers
============

3.1 Access
----------

An APB access completes in about seven ``pclk`` cycles. A write takes effect
in the ``clk`` domain at a cycle boundary, and every unit uses the new value
from the next cycle. TOF_EDGE and OFFSET writes reach the histogram and the
lanes a cycle later, at the boundaries that the specification gives
(specification 4). An access to an address that is not in the register
map, with ``apb_addr[1:0]`` not zero, or writing a read-only register, ends
with ``apb_slverr`` and changes nothing.

3.2 Resets
----------

The reset rules are listed below.

===================================================  =============================================
Case                                                 Outcome
===================================================  =============================================
``rst_n`` low for at least 200 ns                    every cluster, event and histogram operation
                                                     is dropped, registers return to reset values,
                                                     then the 512-cycle clear sweep runs
``presetn`` low for at least 160 ns                  the APB half of the bridge is cleared, the
                                                     core keeps running
APB access while the core is in reset                ends with ``apb_slverr``, no effect
core reset during an APB access                      the access ends with ``apb_slverr``, or
                                                     normally if it completed before the reset;
                                                     it is never performed after the reset
APB reset during an APB access                       the access is abandoned; a write may or may
                                                     not take effect
first access after a reset ends                      performed normally
===================================================  =============================================

4. Requests that meet
=====================

The outcomes where two requests meet on one address or resource are listed
below.

=============================================  =============================================================
Requests                                       Outcome
=============================================  =============================================================
two events to one bin, back to back            both counted: the second takes the first one's count by
                                               forwarding
readout word and event update on one bin       the event is counted in exactly one readout; which one
                                               follows the order in which the two enter the update
                                               pipeline, which is free
readout with CLEAR against events              every event counted before the readout word of its bin
                                               is in that readout, every later one in the next
event waiting while the update pipeline is     the event port is held; no event is lost
busy
two lanes and a hit write on one pixel bank    the write waits one cycle; a lane held 17 times in one close
                                               pauses hit intake until its second pass ends, so
                                               ``hit_ready`` can fall; no event changes
``t0`` against events in flight                an event whose ToA precedes the latest ``t0`` uses the
                                               previous one, so it bins the same whether it leaves
                                               before or after the new ``t0``
two ``t0`` strobes while an event is in        the event uses the latches as they are when it is binned
flight
a frame longer than 2^20 ticks                 events on that ``t0`` are not binned (UNBINNED)
register write during traffic                  a cluster in flight may use the old or the new value; a
                                               cluster whose first hit is taken after the write uses the
                                               new value
FLUSH against a hit                            the hit in the match stage joins its cluster, then every
                                               open cluster closes; later hits start new clusters
hit that needs an entry when none is free      with any entry closing, the hit waits (``hit_ready`` falls
                                               while it waits); otherwise its own cluster, or the open
                                               cluster with the oldest latest seed, closes with status
                                               bit 0 and the hit then starts a new cluster
READOUT while a readout runs                   ignored
CAPTURE_ARM while a capture is armed           the capture is cleared and re-armed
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

============================================
Run 026: timing repair on revision A's route
============================================

Revision A's routed database of run 022 misses setup at the slow corner by
1.65 ns on 1,130 endpoints, and 41 pins break the slew limit, all on nets
that the router detoured around the overflow. This trial repaired timing
and the slew and capacitance limits on the extracted routed layout, rerouted
the changed nets and extracted again, in up to two rounds, each kept only
if it gained without new violations. It ran on a copy of run 022's routed
database (after the routing ECO), with the slow corner's extraction rules,
the slow and fast libraries and the flow's constraints.

The figures of the router's own extraction, before and after each round,
are listed below.

========================  ==========  ==========  ==========
Figure                    Before      Round 1     Round 2
========================  ==========  ==========  ==========
setup WNS (ns)            -1.688      -1.950      -1.704
setup TNS (ns)            -1009.3     -1326.5     -1087.7
hold WNS (ns)             +0.059      +0.059      +0.059
pins over slew or load    41          1           0
router violations         23,266      23,104      23,174
========================  ==========  ==========  ==========

Both rounds were undone. Each one sized and buffered the late paths, and
the reroute of the changed nets through the same full channels gave back
more than the repair gained. The second round cured every slew and load
fault, at 0.016 ns more setup miss. The run took six minutes on four
threads.

The repair on the routed database was not added to the flow. While the
channels overflow, a reroute of the nets that a repair changes takes the
same detours, so repair after routing cannot close what the route loses.
The hold figure agrees with sign-off's (+0.060 ns), and the setup figure
is within 0.04 ns of it (-1.649 ns).

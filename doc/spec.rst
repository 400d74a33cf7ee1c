=================================================
Posadas-CEP event processor specification
=================================================

1. Design
=========

Posadas-CEP is the event processor of the neutron camera readout chip. It
takes pixel hits from the matrix periphery, groups them into clusters, finds
the neutron capture point of each cluster at 1/16 pixel, sends one 64-bit
event per cluster and counts every event in a time-of-flight histogram of
4096 bins. It is one flat block in sky130 (sky130_fd_sc_hd cells and twelve
OpenRAM macros), with a core clock ``clk`` of 108 MHz and an APB
configuration port on its own 25 MHz clock ``pclk``.

The data flow is hit ingress, cluster builder, pixel store, close queue,
close lanes, event output and histogram. The number of close lanes is the
package parameter ``LANES``, which is 2. That is the value whose synthesized
size comes nearest the planned 88,000 cells, and the one for which the close
bound of section 9.9 is derived.

Revision A is the first closure. Revision B re-closes the frozen revision A
netlist in an outline that is 5% narrower, with every north and west pin at
the same coordinates.

2. Interfaces
=============

2.1 Ports
---------

The ports are listed below. Every port except ``pclk``, ``presetn`` and the
APB group is synchronous to ``clk``.

=================  =====  =====  ======  ==========================================
Port               Dir    Width  Edge    Function
=================  =====  =====  ======  ==========================================
clk                in     1      west    core clock, 108 MHz
rst_n              in     1      west    core reset, low active, asynchronous assert
t0                 in     1      west    time-of-flight start strobe
hit_valid          in     1      north   hit word offered
hit_ready          out    1      north   hit word accepted when both high
hit_data           in     48     north   hit word
event_valid        out    1      north   event word offered
event_ready        in     1      north   event word taken when both high
event_data         out    64     north   event word
hist_valid         out    1      north   histogram readout word offered
hist_ready         in     1      north   readout word taken when both high
hist_data          out    32     north   histogram bin count
pclk               in     1      west    APB clock, 25 MHz, asynchronous to clk
presetn            in     1      west    APB reset, low active, asynchronous assert
apb_sel            in     1      west    APB select
apb_enable         in     1      west    APB access phase
apb_write          in     1      west    APB write
apb_addr           in     12     west    APB byte address
apb_wdata          in     32     west    APB write data
apb_rdata          out    32     west    APB read data
apb_ready          out    1      west    APB ready
apb_slverr         out    1      west    APB error
scan_en            in     1      west    scan shift enable
scan_mode          in     1      west    scan test mode
scan_in            in     16     west    scan chain inputs
scan_out           out    16     west    scan chain outputs
=================  =====  =====  ======  ==========================================

2.2 Hit word
------------

The hit word fields are listed below.

=======  ====  =========================================
Bits     Name  Meaning
=======  ====  =========================================
47:40    col   pixel column, 0 to 255
39:32    row   pixel row, 0 to 255
31:12    toa   time of arrival in time-base ticks
11:2     tot   time over threshold, the hit's charge
1:0      flag  periphery flags
=======  ====  =========================================

2.3 Event word
--------------

The event word fields are listed below.

=======  ======  ===============================================
Bits     Name    Meaning
=======  ======  ===============================================
63:52    x16     capture column in 1/16 pixel, 0 to 4095
51:40    y16     capture row in 1/16 pixel, 0 to 4095
39:20    toa     earliest seed ToA of the cluster (7.3)
19:10    count   number of hits, saturating at 1023
9:4      asym    asymmetry index, 0 to 63
3:2      flags   OR of the flags of the cluster's hits
1:0      status  bit 0 overflow close, bit 1 zero charge
=======  ======  ===============================================

2.4 Handshakes
--------------

All three streams use valid/ready. A word transfers at a rising edge of
``clk`` where valid and ready are both high. Once valid is high, the word and
valid are held until the transfer. Every input is registered at its pin and
every output comes from a flip-flop at its pin. ``event_ready`` and
``hist_ready`` drive the hold enable of their own bus's pin flip-flops
directly, so that the output word changes only at an edge where it
transfers. ``hit_ready`` comes from a flip-flop, and a hit transfers only
at an edge where it is high. The block sees each transfer one cycle late,
at its pin registers, so a four-entry skid buffer (section 6) holds the
hits that transferred before a fall of ``hit_ready`` took effect.

2.5 North pin order
-------------------

The north edge carries 150 pins in the periphery's order, from west to
east: ``hit_data[0]`` to ``hit_data[47]``, ``hit_valid``, ``hit_ready``,
``hist_ready``, ``hist_valid``, ``hist_data[0]`` to ``hist_data[31]``,
``event_ready``, ``event_valid``, ``event_data[0]`` to ``event_data[63]``.
Every north pin lies west of the line at 95% of the revision A width.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The clocks are listed below. Setup is timed at ss_100C_1v60 and hold at
ss_100C_1v60 and ff_n40C_1v95.

=====  ===========  ============  ======================
Clock  func period  shift period  Uncertainty setup/hold
=====  ===========  ============  ======================
clk    9.259 ns     40 ns         0.28 ns / 0.05 ns
pclk   40 ns        40 ns         1.0 ns / 1.0 ns
=====  ===========  ============  ======================

The two clocks are asynchronous. The only crossing is the APB bridge
(3.4).

3.2 Modes
---------

In mode func, ``scan_en`` and ``scan_mode`` are 0. In mode shift both are 1,
both clocks run at 25 MHz from the tester, and each scan chain stays in one
clock domain. In ``scan_mode`` both reset synchronizers and the units' reset
registers are bypassed, so that the tester controls every reset directly.

3.3 Resets
----------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Each is
asserted asynchronously and released through a two-stage synchronizer in
its own domain. In the clk domain each unit then takes the synchronized
reset through a reset register of its own, placed with the unit: the
register is cleared at once with the synchronizer and released one edge
after it, so that every unit leaves reset at the same edge, three edges
after ``rst_n`` rises, and no unit's reset pins sit behind a net that
crosses the die. The clk side of the APB bridge, beside the synchronizer,
takes the synchronizer's output directly. It starts an access only on a
request rise that it sees after the reset (section 3.4), not before the
fourth cycle after its release, when every unit is out of reset. The minimum low time of each reset is listed
below. It covers the synchronizers and the APB handshake; the units'
registers are cleared asynchronously and add nothing to it.

=========  ==============  ==================================================
Reset      Minimum low     Set by
=========  ==============  ==================================================
rst_n      200 ns          4 pclk periods for the bridge to see the core reset, plus 4 clk periods
presetn    160 ns          4 pclk periods
=========  ==============  ==================================================

A core reset alone (``rst_n``) clears every cluster, lane, event and
histogram operation in flight and returns all configuration registers of
section 4 to their reset values. After the units' reset registers release,
the histogram clears all 4096 bins in a sweep of 512 cycles. During the reset
and the sweep, ``hit_ready``, ``event_valid`` and ``hist_valid`` are low. An
APB access that reaches the core while it is in reset completes with
``apb_slverr`` and has no effect. The APB port keeps working.

An APB reset alone (``presetn``) clears the pclk half of the bridge. An
access in flight is abandoned. A write in flight may or may not take effect.
``apb_ready`` is low while ``presetn`` is low. The core keeps working.

3.4 APB bridge
--------------

An access is taken in the pclk domain, held in pclk registers, and raises a
request level that is synchronized into the clk domain by two stages. The
clk side performs a write in one cycle and a read in two, and then raises an
acknowledge level that is synchronized back by two stages, while
``apb_ready`` is held low.
The request then falls, and the acknowledge falls after it (four-phase
handshake). Address, write data and read data are held stable while they
cross, so the crossing is qualified by the request and acknowledge
synchronizers.

After a core reset, the clk side performs no access until it has seen the
request low, so that a request raised before the reset is never performed
late. The core's reset state is synchronized into the pclk domain. An
access that starts, or is waiting, while the core is in reset completes with
``apb_slverr`` once the synchronized reset state has stayed asserted for
three pclk cycles. The wait lets an access that starts just after a reset
ends see the released state and complete normally.

An access takes about 7 pclk cycles.

4. Registers
============

All registers are in the clk domain. A write takes effect at the end of the
clk cycle in which the bridge performs it. The commands TIME_ADJUST,
READOUT and CAPTURE_ARM act one cycle later, from a registered strobe.
FLUSH acts at the end of the second cycle after the write (7.6). Two
tables reach their users later, through registered narrow paths rather
than as wide buses. The
histogram bins against its own copy of the TOF edges, which takes a
TOF_EDGE write one cycle after the register (11.2). Each lane reads one
OFFSET entry through a read port of its own, shortly before it forms the
event (9.6). Addresses that are not listed,
unaligned addresses and writes to read-only registers complete with
``apb_slverr`` and have no effect. Reads of write-only registers return 0.
A write ignores the data bits outside the register's fields, and a read
returns 0 in them, so an OFFSET entry reads back as 8 bits without sign
extension. Apart from the 32-bit counters, no register has a field above
bit 19.

==========  ============  ====  ===========  ============================================
Address     Name          Type  Reset        Fields
==========  ============  ====  ===========  ============================================
0x000       ID            RO    0x5043_01LL  [7:0] LANES
0x004       CONTROL       WO    0            [0] FLUSH, [1] READOUT, [2] CLEAR, [3] CAPTURE_ARM
0x008       STATUS        RO    0            see 4.1
0x00C       TICK          RW    4            [2:0] P, tick of 2^P cycles
0x010       WINDOW        RW    8            [11:0] W, ToA window in ticks
0x014       MARGIN        RW    16           [11:0] M, close latency margin in ticks
0x018       TIME          RO    0            [19:0] time base
0x01C       TIME_ADJUST   WO    0            [19:0] added to the time base, modulo 2^20
0x020       CAPTURE_TOA   RO    0            [19:0] ToA of the captured hit
0x024       CAPTURE_TIME  RO    0            [19:0] time base when that hit was taken
0x028       TILE          RW    0            [7:0] origin column, [15:8] origin row, [18:16] S
0x02C       T0_LATEST     RO    0            [19:0] time base at the latest t0
0x030       T0_PREVIOUS   RO    0            [19:0] time base at the t0 before it
0x040+4k    TOF_EDGE k    RW    4096 k       [19:0] lower edge of TOF bin k, k = 0 to 15
0x080       HITS          RO    0            hits accepted, modulo 2^32
0x084       EVENTS        RO    0            events sent, modulo 2^32
0x088       OVERFLOWS     RO    0            clusters closed by the overflow rule
0x08C       BINNED        RO    0            events counted in the histogram
0x090       UNBINNED      RO    0            events not counted (11.2)
0x100+4i    OFFSET i      RW    0            [7:0] signed offset in 1/16 pixel
==========  ============  ====  ===========  ============================================

4.1 Control and status
----------------------

The CONTROL bits act once for each write that sets them. FLUSH closes every
open cluster (7.6). READOUT starts a histogram readout (11.4) unless one is
running, and CLEAR, written together with READOUT, makes that readout clear
every bin it reads. CAPTURE_ARM clears the capture and arms it for the next
hit (5.3).

The STATUS fields are listed below.

====  ==================  ==============================================
Bit   Name                Meaning
====  ==================  ==============================================
0     READOUT_BUSY        a readout is running
1     SWEEP_BUSY          the clear sweep after a core reset is running
2     CAPTURE_VALID       CAPTURE_TOA and CAPTURE_TIME hold a capture
3     T0_LATEST_VALID     a t0 was seen since the core reset
4     T0_PREVIOUS_VALID   two t0 strobes were seen since the core reset
5     T0_LATEST_EXPIRED   2^20 ticks or more have passed since the latest t0
====  ==================  ==============================================

5. Time base
============

5.1 Count
---------

The time base is a 20-bit counter in the clk domain. A prescaler counts
cycles from 0 to 2^P - 1, and the time base advances by one in the cycle in
which the prescaler reaches 2^P - 1. A write of TICK sets P at the end of
its cycle and restarts the prescaler at 0 one cycle later, so in the cycle
between them the time base advances when the old count's low P bits, with
the new P, are all ones, and one extra advance can fall there when P
becomes smaller. A write of TIME_ADJUST adds its value to the time base,
modulo 2^20, together with any advance in that cycle. After a core reset the
time base and the prescaler start at 0 in the first cycle after the units'
reset registers release.

The ToA of the periphery uses the same tick. Its count is not aligned with
the time base by hardware. Software aligns them with the capture registers.

5.2 Alignment
-------------

After a core reset or a change of P, software writes CAPTURE_ARM, waits for
CAPTURE_VALID, and writes TIME_ADJUST with CAPTURE_TOA minus CAPTURE_TIME.
The time base then counts with the periphery's ToA, within the pipeline
delay of the periphery.

5.3 Capture
-----------

The first hit taken at the pins after a CAPTURE_ARM write stores its ToA in
CAPTURE_TOA and the time base of the cycle in which it was taken in
CAPTURE_TIME, and sets CAPTURE_VALID.

6. Hit ingress
==============

The pin stage registers ``hit_valid`` and ``hit_data`` every cycle. A hit is
taken at an edge where ``hit_valid`` and ``hit_ready`` are both high.
``hit_ready`` is a flip-flop. It is high when the four-entry skid buffer can
take every hit that may arrive before the builder stops it, and low during a
core reset and the clear sweep. Taken hits enter the skid buffer in order
and leave it in order to the builder.

For each taken hit, the lag is the time base of that cycle minus the hit's
ToA, modulo 2^20. The ingress keeps the lag of the latest taken hit. After
a core reset the lag is 0 until the first hit is taken.

6.1 Current time
----------------

The close rule (7.5) uses the current time, which is the ToA of the oldest
hit held between the pins and the builder's match stage. In order, that is
the hit in the match stage, the hit in the prepare stage, the head of the
skid buffer, the hit in the pin register, and a hit that is waiting on the
pins with ``hit_valid`` high and ``hit_ready`` low. When none is held, the
current time is the time base minus the lag of the latest taken hit. A stall
of the input or an idle cycle therefore never ages a cluster faster than its
own hits arrive.

Ages are signed 20-bit differences: the age of a ToA ``s`` is
``now - s`` taken modulo 2^20 and read as a signed number.

7. Cluster builder
==================

7.1 Entries
-----------

The builder has 32 entries. Each entry holds the following state.

===========  ======  ====================================================
Field        Bits    Meaning
===========  ======  ====================================================
state        2       free, open or closing
origin       2 x 9   signed column and row of its 8 x 8 window
bitmap       64      occupied pixels, bit 8 (row - origin row) + (column - origin column)
seed         20      seed ToA
root         5       root entry of its cluster
fill         6       words stored, 0 to 32
start        2       bank of its first word
===========  ======  ====================================================

A cluster is the set of open entries that share a root.

7.2 Match
---------

A hit at column ``c``, row ``r`` with ToA ``t`` matches an open entry when
both hold:

- adjacency: a set bitmap pixel ``(c', r')`` has ``|c - c'| <= 1`` and
  ``|r - r'| <= 1`` (the hit's own pixel included);
- window: ``t - seed``, taken modulo 2^20 as a signed number, lies in
  ``[-W, W]``.

The hit's fields, window bounds and neighbour masks are prepared one cycle
before the match. An entry that the previous hit opened, or a pixel that
the previous hit set, is not in the prepared data. The match of the next hit
against that entry is then formed from the two hits' coordinates, and its
window from the seed that the new entry received (the previous hit's ToA for
a new root, the reference entry's seed for an extension).

7.3 Merge and record
--------------------

Let ``M`` be the set of entries that the hit matches. In the same cycle:

1. Every open entry whose root is the root of some entry in ``M`` takes the
   lowest such root. This is the merge.
2. The hit is recorded in the lowest-numbered entry of ``M`` whose window
   contains the pixel and whose fill is below 32.
3. Otherwise, if ``M`` is not empty, the hit opens an extension entry in the
   lowest-numbered free entry. Its root is the merged root, its seed is the
   seed of the reference entry, the lowest-numbered entry of ``M``, and on
   each axis its origin is the reference origin when the hit lies inside the
   reference window on that axis, the hit minus 6 when the hit lies below
   it, and the hit minus 1 when it lies above it.
4. If ``M`` is empty, the hit opens a new root in the lowest-numbered free
   entry, with origin ``(c - 3, r - 3)``, seed ``t`` and root equal to its
   own index.

An opened entry takes start bank ``a``, where ``a`` is a two-bit count that
advances at every entry that is opened. Recording sets the pixel's bitmap
bit, writes the pixel word (8.1) and increments the fill.

A cluster's ToA is its earliest seed: the seed ``s`` for which ``s' - s``,
taken as a signed 20-bit number, is not negative for any other seed ``s'``
of the cluster. Its latest seed is defined the same way.

7.4 No free entry
-----------------

When the hit needs a free entry and none is free, it is not consumed and
waits in the match stage, and ``hit_ready`` falls once the skid buffer
fills. If any entry is closing, the hit waits until a lane frees one. If
none is closing, one cluster is closed with the overflow status: the hit's
merged cluster if ``M`` is not empty, otherwise the open cluster with the
oldest latest seed (the lowest root on a tie). The merged cluster is chosen
in that cycle and closes in the next (7.5). Closes by age take precedence:
when a cluster is judged old in the cycle in which the overflow close is
chosen, or in which the oldest cluster search starts, the overflow close is
not made and the hit waits for the freed entries. A waiting hit does not hold
its cluster open.

7.5 Close
---------

An open cluster closes when the age of its latest seed exceeds ``W + M``,
compared as signed 20-bit numbers. The age is judged in one cycle and the
cluster closes in the next. A cluster that the hit in the match stage
matches in a cycle is not judged old in that cycle. Closing moves every entry
of the cluster to the closing state in one cycle. Closing entries, and the
entries of a cluster judged old in the previous cycle, match no hit.

7.6 Flush
---------

A FLUSH write that the bridge performs in cycle ``w`` closes every open
cluster at the end of cycle ``w + 2``, the second cycle after the write,
after the hit in the match stage in that cycle is recorded. A hit that
waits for a free entry (7.4) is not recorded before the flush, and the
flush makes no overflow close for it. An overflow close that was chosen for
it in the cycle before the flush is still made. While the oldest cluster
search of 7.4 runs, the flush waits until it ends, and the cluster that the
search chose closes with the overflow status together with the others. The
waiting hit starts a new cluster once an entry is free.

7.7 Descriptors
---------------

For each closed cluster the builder sends one descriptor to the close
queue, which holds the mask of its entries, its earliest seed ToA and the
overflow bit. The builder describes one cluster at a time. It takes a
cluster two cycles after the cycle in which the cluster closes (7.5), reads
the seeds of its entries one entry a cycle to find the earliest, and sends
the descriptor in the cycle after the last entry. A cluster of ``E``
entries that closes in cycle ``c`` therefore reaches the close queue in
cycle ``c + E + 3``, ``E - 1`` cycles later than a cluster of one entry.
A cluster that closes in the same cycle as another, or while another is
being described, waits. The builder takes the next cluster in the cycle after the
last entry of the one before, and of the clusters that wait, the one with
the lowest-numbered entry goes first.

Entries return to free when the lane that read them releases them.

8. Pixel store
==============

8.1 Words and banks
-------------------

The pixel store has four 256 x 32 banks. Entry ``e`` owns rows ``8e`` to
``8e + 7`` of every bank. The ``k``-th word recorded in entry ``e``
(``k = 0`` to ``31``) goes to bank ``(start + k) mod 4`` and row
``8e + floor(k / 4)``, so each entry's words are spread evenly over the four
banks. A pixel word holds column ``[7:0]``, row ``[15:8]``, ToT ``[25:16]``
and flags ``[27:26]``, with the other bits zero. The builder writes through
port 0, at most one word a cycle.

Entry ``e`` holds ``c(e, b) = floor(fill / 4) + 1`` words in bank ``b`` when
``(b - start) mod 4 < fill mod 4``, and ``floor(fill / 4)`` otherwise, in rows
``8e`` upwards.

8.2 Lane reads
--------------

A lane asks for one word a cycle, from any bank. Port 1 of each bank serves
one lane, and port 0 serves a second lane that asks for the same bank in
the same cycle. The builder's write uses port 0 as well, and it gives way
to the second lane's read: it is kept in a holding register of the pixel
store and written in the next cycle. A write that waits is written ahead of
any read in that next cycle, so that no write lags by more than one cycle.
The lanes read only closed entries, which no hit has written for several
cycles, so a waiting write never meets a read of its own word.

The use of port 0 of a bank in one cycle is decided in the order below.

========  ======================================================
Priority  Use of port 0
========  ======================================================
1         write that waited from the previous cycle
2         read of the second lane that asks for the bank
3         builder write of this cycle
========  ======================================================

Of two lanes that ask for one bank, port 1 goes to the lane whose entry
started first, by the start order registered at the end of the previous
cycle (the lower-numbered lane when both started in the same cycle). A
lane that starts a new entry therefore ranks by its previous entry's start
in that first cycle, and takes its place in the order from the next one. A
lane whose bank has port 1 taken by another lane and port 0 taken by a
waiting write is held: it asks for the same word again in the next cycle.
A repeated request does not count as an entry start. With more than two
lanes, all rank by the same registered start order. The first takes port 1,
the second takes port 0 unless a waiting write has it, and the others are
held.

Both ports are registered in the bank wrapper, each in flip-flops beside
the macro with no logic in front, because the data is valid only after the
falling edge. The macro takes the address at the end of the request cycle
and the wrapper registers its output one cycle later, so read data reaches
the lane two cycles after the request that was served.

8.3 Write pause
---------------

Each lane counts the cycles in which it is held, from the cycle that takes
its descriptor. At the 15th it asks for a pause of hit intake, and it
releases the pause after the last read of its second pass. The hit ingress
registers the request, and while it is set it offers no hit to the
builder, so the skid buffer fills and ``hit_ready`` can fall. The hits
already in the builder's prepare and match stages are recorded as usual.
No event changes, because a pause acts as a gap in the input, and the
close rule takes the waiting hit's ToA as the current time (6.1). Section 9.9 derives the bound that this gives. The builder
does not steer a write to another bank, because the pause already bounds
the holds.

9. Close queue and lanes
========================

9.1 Dispatch
------------

The close queue holds up to 32 descriptors in the order in which the
builder sends them (7.7). The oldest goes to the lowest-numbered idle
lane. When a lane has read its cluster twice, it releases the cluster's
entries.

9.2 Read walk
-------------

A lane reads its cluster's entries in increasing order. In entry ``e`` it
reads words ``k = 0`` to ``fill - 1``, word ``k`` from bank
``(start + k) mod 4`` and row ``8e + floor(k / 4)`` (8.1), one word in each
cycle in which it is not held. Pass 2 repeats the same walk. The order of
words within a pass does not change any result.

The lane learns the fill and start bank of each entry through its own read
port into the builder. The lane sends an entry index from a flip-flop, the
builder returns that entry's fill and start from a flip-flop one cycle
later, and the lane forms a read request from them in the cycle they
arrive. Fill and start of a closing entry do not change until its release.
Indices are sent one a cycle, up to four entries ahead of the walk, so a
cluster of one-word entries is still read one word a cycle. The signals
between a lane, the builder and the pixel store are listed below.

===========  ====  =====  ===================================================
Signal       Dir   Width  Function
===========  ====  =====  ===================================================
fill_index   out   5      entry whose fill and start the lane asks for
fill_data    in    8      fill ``[5:0]`` and start ``[7:6]`` of that entry,
                          one cycle after the index
rd_en        out   1      read request
rd_bank      out   2      bank of the request
rd_row       out   8      row of the request
rd_first     out   1      the request is word 0 of an entry
rd_held      in    1      the request was not served and repeats
write_pause  out   1      pause of hit intake (8.3)
===========  ====  =====  ===================================================

Every output of the lane leaves a flip-flop. The request of each cycle is
formed a cycle ahead, and a held request stays in its flip-flops.

9.3 Pass 1: moments
-------------------

For each word with column ``x``, row ``y`` and ToT ``q``, with ``dx`` and
``dy`` taken from any reference pixel of the cluster, pass 1 forms

- ``S0 = sum q``, ``Sx = sum q dx``, ``Sy = sum q dy``,
- ``Sxx = sum q dx^2``, ``Syy = sum q dy^2``, ``Sxy = sum q dx dy``,
- the hit count ``n`` and the OR of the flags.

Every sum is exact. A cluster holds at most 1,024 words of ToT 1,023, so
``S0`` is at most 1,047,552 and fits 20 bits unsigned. The second moments
fit 37 bits signed.

9.4 Principal axis
------------------

The covariance terms are ``Cxx = S0 Sxx - Sx^2``, ``Cyy = S0 Syy - Sy^2``
and ``Cxy = S0 Sxy - Sx Sy``, all exact. Then ``A = Cxx - Cyy`` and
``B = 2 Cxy`` (58 bits signed). They do not depend on the reference pixel.

If ``A = B = 0`` the axis is ``(ux, uy) = (16384, 0)``. Otherwise ``k`` is
the least shift for which ``a = A >>> k`` and ``b = B >>> k`` both lie in
``[-8192, 8191]`` (``>>>`` is an arithmetic shift, rounding towards minus
infinity), and two CORDIC runs of 14 iterations each give the axis. Angles
are in units of 1/65536 of a turn, and ``T[i]`` is
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1 for ``i`` = 0
to 13.

Vectoring run, on 18-bit signed ``x``, ``y`` and ``z``:

- start: ``(x, y, z) = (a, b, 0)`` if ``a >= 0``; ``(b, -a, 16384)`` if
  ``a < 0`` and ``b >= 0``; ``(-b, a, -16384)`` otherwise;
- step ``i``: if ``y >= 0`` then ``x += y >>> i``, ``y -= x >>> i``,
  ``z += T[i]``, else ``x -= y >>> i``, ``y += x >>> i``, ``z -= T[i]``,
  with both right sides formed from the values before the step;
- result: ``theta = z >>> 1``.

Rotation run:

- start: ``(x, y, z) = (9949, 0, theta)``;
- step ``i``: if ``z >= 0`` then ``x -= y >>> i``, ``y += x >>> i``,
  ``z -= T[i]``, else ``x += y >>> i``, ``y -= x >>> i``, ``z += T[i]``,
  again from the values before the step;
- result: ``(ux, uy) = (x, y)``, the axis in units of 1/16384.

For every theta that the vectoring run can give, ``|ux|`` and ``|uy|`` stay
within 16,388, so the axis fits 16 bits signed.

9.5 Pass 2: charge split
------------------------

For each word pass 2 forms the projection
``P = ux (S0 dx - Sx) + uy (S0 dy - Sy)``, which does not depend on the
reference pixel (48 bits signed). Words with ``P >= 0`` add their ToT to
``QA``. The asymmetry index is ``min(63, floor(64 QA / S0))``.

9.6 Capture point
-----------------

With ``X = sum q x`` and ``Y = sum q y`` over absolute coordinates, the
centroid in 1/16 pixel is ``xc = floor((32 X + S0) / (2 S0))`` and
``yc = floor((32 Y + S0) / (2 S0))``, which is the centroid rounded half up.
With ``o`` the signed offset table entry at the asymmetry index:

- ``x16 = clamp(xc + ((o ux + 8192) >>> 14), 0, 4095)``,
- ``y16 = clamp(yc + ((o uy + 8192) >>> 14), 0, 4095)``.

Each lane reads ``o`` through its own read port of the offset table, which
carries a 6-bit index to the table and one 8-bit entry back. The steps are
listed below, with cycle ``d`` the one in which the divider forms the last
digit of the asymmetry.

=========  ===============================================================
Cycle      Step
=========  ===============================================================
d          the lane registers the asymmetry index, which drives the port
d + 1      the table registers the entry at that index, beside the table
d + 2      the lane registers the entry
d + 3      the lane forms the capture point and registers the event word
=========  ===============================================================

``o`` is therefore the entry as it stands after the end of cycle ``d``. An
OFFSET write that the bridge performs in cycle ``d`` or earlier is used, and
a later one is not.

9.7 Degenerate clusters
-----------------------

A cluster with ``S0 = 0`` gives ``x16 = y16 = 0``, asymmetry 0 and status
bit 1. A cluster of one hit has ``A = B = 0``, so its axis is
``(16384, 0)``, its projection is 0 and its asymmetry index is 63.

9.8 Event
---------

The event carries ``x16``, ``y16``, the cluster's earliest seed ToA,
``min(n, 1023)``, the asymmetry index, the OR of the flags and the status
(bit 0 for an overflow close, bit 1 for zero charge).

9.9 Close time
--------------

The close time of a cluster is counted from the cycle in which a lane takes
its descriptor to the cycle in which the lane offers its event, less the
cycles in which the event output holds the lane back (``event_ready`` low,
the histogram busy, or another lane's event taken first). A lane keeps its
finished event and takes no descriptor until the event is taken, so the
event output never holds it back within that span, and nothing is
subtracted. The close time of an ``N``-hit cluster is at most ``2N + 48``
cycles, for every cluster, and an assertion in the lane checks exactly this
bound on every close.

With the descriptor taken in cycle 0, the schedule of a close is listed
below, where ``h1`` and ``h2`` are the cycles in which the lane is held in
pass 1 and pass 2.

=============================  ===================  ================================
Step                           Cycle                Work
=============================  ===================  ================================
first entry index sent         0                    descriptor taken
first pass 1 request           3                    fill and start returned (9.2)
last pass 1 request            ``N + 2 + h1``       one word a cycle when not held
first pass 2 request           ``N + 18 + h1``      sums, covariance, axis (9.3, 9.4)
last pass 2 request            ``2N + 17 + h``      ``h = h1 + h2``
event offered                  ``2N + 28 + h``      split, asymmetry, capture point
=============================  ===================  ================================

A pass therefore takes ``N + h1`` (or ``N + h2``) cycles, and the lane's
cycles outside its passes are exactly 28. A second assertion checks that
the cycles without a read request are at most 28, because the slack of the
bound can hide an overrun there.

A lane is held only when the other lane reads the same bank on port 1 and
port 0 writes a word that waited from the previous cycle (8.2). Each hold
ends the coincidence of the two lanes' banks, since the held lane repeats
its word while the other moves on, and only a new entry start can bring
them back into one bank. Since the order is registered (8.2), the held
lane is the later starter except in the first cycle of an entry, so a
hold can fall on an entry start of either lane, and the number of entries
alone does not bound ``h``.

The write pause of section 8.3 bounds ``h`` for every cluster. The pause
request leaves the lane in the cycle after the 15th hold and the hit
ingress registers it, so no hit enters the builder's prepare stage after
the end of that cycle. A hold needs a write that waited, and a write that
leads to a later hold than the 15th comes from a hit recorded in the cycle
before the 15th hold or later. Only five hits qualify: the two in the
builder's match and prepare stages in that cycle and the three that the
ingress passes on at its end and at the end of the next two cycles. Each write waits at most once, so at most five more holds follow,
even when one of these hits waits for a free entry. Hence ``h <= 20`` and
a close takes at most ``2N + 28 + 20 = 2N + 48`` cycles. The pause count
is set as 48 less the 28 cycles without a read request less these five,
so a longer schedule outside the passes lowers it by as much.

The derivation covers two lanes, the value of ``LANES`` (section 1), and
it does not hold for more. With three or more lanes a lane that ranks third
on a bank is held without any write (8.2), so the write pause does not
bound those holds.

Two of the cycles outside the passes are the offset table read (9.6).

10. Event output
================

Finished events from the lanes are taken one a cycle in round-robin order,
pass two pipeline stages and a two-entry skid buffer, and reach the pin
flip-flops. Events are sent only when the histogram can take them, so an
event that transfers on the port is always counted. The order of events
from different lanes is free.

11. Histogram
=============

11.1 t0
-------

``t0`` is registered at its pin. At each rising edge of the registered
strobe, T0_PREVIOUS takes T0_LATEST, and T0_LATEST takes the time base of
that cycle. A core reset clears the pin register, so a t0 that is high when
the reset ends counts as a rising edge. A frame counter, restarted at each
t0, counts time base advances, and sets T0_LATEST_EXPIRED when it reaches
2^20. The expired flag moves to the previous latch with its value.

An advance is a cycle in which the time base is exactly one more than in
the cycle before, whatever made it so. A tick in the cycle of a
TIME_ADJUST write (section 5.1) is therefore counted only if the write
adds 0, and a write that adds 1 in a cycle without a tick counts as an
advance.

11.2 Bin
--------

An event is counted in the cycle after it transfers on the event port. Its
bin is formed as follows.

- Latch: if T0_LATEST is valid and ``toa - T0_LATEST``, taken as a signed
  20-bit number, is not negative, the latest latch is used. Otherwise the
  previous latch is used, if valid.
- TOF: ``toa`` minus the latch, modulo 2^20.
- TOF bin: the number of edges ``k`` with ``TOF >= TOF_EDGE k`` (unsigned),
  minus one.
- Tile column: ``(x16 - 16 origin column) >>> (4 + S)`` as a signed number,
  with ``S`` limited to 4; tile row likewise from ``y16``.
- Bin index: tile row ``[11:8]``, tile column ``[7:4]``, TOF bin ``[3:0]``.

The event is not binned, and UNBINNED counts it, when no latch is valid,
the used latch is expired, no edge is passed, a tile lies outside 0 to 15,
or the event has status bit 1. Otherwise BINNED counts it.

The edges are the histogram's own copy of the TOF_EDGE registers. A
TOF_EDGE write is registered with its index on a 25-signal write bus from
the register block, and the copy takes the value at the end of the next
cycle. An event whose TOF bin is formed (cycle 2 in 11.3) after that cycle
uses the new edge. APB reads return the register block's value.

11.3 Update pipeline
--------------------

Bank is ``bin[2:0]`` and row ``bin[11:3]``. Each bank has a wrapper, placed
beside its macro, that holds the read-modify-write stage of that bank with
its own forwarding, and uses port 0 of the macro only. The histogram's issue
stage chooses at most one operation a cycle (an event update, a readout
word or a row of the clear sweep) and sends it to all eight wrappers on one
registered operation bus. Readout words come back on one shared 32-bit
bus, which passes through the wrappers in bank order, from bank 0 to bank
7, and ends at the pin stage. The operation bus is listed below.

==========  =====  =============================================================
Signal      Width  Meaning
==========  =====  =============================================================
op_valid    1      an operation is on the bus in this cycle
op_kind     2      0 update, 1 read, 2 read and clear, 3 clear sweep
op_bank     3      bank, ignored by the clear sweep
op_row      9      row
==========  =====  =============================================================

The cycles of one operation are listed below, counted from the cycle in
which its event transfers on the event port (cycle 0) and for an event that
finds the bank free. A readout word enters at cycle 3.

=====  ========  ===============================================================
Cycle  Stage     Work
=====  ========  ===============================================================
1      map       latch, TOF and tiles are registered
2      bin       TOF bin from the edge copy, bin into the event queue
3      issue     operation chosen and registered on the operation bus
4      request   wrapper of the bank decodes the bus, macro takes the read address
5      read      read data registered beside the macro, forwarding decided
6      modify    count plus one, saturating at 2^32 - 1, or zero for a clear,
                 written to the macro at the end of the cycle; readout word
                 registered
7      return    readout word on the shared bus, into the pin stage
=====  ========  ===============================================================

A count is therefore written at the end of cycle 6 after its event
transfers, when no other operation holds the bank. An operation waits in
the issue stage when the operation issued two cycles before it writes the
same bank, because its request cycle would meet that write, so the macro
sees at most one access a cycle. An operation issued in the cycle after
another on the same bin takes the earlier one's result instead of the
macro data, and every later one reads the bin after the write. When the
event queue cannot take every event that may still transfer, the event
port is held.

11.4 Readout
------------

A READOUT write streams all 4096 bins in index order on the histogram
port. Each readout word is an operation of the update pipeline, which reads
the bin and, when CLEAR was set, writes zero. An event is therefore counted
in exactly one readout. When events and readout words are both waiting,
they take the pipeline in turn. A readout word is issued only when the pin
stage (six words) has room for it and for every readout word in flight, so
an operation never waits after issue. With ``hist_ready`` high and no
events waiting, the port sends one word a cycle.

11.5 Clear sweep
----------------

After a core reset the issue stage sends a clear sweep operation for rows 0
to 511, one a cycle, and every wrapper writes zero to that row of its macro
in the request cycle. SWEEP_BUSY is set until the last row has been issued,
512 cycles, and no event or readout word is issued before it falls.

12. Throughput and latency
==========================

A cluster of ``N`` hits takes one builder cycle per hit, and a lane closes
it within ``2N + 48`` cycles (9.9). The two lanes therefore sustain one hit
in two cycles on 24-hit clusters. When the lane is not held, a close takes
``2N + 28`` cycles. The event is taken in the cycle in which it is offered
when the output is free, and the lane takes its next descriptor in the
following cycle, so on the sustained workload a lane
spends ``2N + 29`` cycles on each cluster, dispatch included (77 cycles for
24 hits, 0.62 hits a cycle for two lanes). The sustained workload of the
testbench measures ``hits_per_kcycle``, 1000 times the hits accepted over
the cycles of its measured window.

13. Limits
==========

The limits of the design that verification must know are listed below.

==========================================  ====================================================
Case                                        Outcome
==========================================  ====================================================
More than 32 entries needed                 overflow close (7.4), counted in OVERFLOWS
Cluster of more than 1023 hits              count saturates
Ties in entry order                         seeds, origins and overflow choice follow entry
                                            numbers, so events match a model that numbers
                                            entries differently only where every hit of a
                                            cluster lies within W of every seed
Register write during traffic               a cluster in flight may use either value
Straight track along (+1, -1) or (-1, +1)   about two entries per 7 pixels, against one for
                                            other straight tracks, because the window reaches
                                            3 pixels below its seed and 4 above and an
                                            extension keeps the reference origin on an axis
                                            that is inside (a 62-pixel track takes 19 entries)
==========================================  ====================================================

14. Floorplan
=============

14.1 Outline
------------

The outline is a rectangle 2.2 times as wide as it is high, sized so that
the synthesized cells, at the sizes that placement gives them, fill half
of the core less the macros. Revision A is 3226.44 um by 1466.56 um
(4,731,730 um2), with the core 5.52 um inside the west and east edges and
5.44 um and 3.2 um inside the south and north edges, 536 rows of 6,990
sites. The twelve macros take 3,039,158 um2 of the core's 4,687,826 um2,
which leaves 1,648,668 um2 for the cells. The synthesized cells fill
52.6% of it (run 044), over the 50 +/- 2% that the outline was sized for,
because the netlist has grown since and the die area limit keeps the
outline from growing with it. Revision B takes away the east 5% of
revision A's width, full height, and is 3064.98 um wide (4,494,969 um2,
6,639 sites, 1,413,229 um2 less the macros, 61.3% at the start). Both outlines
lie within the limits of the sign-off configuration (at most 4,740,000
and 4,503,000 um2, aspect 2.19 to 2.21 and 2.08 to 2.10), and revision A's
is the largest that its limit allows at this aspect. An outline derived
from the synthesized area alone (3202.52 by 1455.68 um, run 038) came to
53.0%, because placement sizes the cells up.

14.2 Macro tiers
----------------

The twelve SRAM macros stand in three tiers against the south edge, each
ending 4 um (the keep-out) west of revision B's core edge, so that
revision B moves standard cells only. The macros of a tier are 20 um
apart. The gaps hold no rows, since rows under 14 um between two keep-outs
are removed, and carry only the banks' edge pins. Each upper tier's top
edge is placed 0.8 um above a multiple of 6.9 um, so that the router
reaches the pins of its top face. The tiers are listed below, orientations
as in DEF.

====  ===========================  ===========  ===============================================
Tier  Macros, west to east         Orientation  Faces
====  ===========================  ===========  ===============================================
1     hist0, hist1, hist2, hist3   FS           port 0 north, onto the histogram channel
2     hist7, hist6, hist5, hist4   N            port 0 south, onto the histogram channel
3     pix0, pix1, pix2, pix3       N            port 0 south onto channel 2-3, port 1 north
                                                onto the north band
====  ===========================  ===========  ===============================================

The histogram tiers face one channel of 45.5 um, which holds the eight
bank wrappers with their read-modify-write stages, the operation bus and
the readout bus. The upper tier runs east to west, so that the readout
bus, which passes from bank to bank in bank order, turns once at the east
end. Channel 2-3 (71.7 um) carries the builder's writes and the lanes'
second reads on port 0, and the north band (110.2 um) the lanes' reads on
port 1 and the pin registers. The pixel-store tier ends 525 um west of
the histogram tiers' east end, so that a block of logic stands on each
side of it: the builder's on the west, above a 257.5 um strip beside the
histogram tiers, and the lanes' on the east. Revision A's east strip, the
161.5 um beyond revision B's core edge, also holds logic.

This arrangement was chosen over the first pass's three mixed tiers by
global routing in revision B's outline on two placement seeds, where it
overflowed by a third less and met setup after the tree (run 037).

14.3 Logic regions
------------------

The regions are the logic blocks and channels named above. Global
placement aims at a density of 0.70, the most that a region may reach in
revision B, and cells swell for routing up to 0.75 at most. The units are
not fenced: the placer closes a region that holds cells to every other
cell, clock and port buffers included (run 037). The pins and the macro
faces hold them instead, and each run records their centres. The placed
density of each region in revision A is listed below (run 044, taps and
placement buffers included, from ``make regions``).

============  ========  =========  =======
Region        Free mm2  Cells mm2  Density
============  ========  =========  =======
west strip       0.226      0.145    63.9%
hist channel     0.127      0.057    45.0%
channel 2-3      0.231      0.126    54.7%
west side        0.217      0.142    65.2%
east side        0.274      0.173    63.2%
north band       0.354      0.215    60.6%
east strip       0.145      0.090    62.1%
other            0.074      0.000     0.0%
total            1.649      0.948    57.5%
============  ========  =========  =======

14.4 Power grid and pins
------------------------

The grid has met1 rails on the rows, met4 straps of 1.6 um at a 108.56 um
pitch over the cells, and met5 straps of 1.6 um at a 27.2 um pitch that
run to the west and east die edges. A macro grid of met5 joins each SRAM's
met4 supply pins. The chip grid feeds the block at the west and east ends
of every met5 strap. The static drop is almost all on the met5 straps
between the edges and the middle of the die. A met1 rail between two met4
straps 108.56 um apart carries about 14 uA at the block's 170 mW and
drops under 0.1 mV, so the met4 pitch is set by the signal tracks that the
straps and their via stacks take rather than by the drop: at 27.14 um they
took 9.9% of global routing's resources (run 037).

The hit, histogram and event buses leave on the north edge in the
periphery's order, each spread over the unit that drives or takes it: the
hit bus from 20 to 500 um over the builder, the histogram stream from 540
to 900 um, and the event bus from 1,500 to 2,700 um over the lanes, all
west of the 95% line. APB, t0, clocks, resets and scan leave on the west
edge.

14.5 Wire budget
----------------

The macros obstruct met1 to met4, so every signal runs in the free area
between them. A gcell of 6.9 um offers 20.3 met1, 15.0 met2, 10.1 met3
and 7.5 met4 tracks, of which global routing keeps back 45, 35, 20 and 15%
for pin access and rails. A met4 strap with its via stacks takes 1.6 um
of met4 and of met2 where it crosses. That gives about 5.0 m of wire per
mm2 of free area with the present grid (4.5 m with straps at 27.14 um),
and the budget is 65% of it, region by region.
``make budget`` counts each region's capacity from the layout's tracks and
straps, and the global route's wire in it from the route guides, and the
global route's wire by unit. With the present netlist, global routing
uses 68% of revision A's capacity and 80% of revision B's (run 044),
channel 2-3 81% and 95%, and the builder's strip in tier 2 west 86% and
94%. The builder's own nets take 1.6 to 1.7 m, the lanes 0.6 to 0.73 m
each and the histogram 0.5 m.

14.6 Revision B regions
-----------------------

Revision B keeps the macros, the pins and the grid of revision A and loses
the east strip, so its cells move into the other regions. The placed
density of each region in revision B is listed below (run 044, from
``make REV=b regions``).

============  ========  =========  =======
Region        Free mm2  Cells mm2  Density
============  ========  =========  =======
west strip       0.226      0.172    76.1%
hist channel     0.127      0.058    45.4%
channel 2-3      0.219      0.148    67.8%
west side        0.217      0.166    76.7%
east side        0.210      0.161    76.5%
north band       0.336      0.256    76.1%
east strip       0.004      0.000     0.5%
other            0.074      0.000     0.0%
total            1.413      0.962    68.0%
============  ========  =========  =======

The west strip, both blocks beside the pixel-store tier and the north
band stand above the 70% that review finding R15 allows, and the
histogram channel well under it. Revision B's placement adds repair
buffers of its own to revision A's netlist, so its total (68.0%) is above
the 61.3% at the start.

14.7 Revision B netlist
-----------------------

Revision B starts from revision A's final netlist. The taps, fill cells,
antenna diodes and the clock tree are taken out, and each sink of the tree
goes back onto the clock port or clock gate output that fed it, since
revision B places its own taps and builds its own tree. The repeaters
that revision A's repairs added are taken out as well, because they were
placed for revision A's layout and run across the narrower die. Loads
behind an odd number of those inverters keep one inverter, and the port
buffers stay. Every logic cell, cell size and scan connection of revision
A stays. Revision B's layout then keeps the logic through every repair,
with no pin swaps, rebuilt cones or copied gates, so it differs from
revision A only by sizes, buffers, inverter pairs and hold repair.

After global
placement each unit's reset net of 256 loads or more is given a buffer
tree by place, three levels of quarters with leaves of about 40 registers,
so that no reset pin sits behind a long chain of repair buffers. Every loaded input but the
clocks then has a buffer of its own, added where timing-driven placement
left none, and timing repair keeps these buffers, so that no input meets
logic directly.

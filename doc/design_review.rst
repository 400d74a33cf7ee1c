=====================================
Posadas-CEP design review findings
=====================================

1. Scope
========

The plan was reviewed against the requirements before design work, in three
independent reads (ordinary operation, limits and mode changes, budgets),
and once more later on the cases listed in section 3.
Each finding below was worked through the plan with a concrete case, and
the plan or the specification was changed as stated. The last column names
the bench run (``+test=NAME`` of the top-level testbench), assertion or
layout run that covers the finding.

2. Findings on the plan
=======================

The findings of the first review are listed below.

====  ========  ============================================  ============================================  ===========================================
ID    Severity  Failing case                                  Fix                                           Covered by
====  ========  ============================================  ============================================  ===========================================
R1    high      A straight line of 200 hits at one ToA takes  A waiting hit does not hold its cluster       run ``overflow``: no hang, overflow events as
                every entry. The next hit matches the line    open. With no free entry, its own cluster     the model gives them, every hit in exactly
                every cycle, the cluster is never closed and  or else the oldest open cluster is closed     one event
                ``hit_ready`` stays low.                      with the overflow status (specification
                                                              7.4).
R2    high      ``event_ready`` held low for 400 cycles       Closing uses the ToA of the oldest held       run ``stalls``: each cluster gives one
                while a cluster has 10 of 24 hits. The time   hit, or the time base less the last lag       event
                base closes it and its tail becomes more      when none is held (specification 6.1).
                events.
R3    high      The second hit of a cluster is prepared       The relation to the entry just opened is      run ``tracks``: one-pixel tracks at one
                against the entry its seed is opening in      formed from the two hits and selected         hit per cycle, second hit in the next
                the same cycle, and starts a second cluster.  inside the loop (specification 7.2).          cycle
R4    high      A 24-pixel line took 5 or 6 entries and put   Extension entries grow away from the          lane assertion on ``2N + 48``; run
                9 of 24 words in one bank, so a close took    matched entry, and words are spread over      ``workload`` prints hits_per_kcycle (625
                about 100 cycles against 96.                  the banks (specification 7.3, 8.1). Lane      with two lanes, against a goal of 500)
                                                              work outside the passes is at most 26
                                                              cycles.
R5    high      A readout clears a bin between the read and   Each readout word is an operation of the      run ``readout``: events to one bin every
                the write of an update, so one count          update pipeline, with forwarding              cycle around the readout, each counted once
                appears in two readouts or none.              (specification 11.4).
R6    high      ``event_ready`` falls while a word is on the  The ready inputs drive the hold enable of     run ``toggle``: ready toggled at random on
                pins. A registered copy of ready moves the    their pin flip-flops directly, behind a       both output buses, no word lost or repeated
                output on, so a word is lost and the next     two-entry skid buffer (specification 2.4).
                one is sent twice.
R7    high      The west block and north band were to hold    Channels and the revision A east strip are    region tables of both revisions in the
                0.89 mm2 of cells, over 84% dense.            placement regions, lanes go where there is    specification (14.3, 14.6); runs 005 to
                                                              room, and no region exceeds 70% in            013. Not met: revision B's west block is
                                                              revision B.                                   at 89% and global routing overflows
R8    medium    Tiers with 60 um gaps ended past the 95%      40 um gaps inside a tier, 60 um or more       the CI floorplan check holds every macro
                line, so revision B could not keep the        between tiers.                                and halo to the 95% line
                macros.
R9    medium    The logic budget left out the scan            About 7.4 ns for logic, and the match loop    placed slow-corner timing with the loop's
                flip-flop's clock-to-output and setup.        budgeted gate by gate.                        worst paths, recorded in runs/
R10   medium    Lanes of 12,000 cells give 28% for two lanes  Lanes planned at 15,000 cells. The outline    first synthesis cell count by unit in
                fewer, against the requirements' third.       is recomputed from the first synthesis.       runs/, with LANES set from it
R11   medium    An event in flight when t0 arrives is         The previous t0 is kept for events whose      run ``t0frame``: events straddling t0 and one
                binned 2^20 - 100 ticks out, and frames       ToA precedes the latest one, and a TOF past   frame longer than the span
                longer than 2^20 cycles wrapped silently.     2^20 ticks is not binned (specification
                                                              11.1, 11.2).
R12   medium    One pclk chain of about 90 flip-flops cannot  The 15 clk chains are balanced within 5%      scan shift simulation through every chain
                be within 5% of clk chains of several         of each other, and the pclk chain stands      (tools), 756 to 757 flip-flops on clk and
                hundred.                                      alone.                                        76 on pclk in revision A's final netlist
====  ========  ============================================  ============================================  ===========================================

3. Findings of the second review
================================

The cases below were found later by reading the plan and the requirements.
Each was entered in the specification and the test plan before the RTL was
written.

====  ========  ============================================  ============================================  ===========================================
ID    Severity  Failing case                                  Fix                                           Covered by
====  ========  ============================================  ============================================  ===========================================
S1    high      Nothing aligns the time base with the         TIME_ADJUST adds to the time base, and        run ``registers``: alignment by capture
                periphery's ToA count. After a core reset     CAPTURE_TOA and CAPTURE_TIME record a hit's   and adjust
                alone, every TOF is offset and every open     ToA with the time base (specification 5.2).
                cluster closes at once.
S2    high      With all 32 entries open and a hit that       A waiting hit closes a cluster only when no   run ``overflow``
                matches none, the overflow rule closes one    entry is closing (specification 7.4).
                cluster a cycle until every cluster is cut
                short.
S3    high      After a stall, hits every second cycle let    The idle time is the time base less the       run ``stalls`` (backlog drained at one hit every second cycle)
                the current time jump to the time base in     lag of the latest taken hit (specification
                the idle cycle, so clusters of the backlog    6.1).
                close early and split.
S4    high      Four single-hit clusters all wrote bank 0,    Each entry's words rotate over the banks      run ``tracks`` with the lane assertion,
                and a fifth hit merged them, so each pass     from a start bank that advances at every      which holds every close to ``2N + 48``
                took 17 to 20 cycles and the close exceeded   opened entry (specification 8.1). Finding     (specification 9.9)
                ``2N + 48``.                                  R13 removes the remaining limit.
S5    high      After an extension entry is opened, the       The bypass compares with the seed that the    run ``tracks``: the case with and without
                bypass compared the next hit with the         new entry receives (specification 7.2).       an idle cycle
                previous hit's ToA, so an idle cycle changed
                the events.
====  ========  ============================================  ============================================  ===========================================

4. Findings on the revised plan
===============================

The plan's pixel store and close bound were revised after the first full
layout pass and read once more for budget faults. The findings on the
lanes' read path are listed below.

====  ========  ============================================  ============================================  ===========================================
ID    Severity  Failing case                                  Fix                                           Covered by
====  ========  ============================================  ============================================  ===========================================
R13   high      Single hits at (10,10), (12,10), (10,12) and  Lanes read any bank, port 0 serves a second   lane assertion at exactly ``2N + 48`` on
                (12,12) at one ToA put four words in bank 0,  reader, and a write that meets it waits one   every close; the case closes in 36 cycles
                and (11,11) merges them. With fixed bank      cycle (specification 8.2, 9.2). The close     (53 with the fixed rotation), bound 58
                turns the plan listed the close as a limit.   bound has no exception (9.9).
R18   high      Eight single hits on one row, at x = 0, 2     Same read schedule. The bound runs from the   lane assertion; the case closes in 56
                up to 14, land in bank 0, and seven hits      descriptor to the offered event, less the     cycles (85 with the fixed rotation, which
                bridge them (N = 15). Fixed turns take 85     cycles the event output holds the lane. A     fired the assertion), bound 78; run
                cycles against 78, and any dispatch cycle     lane held 15 times pauses hit intake, so      ``workload`` gives 625 hits per kcycle
                puts two lanes at exactly ``2N + 48``,        holds stay at 20 or fewer
                under 500 hits per kcycle.                    (specification 8.3, 9.9).
====  ========  ============================================  ============================================  ===========================================

The findings on wire and floorplan are listed below.

====  ========  ============================================  ============================================  ===========================================
ID    Severity  Failing case                                  Fix                                           Covered by
====  ========  ============================================  ============================================  ===========================================
R14   high      Eight histogram banks in two full-width       The read-modify-write stage stands in each    run 036a (47 nets between the pipeline and
                tiers leave the builder and lanes about       bank wrapper, behind one narrow operation     its banks, 376 before); run 037 (two
                0.81 mm2 near the pixel banks in revision B,  bus and one readout bus (specification        arrangements compared); region tables in
                where they need 1.0 mm2 at 70%, and the       11.3); the arrangement comes from revision    the specification (14.3)
                histogram channel carries 315 bank signals.   B's region table (14.2).
R15   medium    At a 65% cap the cells need 1.272 of          4 um keep-outs, 20 um tier gaps with no       region tables of both revisions in the
                revision B's 1.418 mm2, leaving a 5.9 um      rows, density held to 0.70 in placement       specification (14.3), from ``make
                band around the macros for keep-outs, gaps    (specification 14.2, 14.3).                   regions``; not met: revision B's blocks
                and growth.                                                                                 beside the pixel tier exceed 70%
R16   high      A whole-block wire total cannot show that     Capacity and wire by region and by unit       ``make budget`` on two placement seeds
                the design routes: run 022 used 56% of all    (specification 14.5), with a budget of 65%    (runs 037, 038, 040); not met: revision A
                tracks and overflowed by 74,416 edges.        of capacity.                                  uses 66% in all and channel 2-3 82%,
                                                                                                            revision B 87% in all (run 039)
R17   medium    A 20 um gap between two banks can hold        Tier gaps keep no rows (keep-outs and the     sign-off grid check (runs 038, 039); the
                rows whose rails the macros cut off from the  14 um row minimum); the met4 pitch over the   early sign-off on the placed layout in CI
                grid.                                         cells comes from the drop budget (14.4).
====  ========  ============================================  ============================================  ===========================================

5. Findings of the first layout pass
====================================

The first full layout pass (runs 002 to 035) showed the faults below,
which the plan's review had not.

====  ========  ============================================  ============================================  ===========================================
ID    Severity  Failing case                                  Fix                                           Covered by
====  ========  ============================================  ============================================  ===========================================
L1    high      Each lane took the 512-signal offset table    Registered narrow read ports for the offset   runs 036a and 036b; the lane assertion on
                and the builder's 256-signal fill table, and  table and the fill table, and a copy of the   ``2N + 48`` counts the extra cycles
                the histogram the 320 TOF edges, about 1,850  TOF edges beside the histogram written by a
                signals across the die.                       narrow bus (specification 4, 9.2, 9.6).
L2    medium    The placer's congestion mode packed 100 um    Density target 0.70 with swelling capped at   run 037 (densest window 77.5%); the
                windows of the builder's shared logic and of  0.75 (specification 14.3).                    builder's 400 x 300 um window at the west
                the lanes to 93 to 97%, where the router                                                    edge holds 359 and 190 router violations
                left 25,017 of 32,383 violations (run 035).                                                 (runs 038, 040), 25,017 in run 035
L3    medium    The mutant that inverts the frame expiry      The expiry case runs in the ``t0frame``       run ``t0frame``; the sign-off mutant check
                flag survived, because the expiry case ran    run.
                outside the twelve sign-off runs.
====  ========  ============================================  ============================================  ===========================================

6. Findings of the release
==========================

Probes of the bench and of the RTL after the release found the faults below.

====  ========  ============================================  ============================================  ============================================
ID    Severity  Failing case                                  Fix                                           Covered by
====  ========  ============================================  ============================================  ============================================
V1    medium    The bench never brought two lanes onto one    A directed case in the tracks run closes two  run tracks (lane 0 held 4 times, lane 1 6
                pixel bank, so port sharing, holds and the    clusters with their entries in one bank, in   times in one close); a design that drops a
                write pause went unexercised, and a mutant    both lane orders, while eight traffic stacks  waiting write fails it. The pause (15 holds)
                in the start-order record survived.           write that bank in rounds.                    is not reached, so a design without it
                                                                                                            passes; the mutant survives, since it
                                                                                                            changes only the port of one cycle
V2    low       The start order is registered, so a lane      Sections 8.2 and 9.9 state the registered     lane assertion at exactly ``2N + 48`` on
                that starts an entry ranks by its previous    order, and the close bound rests on the       every close of the twelve runs
                start in that cycle, which section 8.2 did    write pause alone (h <= 20).
                not say, and the 2E hold count of 9.9 did
                not hold.
V3    medium    The readout check took its lower bound at     The check judges the interface's window       run readout; a histogram that counts an
                the start of the READOUT write, which the     (2.5): 20 cycles before the write, 8 cycles   undue event fails it
                interface does not promise.                   before the word.
V4    high      The builder took the sign of one 20-bit       Each entry corrects the difference's sign by  run overflow, 28 directed cases (close rule
                difference to order signed ages, which wraps  its overflow, using the sign of the age       with x from -3 to 21, idle close, overflow
                near half the ToA range. A cluster whose      itself, the new root's age is judged the      choice with every age below -2^18, span);
                latest seed was aged -2^19 to -2^19 + W + M   same way, and the oldest-cluster search       the builder before the fix fails 20 of them.
                read as old and closed early, and with every  tries all 20 bits (sections 7.4 and 7.5).     The idle cases reach the age only within a
                age below -2^18 the oldest-cluster search                                                   few ticks of x
                marked no root and closed entry 0.
V5    medium    The reference model chose the overflow        The model takes the largest signed age at     run overflow, two span cases checked against
                victim by comparing seeds, which picks the    the waiting hit's ToA, as section 7.4         an explicit list of events as well as the
                wrong cluster when open seeds lie more than   states.                                       model
                2^19 apart.
====  ========  ============================================  ============================================  ============================================

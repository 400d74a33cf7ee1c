====================
Run 042: release 1.0
====================

Release 1.0 is commit 8788f64. A clean checkout of that commit, with an
empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record`` on 15
cores: synthesis, both revisions to GDS with the routing ECO, the hand-off
views of both, the sign-off command at each level and the project's own
checks. It took 2 h 57 min (revision A's flow 36 min, revision B's 17 min,
the hand-off views 4 min, each sign-off run 59 min). The block is not
signed off.

The rebuild gave the layouts of runs 040 and 041 again. The final DEF, the
synthesized and final netlists and every hand-off view of both revisions
(netlist, LEF, floorplan DEF, SPEF and Liberty at three corners, SDC of
both modes) are equal byte for byte to those of runs 040 and 041, and the
GDS files differ only in the date fields of their library and structure
records (567 records in revision A, 577 in revision B). The sign-off
command's figures are those of runs 040 and 041, and ``--record`` left
``runs/signoff.csv`` unchanged.

Verdicts
========

The steps of ``make signoff`` ended as listed below.

=========================  ==========================================================
Step                       Result
=========================  ==========================================================
sign-off, revision A       SIGNOFF OPEN, 21 passed; open: routing, antenna, drc, lvs,
                           slack, electrical, goals
sign-off, revision B       SIGNOFF OPEN, 22 passed; open: the same seven
equivalence, revision A    equivalent (exit 0)
equivalence, revision B    equivalent (exit 0)
scan shift                 pass: 16 chains, 12,364 flip-flops, 788,864 states compared
reset X                    pass: 16,999 samples of 5 control outputs known
pin comparison             pass: 150 north and 120 west pins equal
floorplan check            FAILED: utilization 44.4%, target 50 +/- 2
=========================  ==========================================================

In the clean checkout there is no copy of the specification's lock beside
the project, so the lock item stood N/A there. The run on the working
checkout below compared it and passed.

The floorplan check failed on its input, not on the floorplan. The target
step of commit 8788f64 gave it the final DEF, on which repair after
placement has removed or renamed 15,286 of the synthesized cells, so only
73,103 were counted. The same check on the placed DEF of the same build
passes at 51.2% (844,356 um2 of 88,389 synthesized cells over 1,648,638
um2), as it does in CI, with every other item passed except the signal
wiring, which it notes as not yet drawn. Commit b655112 gives it the
placed DEF. On the final DEF every item other than the utilization
passed, the wiring included (119,839 routed nets on met1 to met4).

Each revision was also run with ``signoff run --release``. Every open item
fails there, so both ended SIGNOFF FAIL, as listed below.

==========  ===============  ================================================================
Revision    Verdict          Checks
==========  ===============  ================================================================
A           SIGNOFF FAIL     23 passed; failed: routing, antenna, drc, lvs, slack, electrical;
                             goals stopped with an error on the aspect limit
B           SIGNOFF FAIL     23 passed; failed: routing, antenna, drc, lvs, slack, electrical;
                             goals stopped with an error on the aspect limit; lock N/A
==========  ===============  ================================================================

The last lines of the four sign-off runs are quoted below, ``make
signoff``'s first, then the two ``--release`` runs.

::

    SIGNOFF OPEN posadas_a (not signed off): 21 passed; open: routing, antenna,
      drc, lvs, slack, electrical, goals; not applicable: lock, frozen, rebuilt,
      levels, faults, record
    SIGNOFF OPEN posadas_b (not signed off): 22 passed; open: routing, antenna,
      drc, lvs, slack, electrical, goals; not applicable: lock, rebuilt, levels,
      faults, record
    SIGNOFF FAIL posadas_a (not signed off): 23 passed; failed: routing, antenna,
      drc, lvs, slack, electrical, goals; not applicable: frozen, rebuilt,
      levels, faults
    SIGNOFF FAIL posadas_b (not signed off): 23 passed; failed: routing, antenna,
      drc, lvs, slack, electrical, goals; not applicable: lock, rebuilt, levels,
      faults
    ERROR goals        2 of 3 items passed, 0 s
            error aspect: this run measured no figure width_um; ...

Revision A's release run read the build of runs 040 and 041 in the
working checkout at commit 8788f64, whose final DEF is the clean
checkout's (equal byte for byte), and took 56 min. Revision B's ran in the
clean checkout after ``make signoff`` and took 73 min.

Figures
=======

The release run's main figures are listed below (sign-off command, slow
corner ss_100C_1v60 unless named). The router's counts are those that the
sign-off command reads from the layout.

====================================  ==============  ==============
Figure                                Revision A      Revision B
====================================  ==============  ==============
setup WNS, func, ss                      -1.680 ns       -1.489 ns
reset recovery, ss                       -1.680 ns       met
hold WNS, ff_n40C_1v95                   +0.050 ns       +0.098 ns
router violations (sign-off count)        14,330          40,708
DRC markers                                5,330          15,996
LVS shorts                                   210             940
antenna nets                                 691             742
static IR drop                             1.06%           1.10%
power (estimate)                        168.6 mW        172.0 mW
routed wire                               5.47 m          5.75 m
====================================  ==============  ==============

The setup figure of revision A is the worst of the func mode at ss, which
includes the recovery path of lane 1's walk registers (-1.680 ns); the
worst register-to-register setup path is -1.656 ns at pix0's port 0 read
register, as in run 040.

What stays open, and why, is in ``signoff/pending`` with the figures of
runs 040 and 041, which this run repeated. The bench changes and the
specification's wording that landed after the release commit (review
findings V1 to V3) are not part of release 1.0.

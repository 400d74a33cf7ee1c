=========================================
Run 003: control paths off the match loop
=========================================

The first placement (run 002 RTL, estimate at ss_100C_1v60 with ideal
clocks) missed by 2.92 ns. The worst endpoints were the builder's close
selection and descriptor (-2.92 ns), the entry state flags (-2.10 ns), the
register read mux (-1.45 ns), the lane's done flags (-1.26 ns) and the
walk's SRAM address (-1.08 ns). The match and merge loop itself was at
-0.78 ns before repair.

The close decision, the descriptor's lead root, the register read and the
lane walk's request were moved onto flip-flops (commit 0c9e602). Two
placements of the changed RTL in a scratch build are listed below.

==============================  =======  ========
Placement                       WNS ns   TNS ns
==============================  =======  ========
RTL of run 002                  -2.92     -590
changed RTL, first try          -2.43     -635
changed RTL, second try         -2.64     -987
==============================  =======  ========

The targeted endpoints left the worst list, but other paths now lead:
entry ``aged`` and ``match_window`` (-2.64 and -2.38 ns, mostly rebuffer
chains of a spread placement), the walk's ``bank_done`` (-2.11 ns, from
the shared read phase), the lane divider, CORDIC and multiplier (about
-2.0 ns) and the offset lookup (-1.78 ns). The testbench gave the same
results before and after. The last RTL of the commit was not placed.

b0_r13: revision B0 on A0's run r13, signed off
===============================================

The B0 script ran on A0's r13 layout in the main build folder, with the
inputs of commit e7a6769, as ``make signoff`` runs it::

  make clean-b0 && make b0 THREADS=8
  make signoff-b0 SIGNOFF_ARGS="-j 10"
  make signoff-checks-b0

r13's layout equals r12's, and the ECO made the same changes as in
``runs/b0_r12.rst``: 96 buffers added and 23 cells resized (0.10 % of the
cells), no cell moved, 224 nets rerouted with no router violation. The
diagnosis and the fix are in that record.

The sign-off command ended **SIGNOFF PASS** (30 checks passed, 4 not
applicable: antenna, rebuilt, levels and faults) in 32 minutes, with the
record check comparing 21 figures with the rows of ``runs/signoff.csv`` that
b0_r12 wrote. ``make signoff-checks-b0`` ended "B0 own checks: all passed",
now with the team's equivalence job on B0's final netlist against the
unchanged RTL (``make equivalence-b0``, 54 s, proved equal, with the log lines in
``tools/logs/equivalence.txt``). The lines are in
``runs/b0_r13_signoff.txt``.

=================================== ==================== ====================
Figure                              A0 r13, B0 limits    B0 on r13
=================================== ==================== ====================
Worst hold slack, SS, 10 ps         +18.2 ps             +20.3 ps
Worst hold slack, TT, 10 ps         +10.1 ps             +11.0 ps
Worst hold slack, FF, 10 ps         +3.7 ps              +5.9 ps
Worst data transition, SS           118.5 ps             86.3 ps (own check
                                                         85.5 ps)
Setup WNS, SS                       +40.4 ps             +40.4 ps
Hold buffers, share of cell area    2,922, 1.41 %        2,935, 1.42 %
SLVT share of cells                 4.7 %                4.8 %
Cells added, resized, moved         none                 96, 23, 0 (0.10 %)
Static drop, worst rail             1.75 %               1.75 %
=================================== ==================== ====================

The "before" column is A0's sign-off figures of r13 with 5 ps taken off each
hold slack for B0's larger uncertainty, and the transition that b0_r12
measured on the same layout with the sign-off command's parasitics. The
"after" column is the sign-off command's figures for B0
(``build/b0/signoff/report.json``) but where marked.

``make handoff-b0`` then wrote B0's views, and ``make loop-timing-b0`` gave
the column loop's least setup as 35.9 ps, as in A0, and its least functional
hold as 13.1 ps, A0's figure less the 5 ps of added uncertainty
(doc/loop_timing.rst).

Not run: B0 has no own layout picture; it differs from A0's in 96 buffers.

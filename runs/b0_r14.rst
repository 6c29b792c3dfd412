b0_r14: revision B0 on A0's run r14, with B0's own limits
==========================================================

The B0 script ran on A0's r14 layout in the same ``make signoff`` as r14
(inputs of commit 94e0b38). It is the first B0 run judged against B0's own
locked limits file, ``signoff/hatvan_trs_b0.limits.toml``, which holds A0's
limits with at least 10 ps of hold uncertainty on both clocks in both modes
and 90 ps of data transition. ``signoff/hatvan_trs_b0.toml`` includes it, so
the sign-off command judges both bars itself. The pending row ``b0_bars`` and
the stand-in check ``make check-targets-b0`` were removed.

The sign-off command ended **SIGNOFF PASS** (29 passed, 5 not applicable:
antenna, rebuilt, levels, faults and record), and ``make signoff-checks-b0``
ended "B0 own checks: all passed", with the equivalence check of B0's final
netlist against the unchanged RTL (``make equivalence-b0``). The lines are in
``runs/b0_r14_signoff.txt``.

Changes
-------

The ECO added 27 cells and changed no other (0.02 % of A0's 115,245 cells),
and 54 nets were rerouted with no router marker. Transition repair put 19
buffers on the nets over 85.5 ps (90 ps less the 5 % margin), and hold repair
added 8 buffers. Seven of the hold buffers drive the scan input of a
register, and one (``hold43230``) the input buffer of an SRAM pin, whose
feeders stay RVT (``macro_rvt`` of the own checks). B0 on r13 had needed 96
buffers and 23 resized cells, most of them for the net from the ``scan_en``
port, which r14's root buffer of the scan enable tree now drives.

======================================= ==================== ====================
Figure                                  A0 r14, B0 limits    B0 on r14
======================================= ==================== ====================
Worst hold slack, SS, 10 ps             +14.3 ps             +23.3 ps
Worst hold slack, TT, 10 ps             +9.0 ps              +12.2 ps
Worst hold slack, FF, 10 ps             +3.2 ps              +6.4 ps
Worst data transition, SS               100.3 ps, 15 pins    89.3 ps, none over
                                        over 90 ps           90 ps
Setup WNS, SS                           +40.3 ps             +40.3 ps
Hold buffers, share of cell area        2,382, 1.16 %        2,390, 1.16 %
SLVT share of cells                     4.9 %                4.9 %
Cells added, resized, moved             none                 27, 0, 0 (0.02 %)
Static drop, worst rail                 1.73 %               1.73 %
======================================= ==================== ====================

The hold figures before the ECO are A0's sign-off figures of r14 with 5 ps
taken off each for B0's larger uncertainty. Both transition figures are the
ECO's own reports (``build/b0/0_start`` and ``build/b0/3_final``), which read
A0's extraction, because the sign-off command reports only its verdict on
the 90 ps bar; its electrical check passed on B0. The other "after" figures
are the sign-off command's (``build/b0/signoff/report.json``).

Not run
-------

B0 has no layout picture of its own; it differs from A0's in 27 buffers.

b0_r16: revision B0 on A0's run r16, release 1.6
================================================

The B0 script ran on A0's r16 layout in a fresh clone of commit 5893ca6, with
8 layout threads: B0's ECO stage twice (``make b0``, ``B0_PASSES = 2``), the
first pass in ``build/b0_first`` from A0's routed database and extraction, the
second in ``build/b0`` from the first's. Both passes hold every cell that the
repair does not add or resize in its place.

Sign-off
--------

``make signoff-b0 SIGNOFF_ARGS=--record``: SIGNOFF PASS, 29 passed (frozen 7
of 7, goals 7 of 7 with 0.09 % of the cells changed). ``make
signoff-checks-b0``: area, clocks, macro pins, scan shift and the equivalence
of the final netlist with the unchanged RTL passed; the four-state check
failed on the reset bridge as listed (297 unknown control outputs in 215
samples).

Two builds of B0 before this one did not reach a verdict. The release's own
build of B0 on run r15 was stopped, because r15 itself failed the own clock
check (runs/r16.rst). The first build on r16, at commit 18a0989, failed the
frozen placement on one cell::

  FAIL  frozen       6 of 7 items passed, 636 s
          fail placement: 1 changes: rebuffer31447 (was 48.87 133.38 R0, is 48.924 133.38 R0)

The first pass's repair had moved that inverter by one site while buffering
beside it; the script now puts such a cell back before legalizing the new
ones. The second pass exists because the first ended at 91.0 ps on a net
driven by a solver register (``_103133_/A``), which the repair had estimated
at 85.4 ps before detailed routing.

Changes
-------

The first pass added 96 cells and resized 9, the second added 1 buffer: 106
of A0's 116,764 cells (0.09 %, at most 3 %), none moved or removed.

======================================= ======================= =======================
Figure                                  A0 r16, B0 limits       B0 on r16
======================================= ======================= =======================
Worst hold slack, FF, 10 ps             +4.2 ps (stage report)  +5.8 ps (sign-off)
Worst hold slack, SS, 10 ps             +22.5 ps (stage)        +22.5 ps (stage)
Worst data transition, SS               107.1 ps, 101 pins      87.7 ps at
                                        over 90 ps (stage);     ``scan_en_tree_3_2/A``
                                        105.4 ps (A0 sign-off)  (sign-off), none over
Setup WNS, SS                           +32.6 ps (A0 sign-off)  +32.6 ps (sign-off)
Hold buffers, share of cell area        2,184, 1.04 % (stage)   2,201, 1.05 % (own
                                                                check)
SLVT share of cells                     6.1 %                   6.1 %
Cells added, resized, moved             none                    97, 9, 0 (0.09 %)
======================================= ======================= =======================

The "before" figures are the ECO stage's own report of A0 under B0's
constraints (``build/b0_first/0_start``) and A0's sign-off figures where
named; A0's sign-off hold, +9.1 ps with 5 ps of uncertainty, is about +4.1 ps
with B0's 10 ps. The "after" figures are B0's sign-off report
(``build/b0/signoff/report.json``) and own checks.

Not run
-------

B0 has no layout picture of its own; it differs from A0's in 97 buffers and 9
resized cells.

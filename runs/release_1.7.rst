Release 1.7: every level with the used time positions
======================================================

Release 1.7 lays out every level again with the covariance builder's rule
for time targets: each target uses the TRS symbols whose separations from it
and from one another lie inside the time table, nearest first, where release
1.6 gave a target past the table its nearest symbol's estimate (Hatvan-TRS
specification, Covariance builder, Entries and Conditioning). Each layout was
built in a fresh clone with 8 layout threads and the specification's lock
beside it, and the sign-off sessions ran one at a time with ``--record``.

First builds
------------

The first clone, of commit 7d7b601, built A0, B0, C0, D0, E0 and the grade
(A0 5.6 min, C0 8.4, then B0, D0, E0 and the grade side by side, 26 minutes
for all). A0's layout (run r17) gave SIGNOFF PASS, 28 passed, with +25.7 ps of
setup slack at SS and +8.8 ps of hold at FF, but failed two own checks:

::

  start_util     FAIL  53.3 % (12546.4 um2 of cells and 5611.5 um2 of SRAMs in 34047.7 um2), target 52 to 53.2 %
  macro_clock    FAIL  func slow: 17 SRAM clock pins at 231.0 to 257.4 ps, clk_core registers at 275.3 ps on average, so the SRAMs lead by 17.8 to 44.3 ps, budget -6 to 43 ps

The builder's rule had added ten 8-bit products (one for each target test
and one for each pair of positions) and their registers, where release 1.6's
A0 (run r16) started at 53.1 %. Commit 63cf865 finds the table's reach,
``floor(1016 / D)``, once a design by a bisection on one product, and tests
every separation against it with a 6-bit comparison, which is the same test.
The SRAM lead was the fault that D0 and the grade had in release 1.6, and
commit 9ecdd87 put every level under their lead window. C1's patch stage
stopped at its first lookup, since its table named C0's old generated nets.

A second clone, of commit 9ecdd87, started at 53.1 % (12,481.8 um2 of cells,
64.6 um2 fewer),
but its A0 (run r18) still led by up to 43.4 ps: the window was set in
flow/config.mk without ``export``, so no stage read it, where D0 and the grade
had passed it on their make lines. Commit 0937131 exports it. That clone's
layouts were built again from the clock tree stage.

Release builds
--------------

The second clone, at commit 0937131 from the clock tree stage on, gave the
release's layouts: A0 r19, B0 b0_r19 (B0's two-pass ECO on r19), the grade
g07, C0 c05, D0 d08 and E0 e08, each with every SRAM clock source inside the
window at the clock tree stage. C1's table was written anew for C0's new
netlist (runs/c18.rst). A table written meanwhile for the first clone's C0
(run c17, not kept) matched C1's RTL there and failed on c05's netlist, whose
generated names differ again.

======== ========== ============ ============ ============ ============ ================================
Level    Run        Setup, SS    Hold, both   Cells        Cell area    Final DEF (md5)
                    (final)      corners
======== ========== ============ ============ ============ ============ ================================
A0       r19        +34.3 ps     +10.3 ps     115,362      16,302.5 um2 4005955e96804dfdcc48ec7e4c806a20
B0       b0_r19     +34.3 ps     +6.5 ps      115,390      16,304.5 um2 5fee7ce601fe24a1ef2044d72c014f0c
grade    g07        +17.8 ps     +8.2 ps      133,642      17,624.7 um2 ba51c98cf3a3c7554ba3565306231866
C0       c05        +27.2 ps     +8.4 ps      100,919      16,214.8 um2 9f65a0feeba7a34f3eb4ace3cfc08e87
C1       c18        +27.2 ps     +8.4 ps      100,919      16,214.8 um2 daa55a76702471b7aa2b19a8dc2ee7de
D0       d08        +22.3 ps     +7.2 ps      102,220      16,322.8 um2 be566f341f4ae840a0b1efc1d7a44e55
E0       e08        +68.8 ps     +7.5 ps      100,370      16,098.4 um2 2ff2afaeec87f1bc596b05fa9e0fac11
======== ========== ============ ============ ============ ============ ================================

These are the final stages' own figures (runs/runs.csv); the sign-off's are in
the verdicts below.

Own checks
----------

Every level's own checks ran on its release layout (``make signoff-checks``
and the levels' own targets). Every level fails the four-state check, as in
release 1.6 (listed). E0's run e08 also fails the clock check::

  clock_slew     FAIL  func slow: 22966 pins, worst 60.2 ps at clkbuf_branch_u_chol_u_rsqrt_2/A, 1 over 60 ps (clkbuf_branch_u_chol_u_rsqrt_2/A 60.2)

The pin is the input of a branch buffer that the clock tree stage inserts
for the solver's square-root unit, 0.2 ps over the limit at SS. Its fix
belongs to E0's clock tree stage and was not made in this release.

============ ============ ================ ========================= =============
Level        Start util   Final util       SRAM lead, SS             Clock slew, SS
============ ============ ================ ========================= =============
A0 r19       53.1 %       64.4 %           +14.2 to +28.6 ps         53.3 ps
B0 b0_r19    (A0's)       64.4 %           +14.2 to +28.6 ps         53.3 ps
grade g07    53.1 %       68.2 %           +10.8 to +30.8 ps         48.0 ps
C0 c05       51.6 %       64.1 %           +19.1 to +30.6 ps         57.6 ps
D0 d08       64.8 %       80.9 %           +17.5 to +31.7 ps         54.1 ps
E0 e08       64.5 %       80.1 %           +8.6 to +29.6 ps          60.2 ps (fails)
============ ============ ================ ========================= =============

Verdicts
--------

======= ====== ================================================= =================================
Level   Run    Sign-off command                                  Own checks failed
======= ====== ================================================= =================================
A0      r17    SIGNOFF PASS, 28 passed (first clone, replaced)   area (53.3 %), clocks (44.3 ps),
                                                                 four-state
A0      r19    SIGNOFF PASS, 28 passed                           four-state
B0      b0_r19 SIGNOFF PASS, 29 passed                           four-state
C0      c05    SIGNOFF OPEN, 27 passed; open: mutants (24 of 30) four-state
C1      c18    SIGNOFF OPEN, 28 passed; open: mutants (25 of 30) four-state
D0      d08    SIGNOFF OPEN, 27 passed; open: mutants (25 of 30) four-state
E0      e08    not run                                           clocks (60.2 ps), four-state
grade   g07    SIGNOFF PASS, 28 passed                           four-state
======= ====== ================================================= =================================

Setup is the sign-off's at SS and hold its worst over every corner: A0
+38.6 and +10.2 ps (5 ps of hold uncertainty), B0 +38.6 and +5.9 ps, C0
+31.8 and +7.5 ps (10 ps), C1 the same as C0, D0 +32.9 and +7.9 ps. Power on
the workload at TT: A0 and B0 85.7 mW, C0 and C1 39.8 mW with 15.2 mW outside
the SRAMs, D0 40.4 mW with 15.8 mW. The grade: +22.5 and +8.7 ps at
1,000 ps, 96.7 mW. The verdict lines are in
runs/release_1.7_signoff.txt. The sign-off sessions ran one at a time, each
beside its level's own checks, and took 38 to 68 minutes on the loaded
machine (A0's first beside CI and three flows). E0's was not run, since its
own clock check fails.

D0's own checks were run at 22:25 on run d08's final DEF
(be566f341f4ae840a0b1efc1d7a44e55). The run queued beside D0's sign-off
stopped before its first check: C1's build had been copied in from the clone
that wrote its table, so both that run and the sign-off's own make refreshed
D0's copy of C1's synthesis at once, and one copy failed
(``cp: cannot create directory 'build/d0/1_synth': File exists``). The copy
has the same netlist, D0's layout was not built again (its final DEF is
unchanged), and the sign-off's equivalence check passed on it.

Runs r15 and r16: A0 with the RTL repairs, release 1.6
=====================================================

Run r15 is A0 as release 1.6's fresh clone of commit c9e2a31 laid it out (8
layout threads), synthesized from RTL with the repairs of the spread
estimator, the covariance builder and the configuration registers. Run r16 is
the same synthesis and placement with the clock tree's macro taps spread, from
commit 2a80882 in a fresh clone that took r15's earlier stages, signed off at
commit 18a0989 together with B0 (run b0_r16).

.. image:: r16_final.png

Run r15
-------

The sign-off passed (SIGNOFF PASS, 28 passed), but the own clock check failed
at the slow corner in both modes::

  clock_slew     FAIL  func slow: 22039 pins, worst 61.3 ps at macro_clock_1/A, 3 over 60 ps
                 (clkbuf_5_33__f_clk_core/A 60.2, macro_clock_0/A 61.1, macro_clock_1/A 61.3)

The clock tree step hangs each SRAM clock pin on a BUFx16f fed from the
nearest net one stage above the leaves. Four of them, for ``u_acc_mem``'s and
``u_hist_mem``'s clock pins, took ``clknet_leaf_35_clk_core``, and four more
took ``clknet_leaf_17_clk_core``; the first net's load then slowed its edge
past the limit. The sign-off command's clocks check reads clock slew at TT only
(32.4 ps), so it passed. B0 freezes A0's clock tree and could not have mended
it, so B0's sign-off on r15 was stopped.

Fix
---

A net above the leaves takes at most two macro clock buffers
(``MACRO_CLOCK_TAP_LIMIT``, 2 for A0 and so B0; the grade keeps any number,
and revisions C0 to E0 feed their macros through their own gates). In r16
``u_hist_mem``'s buffers moved to ``clknet_leaf_36_clk_core`` (41.4 and 21.3 um
away) and ``u_matrix_mem1``'s to ``clknet_leaf_20_clk_core``.

=================================== ======================= =====================
Figure                              r15                     r16
=================================== ======================= =====================
Clock-pin slew, SS                  61.3 ps, 3 pins over    56.7 ps, none over
SRAM lead, SS / FF                  +14.6 to +33.2 /        +13.7 to +33.2 /
                                    +3.1 to +19.0 ps        +2.1 to +19.2 ps
Insertion clk_core, SS              202.8 to 292.5 ps       203.2 to 291.6 ps
Sign-off setup SS / hold FF (5 ps)  +30.2 / +10.6 ps        +32.6 / +9.1 ps
Sign-off verdict                    PASS, 28 passed         PASS, 28 passed
=================================== ======================= =====================

Sign-off of r16
---------------

``make signoff-a0 SIGNOFF_ARGS=--record``: SIGNOFF PASS, 28 passed. Mutants
27 of 30 and 18 of 20 in control (survivors 0, 1, 23; control 91, 94). The
synthesized netlist has 81,235 cells (80,579 before the repairs), 14,904
cycles a symbol at LANES = 2 and 2,404 cycles of filter latency, 86.0 mW.

``make signoff-checks``: area, clocks, macro pins and scan shift passed; the
four-state check failed on the reset bridge as listed (297 unknown control
outputs in 215 samples).

The loop's timing on r16 is in the note on the column loop (doc/loop_timing.rst).

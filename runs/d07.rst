Runs d06 and d07: revision D0 with the RTL repairs, release 1.6
================================================================

Run d06 is revision D0 as release 1.6's first clone (commit c9e2a31, 8 layout
threads) laid it out on C1's repaired RTL. Run d07 is D0 laid out again from
d06's synthesis, floorplan and placement (their stamps matched) at commit
56f737d, in a fresh clone with 8 layout threads, with the SRAM clock sources
chosen by arrival as well as by distance. Its final DEF is
e9b0a5ba6a56c9b34e3cde28be8b5d4a.

.. image:: d07_final.png

Run d06
-------

The sign-off of d06 ran at c9e2a31 in release 1.6's second session
(``make signoff-run-d0 SIGNOFF_ARGS=--record``, 30.6 minutes):
SIGNOFF OPEN, 27 passed, open: mutants (25 of 30 and 17 of 20, the survivors
of the pending row). Its own clock check failed at the slow corner: the SRAMs
led the mean clk_core register by up to 48.0 ps (``u_matrix_mem0``'s gates)
against the 43 ps budget, and by up to 29.2 ps against 28 ps at FF.

Each of D0's SRAMs is clocked through its own gates from a feed buffer on the
net above its nearest tap net (the nets one stage above the leaves). Those
nets do not arrive together: on d06's clock tree stage, at the slow corner on
placement parasitics, they spread from 179.8 to 201.3 ps. The memories whose
nearest tap nets were early led by 40.7 to 44.3 ps at that stage, and the
lead grew by about 5 ps to the final layout.

Fix
---

``flow/macro_clock_leads.tcl`` (doc/floorplan.rst, Clocks), with D0's window
of 5 to 30 ps (``d0/floorplan.mk``). On d07's clock tree stage six feed
buffers were outside the window and were tried again, every try measured:

=================== ========== ========================= =====================================
Source              Lead       Tap net, cell             After
=================== ========== ========================= =====================================
``u_matrix_mem0``   43.4 ps    leaf_55, BUFx6f LVT       leaf_55, RVT, 33.1 ps: the two tap
                                                         nets that came inside the window
                                                         left 50 ps or more of transition at
                                                         its gates (the first, 55 um away)
``u_matrix_mem1``   41.3 ps    leaf_46, BUFx6f LVT       leaf_55, RVT, 27.1 ps (11.5 um)
``u_sym_mem1``      30.0 ps    leaf_15, BUFx6f LVT       leaf_15, RVT, 17.6 ps
``u_sym_mem2``      31.9 ps    leaf_15, BUFx6f LVT       leaf_15, RVT, 19.5 ps
``u_sym_mem5``      44.3 ps    leaf_23, BUFx6f LVT       leaf_35, LVT, 23.8 ps (44.3 um)
``u_table_mem``     40.7 ps    leaf_30, BUFx6f LVT       leaf_54, RVT, 27.0 ps (29.9 um)
=================== ========== ========================= =====================================

At the end of the step the twelve sources led by 17.5 to 30.7 ps, with at
most 42.9 ps of transition at the pins they drive; ``u_matrix_mem0`` stayed
0.7 ps over the window's top. A first version of the step, which moved
sources by the tap nets' arrival alone, took ``u_matrix_mem0``'s feed 217 um
away and 83 ps late; a second, without the transition bar, took it 55 um
away, and its gates' clock pins reached 63.7 ps at SS on the final layout
(4-thread trials, not kept).

Own checks (``make signoff-checks-d0``)
---------------------------------------

Every own check passed but the four-state check (listed, signoff/pending).

================================== ======================= =======================
Figure                             d06                     d07
================================== ======================= =======================
SRAM lead over the clk_core        +14.2 to +48.0 ps SS    +15.5 to +34.8 ps SS,
registers (budget -6 to 43 ps SS,  and +9.0 to +29.2 ps    +11.0 to +23.1 ps FF
-16 to 28 ps FF)                   FF: failed
clock-pin slew, SS                 59.4 ps                 59.9 ps
                                   (clkbuf_leaf_12/A)      (clkbuf_leaf_12/A)
SRAM input hold, FF, 10 ps         +13.9 ps                +14.9 ps
final utilization (at most 85 %)   82.4 %                  82.1 %
================================== ======================= =======================

The worst clock-pin slew is the same tree buffer's input in both runs, 0.1 ps
under the 60 ps limit in d07: the tree builder's net, not an SRAM source.

Sign-off of d07
---------------

``make signoff-run-d0 SIGNOFF_ARGS=--record`` in the fresh clone, with the
specification's lock beside it; the verdict lines of both runs are in
runs/release_1.6_signoff.txt. Figures of both sign-offs:

================================== ======================= =======================
Figure                             d06                     d07
================================== ======================= =======================
setup, SS                          +30.8 ps                +22.1 ps
hold, FF, 10 ps                    +6.5 ps                 +5.9 ps
shift setup, SS                    +4,816 ps               +4,814 ps
data transition, worst, SS         82.2 ps (_088837_/B3)   80.3 ps (clockgate$_212/SE)
power on the workload, TT          39.7 mW, 15.1 mW        39.6 mW, 15.0 mW
                                   outside the SRAMs       outside the SRAMs
static drop VDD / VSS              1.03 % / 1.32 %         1.12 % / 1.32 %
coverage, lines / branches         98.1 % / 95.8 %         98.1 % / 95.8 %
mutants, all / control             83.3 % / 85 %           83.3 % / 85 %
cells                              117,834                 116,819
================================== ======================= =======================

d07 keeps 8.7 ps less setup margin than d06. The new sources changed the
clock tree stage's timing and so every later repair, and the two layouts part
from there; the loop's least stage stays above the block's worst path (doc/loop_timing.rst).

Loop timing (``make loop-timing-d0``) on d07 is in doc/loop_timing.rst.

Runs g05 and g06: the 1 GHz grade with the RTL repairs, release 1.6
====================================================================

Run g05 is the 1 GHz grade as release 1.6's first clone (commit c9e2a31, 8
layout threads) laid it out from release 1.6's synthesized A0 netlist. Run
g06 is the grade laid out again from g05's synthesis, floorplan and placement
(their stamps matched) at commit 56f737d, in a fresh clone with 8 layout
threads, with the SRAM clock buffers chosen by arrival as well as by distance
and at most two of them on a tap net. Its final DEF is
a08b5574f0601720cf27bec5aa934dd8. A 4-thread trial of the same commit's
scripts gave the same SRAM leads and clock checks.

.. image:: g06_final.png

Run g05
-------

g05's own clock check failed at both corners: the SRAMs led the mean clk_core
register by 12.9 to 60.4 ps at SS (budget -6 to 43 ps) and 4.5 to 35.5 ps at
FF (budget -16 to 28 ps). Its SRAM clock buffers hung on the nearest net one
stage above the leaves, and for ``u_sym_mem1``, the matrix memories and
``u_coef_mem`` that was a level-3 net of the tree (``clknet_3_2``,
``clknet_3_5``, ``clknet_3_7``), 35 to 45 ps earlier than the leaf-level tap
nets at the clock tree stage (155 to 163 ps against 184 to 201 ps, slow
corner, placement parasitics). g05 also carried four BUFx16f inputs on
``clknet_leaf_44`` (clock-pin slew 56.5 ps at SS), since the grade had kept
its layout without A0's limit of two. g05's sign-off was not run.

Fix
---

``flow/macro_clock_leads.tcl`` (doc/floorplan.rst, Clocks), with the window
of 5 to 30 ps (``grade/1ghz.mk``), and the flow's limit of two buffers a tap
net. On g06's clock tree stage seven of the 17 buffers were outside the
window and were tried again, every try measured:

================================ ========== ===================== ==========================
SRAM clock pin                   Lead       Tap net               After
================================ ========== ===================== ==========================
``u_coef_mem`` wclk, rclk        45.2, 48.7 clknet_3_7            leaf_70: 14.0, 12.4 ps
``u_matrix_mem0`` wclk, rclk     56.1, 58.7 clknet_3_5            leaf_57: 25.3, 24.6 ps
``u_sym_mem1``                   60.6 ps    clknet_3_2            leaf_38: 27.4 ps
``u_sym_mem2``                   34.5 ps    leaf_38               leaf_38, RVT: 25.4 ps
``u_table_mem``                  41.5 ps    clknet_4_5_0          leaf_46: 16.6 ps
================================ ========== ===================== ==========================

Each move went to a tap net 1.5 to 15.3 um from the pin. At the end of the
step the 17 buffers led by 11.0 to 28.2 ps.

Own checks (``make signoff-checks-1ghz``)
-----------------------------------------

Every own check passed but the four-state check (listed, signoff/pending).

================================== ======================= =======================
Figure                             g05                     g06
================================== ======================= =======================
SRAM lead over the clk_core        +12.9 to +60.4 ps SS    +11.6 to +29.9 ps SS,
registers (budget -6 to 43 ps SS,  and +4.5 to +35.5 ps    +0.2 to +16.2 ps FF
-16 to 28 ps FF)                   FF: failed
clock-pin slew, SS                 56.5 ps (macro_clock_1) 49.2 ps (a clk_fe
                                                           register)
SRAM input hold, FF, 10 ps         +14.7 ps                +13.3 ps
final utilization (at most 70 %)   67.8 %                  67.9 %
================================== ======================= =======================

Sign-off of g06
---------------

``make signoff-run-1ghz SIGNOFF_ARGS=--record`` in the fresh clone, with the
specification's lock beside it: SIGNOFF PASS, 28 passed (28.4 minutes;
runs/release_1.6_signoff.txt). A first start of the session was stopped
after a minute, because the lock was not yet beside the clone.

================================== =======================
Figure                             g06 (sign-off)
================================== =======================
setup, SS, 1,000 ps                +20.6 ps
hold, FF, 10 ps                    +9.0 ps
shift setup, SS                    +4,808 ps
data transition, worst, SS         84.4 ps
                                   (``u_chol.u_rsqrt.mantissa[15]``/SE)
clock-pin slew                     32.6 ps
power on the workload, TT          96.1 mW, 72.6 mW of it in the SRAMs
static drop VDD / VSS              1.46 % / 1.72 %
coverage, lines / branches         97.6 % / 94.7 %
mutants, all / control             90 % / 90 %
cells                              132,645 (g05: 132,222)
================================== =======================

The ECO stage added 6 cells to the flow's 132,639 and moved none. Loop timing
(``make loop-timing-1ghz``) and the hand-off views (``make handoff-1ghz``) on
g06 are in doc/loop_timing.rst and doc/integration.rst.

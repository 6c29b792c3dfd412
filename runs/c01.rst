c01: B0's power by class, and the macro enables on the workload
===============================================================

The baseline of revision C0 (review item C0-4). ``scripts/power_classes.py``
read release 1.1's B0 sign-off (commit 411295d): its per-instance power at TT
on the whole workload run (``power/instances.tsv``), the final netlist and the
run's activity (``activity/activity.tcl``), with the per-macro figures of
``signoff/hatvan_trs_b0.limits.toml``. It sorts every instance into one class:
SRAMs, clock tree by the unit that its sinks belong to, clock gates, registers
behind a gate or not by unit, logic by the unit of the first register that it
drives, and the layout's repair cells. The table below is its ``classes.rst``,
copied here; the sum of the classes equals the sign-off's 85.9 mW.

``tests/probe/run.sh`` counted the macro enables: a probe bound into the top
level, outside the locked bench, counts the clk_core cycles in which each of
the 17 macro clock pins is enabled (ce of a single-port macro, ren and wen of a
register file) on the workload run, in the RTL under Verilator.

Power by class (mW, TT, whole workload run)
-------------------------------------------

========================================================== ==========
Class                                                              B0
========================================================== ==========
**SRAMs**                                                      65.513
  Liberty energy of the clock pins                             41.161
  the limits' per-macro figures                                22.800
  the rest: other pins and leakage                              1.551
**clock tree**                                                  6.068
  u_corr (clock tree clk_core)                                  2.148
  trunk (several units) (clock tree clk_core)                   2.021
  u_input (clock tree clk_core)                                 0.575
  u_chol (clock tree clk_core)                                  0.446
  macro clock buffers (clock tree clk_core)                     0.312
  u_fe_cdc (clock tree clk_fe)                                  0.203
  u_acc (clock tree clk_core)                                   0.102
  u_spread (clock tree clk_core)                                0.092
  u_report (clock tree clk_core)                                0.054
  u_coef (clock tree clk_core)                                  0.042
  trunk (several units) (clock tree clk_fe)                     0.040
  u_ctrl (clock tree clk_core)                                  0.020
  2 smaller parts                                               0.013
**clock gates**                                                 0.212
  u_corr                                                        0.137
  u_chol                                                        0.035
  u_spread                                                      0.018
  u_acc                                                         0.014
  3 smaller parts                                               0.008
**registers, gated**                                            1.054
  u_corr                                                        1.023
  u_chol                                                        0.016
  u_fe_cdc                                                      0.010
  4 smaller parts                                               0.004
**registers, ungated**                                          9.373
  u_corr                                                        3.555
  u_input                                                       2.055
  u_chol                                                        1.131
  u_fe_cdc                                                      0.576
  u_acc                                                         0.416
  u_ctrl                                                        0.406
  u_cfg                                                         0.355
  u_spread                                                      0.316
  u_coef                                                        0.241
  u_cov                                                         0.170
  u_report                                                      0.150
  2 smaller parts                                               0.004
**logic**                                                       1.951
  u_corr                                                        1.768
  u_input                                                       0.100
  u_chol                                                        0.049
  u_fe_cdc                                                      0.018
  21 smaller parts                                              0.016
**repair, port and scan enable buffers**                        1.756
  repair: rebuffer                                              1.612
  repair: remap                                                 0.089
  repair: slew                                                  0.028
  repair: hold                                                  0.019
  3 smaller parts                                               0.007
**fill, decap and taps**                                        0.000
  1 smaller parts                                               0.000
**outside the SRAMs (clock, sequential, logic)**               20.414
**in all**                                                     85.926
========================================================== ==========

The 41.2 mW of the SRAMs' clock pins is 17 pins at 1.345 pJ a transition and
1.8 x 10^9 transitions a second (the activity of each pin), 2.42 mW a pin. The
other 1.55 mW of the SRAMs is their leakage and the energy of their other pins.
Outside the SRAMs, 18,188 clk_core flip-flops and 914 clk_fe ones draw 10.4 mW,
of which the 8,516 ungated ones draw 9.4 mW: an ungated flip-flop costs about
1.04 uW at TT, mostly the energy of its own clock pin, and a gated one almost
nothing while its gate is shut. The per-unit figures of the ungated registers
read as follows, by register group (``registers.tsv``; the last column is the
mean share of cycles in which a register's output changes):

============================================== ====== ======== ========
Group (ungated registers)                      Bits   mW       Changes
============================================== ====== ======== ========
u_corr lane accumulators acc_re, acc_im        3,168  3.283    0.61 %
u_corr, the rest                               256    0.272    0.96 %
u_input stream (u_input.u_stream)              1,827  1.885    0.64 %
u_input, the rest                              158    0.170    0.10 %
u_chol                                         1,071  1.131    0.15 %
u_spread                                       292    0.316    0.01 %
u_cov                                          158    0.170    0.04 %
u_fe_cdc FIFO words (clk_fe)                   784    0.432    0.17 %
u_fe_cdc, the rest                             154    0.146    0.99 %
u_ctrl, u_cfg, u_coef, u_report, u_acc         1,460  1.569    0.09 %
the reset synchronizers                        4      0.004    0
============================================== ====== ======== ========

The accumulators have an enable, but their clear takes priority over it, so
synthesis kept them on the ungated clock (their cells are ``$_SDFFE``: a gate
is not put behind a synchronous clear). The solver's, spread's and covariance
unit's pipeline registers load every cycle, without an enable.

Macro enables on the workload
-----------------------------

174,559 clk_core cycles (the probe's count; A0's and C0's RTL give the same):

================ ===== ======= =======
Macro            Pin   Cycles  Share
================ ===== ======= =======
u_sym_mem0       ce    3,090   1.77 %
u_sym_mem1       ce    1,854   1.06 %
u_sym_mem2       ce    1,236   0.71 %
u_sym_mem3       ce    3,075   1.76 %
u_sym_mem4       ce    1,845   1.06 %
u_sym_mem5       ce    1,230   0.70 %
u_acc_mem        ren   672     0.38 %
u_acc_mem        wen   672     0.38 %
u_hist_mem       ren   240     0.14 %
u_hist_mem       wen   168     0.10 %
u_table_mem      ce    1,270   0.73 %
u_matrix_mem0    ren   1,638   0.94 %
u_matrix_mem0    wen   216     0.12 %
u_matrix_mem1    ren   1,242   0.71 %
u_matrix_mem1    wen   174     0.10 %
u_coef_mem       ren   144     0.08 %
u_coef_mem       wen   144     0.08 %
================ ===== ======= =======

The 17 shares add to 11.0 % of one pin's cycles, so gated macro clocks cost
about 0.27 mW of the 41.2 mW. Two figures differ from the plan (Revision C0:
power recovery, in the architecture): the table RAM is enabled in 0.73 % of
the cycles, not under 0.5 %, and u_sym_mem0 and u_sym_mem3 in 1.8 %, not about
1 %; the run has 174,559 cycles, not about 187,000. Neither changes the
choice.

Decision
--------

1. Gate all 17 macro clock pins by their own enables: 41.2 mW falls to about
   0.3 mW on the Liberty's energy.
2. Gate the correlation accumulators by their write enable, with the clear
   folded into it (3,168 bits, 3.3 mW, changed in 0.6 % of the cycles). They
   are the largest block of registers that hold most of the run.
3. In the units that idle while symbols are correlated, give the solver's,
   spread's and covariance unit's pipeline registers their stage's valid as an
   enable, so that synthesis gates them (1.6 mW in B0 together, about 1.4 mW to
   recover).
4. Left for a later revision: the input stream (1.89 mW; its registers load on
   every front-end word) and the clk_fe FIFO words (0.43 mW;
   synthesis reports their enable as late, SEQ-011). Gating them is the next
   step if the goal is missed.

Estimate: 20.4 mW outside the SRAMs less about 3.0 mW for the accumulators and
1.4 mW for the three units, about 16 mW against the goal of 18.4 mW; about
41 mW in all against 46 mW. C0's layout and sign-off give the figures (c03 on).

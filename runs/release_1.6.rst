Release 1.6: every level with the RTL repairs
==============================================

Release 1.6 lays out every level again with the repairs of the spread
estimator (the ρt step waits for this burst's DT product), the covariance
builder (time targets past the time table take their nearest TRS symbol's
taps) and the configuration registers (change pending as the write before a
STATUS readback left it), and runs the four-state check from X with no
register forced. Each layout was built in a fresh clone with 8 layout threads
and the specification's lock beside it, and the sign-off sessions ran one at a
time with ``--record``.

Builds
------

The first clone, of commit c9e2a31, built every level's layout at once, two
flows side by side (A0 3.4 min, B0 2.0, E0 5.8, the grade 8.6, C0 11.4, D0
13.3 min). C1's patch stage stopped at its first tap: its table named C0's old
generated nets (runs/c16.rst). The sign-offs then found three faults in the
scripts, and each fix was built in a clone of its own from the first clone's
earlier stages:

============ ========== ================================================ ==========
Level        Run        Fault and fix                                    Commit
============ ========== ================================================ ==========
E0           e06 → e07  one scan-enable net at 102.9 ps after detailed   93ef6ce
                        routing: the ECO stage runs twice, the second
                        pass from the first's routed extraction
                        (runs/e07.rst)
A0           r15 → r16  61.3 ps of clock-pin slew at SS on a tree net    2a80882
                        carrying four SRAM clock buffers: at most two a
                        net (runs/r16.rst)
B0           b0_r16     the first pass ended at 91.0 ps on one net, and  18a0989,
                        its repair moved one A0 cell by a site: two      5893ca6
                        passes, and a moved cell is put back
                        (runs/b0_r16.rst)
C1           c16        the patch table written anew for C0's new        d1ad48e
                        netlist (runs/c16.rst)
============ ========== ================================================ ==========

C0 is the first clone's layout (run c04). E0's first ECO pass gave e06's
final DEF byte for byte, and C0's ECO stage rebuilt at d1ad48e gave the first
clone's C0 byte for byte (4e5e120949b59ea8c6f46eb061553f6c).

D0 and the grade (second session)
---------------------------------

The first clone's D0 and grade (runs d06, g05) failed their own clock check:
their SRAMs led the clk_core registers by up to 48.0 and 60.4 ps at SS (budget
43 ps). The sign-off of d06 ran at c9e2a31 in the second session and gave
SIGNOFF OPEN, 27 passed, open: mutants. Commit 56f737d chooses those levels'
SRAM clock sources by arrival as well as by distance (runs/d07.rst,
runs/g06.rst), and a fresh clone of it (8 layout threads, d06's and g05's
synthesis, floorplan and placement, whose stamps matched) built runs d07 and
g06 in 7 minutes each, side by side. Both passed every own check but the
four-state check.

The first sign-off of d07 ran before the specification's lock stood beside the
new clone: its lock check was not applicable (SIGNOFF OPEN, 26 passed), so it
ran again with the lock and gave the same figures (SIGNOFF OPEN, 27 passed);
the grade's first start was stopped after a minute for the same reason.

The same commit's flow, with nothing else changed, gave the earlier levels'
layouts again: A0 at 56f737d gave r16's final DEF
(d59b51807dd2d298a9bf66016919cae9), C0 at 56f737d gave c04's flow and ECO
DEFs (9255165b48e07986c024be6d7f7e6133, 4e5e120949b59ea8c6f46eb061553f6c),
and E0 at ee7118d gave e07's first and second ECO passes
(ec849fa12e9b06e5245ac5eeba52bd04, 60ebcf773308de661dbc3c09d34420d2), each
byte for byte, from those runs' synthesis, floorplan and placement with 8
threads. B0's ECO scripts are unchanged since 5893ca6 and C1's patch scripts
since d1ad48e, so B0 and C1 were not built again.

Verdicts
--------

======= ====== ================================================= =================================
Level   Run    Sign-off command                                  Own checks failed
======= ====== ================================================= =================================
E0      e06    SIGNOFF FAIL, 27 passed; failed: electrical       four-state
E0      e07    SIGNOFF PASS, 28 passed                           four-state
A0      r15    SIGNOFF PASS, 28 passed                           clocks (61.3 ps), four-state
A0      r16    SIGNOFF PASS, 28 passed                           four-state
B0      b0_r16 SIGNOFF PASS, 29 passed (an earlier build on r16  four-state
               failed frozen placement on one cell)
C0      c04    SIGNOFF OPEN, 27 passed; open: mutants (24 of 30) four-state
C1      c16    SIGNOFF OPEN, 28 passed; open: mutants (25 of 30)   four-state
D0      d06    SIGNOFF OPEN, 27 passed; open: mutants (25 of 30) clocks (SRAM lead), four-state
D0      d07    SIGNOFF OPEN, 27 passed; open: mutants (25 of 30) four-state
grade   g05    not run                                           clocks (SRAM lead), four-state
grade   g06    SIGNOFF PASS, 28 passed                           four-state
======= ====== ================================================= =================================

Every own-check step failed on the four-state check, which is listed (the
reset bridge's ``core_ack`` and ``fe_stop``, signoff/pending); the table names
any other own check that failed. The verdict lines are in
runs/release_1.6_signoff.txt.

Steps and wall time
-------------------

=================================== ========= ========= ===========
Step                                Started   Ended     Exit
=================================== ========= ========= ===========
layouts, first clone (two at once)  04:00     04:40     0; C1's 2
sign-off E0 (e06)                   04:06     04:45     2
sign-off A0 (r15)                   04:48     05:16     0
sign-off B0 on r15                  05:19     05:52     stopped
sign-off E0 (e07)                   05:52     06:21     0
sign-off A0 (r16)                   06:25     06:57     0
sign-off B0 on r16, first build     07:00     07:25     stopped
sign-off B0 (b0_r16)                07:25     07:54     0
sign-off C0 (c04)                   07:58     08:32     0
sign-off C1 (c16)                   08:35     09:02     0
sign-off D0 (d06), second session   09:41     10:12     0
D0 and grade layouts (d07, g06)     10:02     10:09     0
sign-off D0 (d07), no lock beside   10:12     10:40     0
sign-off grade (g06)                10:41     11:10     0
sign-off D0 (d07)                   11:10     11:38     0
=================================== ========= ========= ===========

A second sign-off session started beside B0's (D0's, 07:06) left 1.7 GB of
the machine's memory free within three minutes and was stopped by its
watchdog, so the sessions ran one at a time.

E0 beside the other levels
--------------------------

E0's final netlist (run e07) gave port logs equal to C1's RTL in all 25 runs
of ``tests/e0/netlist.sh`` (runs/e07_netlist_ports.txt, 29 minutes on 4
threads).

Store hops
----------

``make hops-d0`` and ``make hops-e0`` with ``HOPS_DB`` and ``E0_HOPS_DB`` set
to the final databases of d07 and e07 (placement estimates): D0's longest
first hop is 84.3 um (``u_sym_mem2``) and its longest second hop 82.1 um
(``u_sym_mem5``), with 668 ps of slack or more; E0's longest second hop is
111.0 um (``u_sym_mem0``), with 670 ps or more. The plan asks for about
75 um.

Power windows
-------------

``make signoff-window-c0``, ``-d0`` and ``-e0`` (the sign-off's power and
drop checks over the last filter design, 185,650 to 188,220 ns of the
workload run) on runs c04, d07 and e07, one at a time, 18 to 20 minutes each:

============ =========================== ===========================
Level (run)  Whole run (sign-off)        Last filter design
============ =========================== ===========================
C0 (c04)     39.8 mW, VDD 0.89 %,        39.2 mW, VDD 0.86 %,
             VSS 0.77 %                  VSS 0.74 %
D0 (d07)     39.6 mW, VDD 1.12 %,        38.7 mW, VDD 1.29 %,
             VSS 1.32 %                  VSS 1.08 %
E0 (e07)     40.0 mW, VDD 0.99 %,        39.4 mW, VDD 0.98 %,
             VSS 0.87 %                  VSS 0.86 %
============ =========================== ===========================

Each window run ends SIGNOFF PARTIAL with its two checks passed, as it must
with ``--only power,ir``. D0's VDD drop is higher over the window than over
the run, at the same buffer (``clkbuf_leaf_55_clk_core``), so its chip share
takes the window's figure (doc/integration.rst).

Cell accounts
-------------

``make cell-account`` and its ``-1ghz``, ``-c0``, ``-d0`` and ``-e0`` forms
(``scripts/cell_account.tcl``) on each flow's final stage, before the ECO
stage, in instances and um2:

================================= ================ ================ ================ ================ ================
Class (instances, um2)            A0 (r16)         grade (g06)      C0 (c04)         D0 (d07)         E0 (e07)
================================= ================ ================ ================ ================ ================
cells                             116,764, 16433.6 132,639, 17517.7 96,174, 15779.1  116,813, 16653.2 100,630, 16090.3
synthesized cells                 81,235, 12464.2  81,235, 12464.2  74,531, 11949.1  74,278, 11936.2  73,825, 11857.5
placement-stage repair            29,014, 1771.2   41,501, 2563.4   0, 0.0           22,148, 1112.0   0, 0.0
slew, load, fanout repair         286, 23.8        371, 32.4        12,994, 1337.2   10,874, 1068.4   12,635, 1286.9
hold buffers                      2,184, 170.8     2,936, 231.4     3,751, 285.7     3,914, 305.7     3,986, 310.4
clock tree buffers                962, 225.8       983, 227.7       1,140, 291.5     1,033, 272.9     1,182, 297.8
spare cells                       0, 0.0           0, 0.0           392, 54.3        392, 54.3        392, 54.3
cell area over synthesis          +31.8 %          +40.5 %          +32.1 %          +39.5 %          +35.7 %
================================= ================ ================ ================ ================ ================

D0's placement stage added 22,148 buffers (1,112 um2) in its setup repair,
which C0 and E0 run too (``PLACER_REPAIR = 0``) without adding any; the
cause was not looked into. Every run classified all of its instances, none
unclassified and none in two classes.

Density maps
------------

``make density-map-d0`` on run d07 and ``make density-map-e0`` on run e07
(``scripts/density_map.py``, 5 um bins of row area, standard cells only):

=========================== ============= ============= ============= =============
Figure                      D0 placed     D0 final      E0 placed     E0 final
=========================== ============= ============= ============= =============
cells over rows             78.5 %        81.6 %        74.9 %        78.4 %
bins above 90 %             66            201           14            119
bins above 100 %            0             1             0             0
highest bin                 95.9 %        100.0 %       99.7 %        99.9 %
median bin                  79.5 %        81.9 %        76.1 %        78.9 %
=========================== ============= ============= ============= =============

The maps are runs/d07_placed_density.png, runs/d07_final_density.png,
runs/e07_placed_density.png and runs/e07_final_density.png (white is empty,
red full, blue above 100 %, grey no rows, as in runs/d01.rst).

Loop timing and hand-off views
------------------------------

``make loop-timing-c1`` on c16 gave C0's c04 table on every row;
``make loop-timing-d0`` on d07 and ``make loop-timing-1ghz`` on g06 are in
doc/loop_timing.rst. ``make handoff-c1``, ``make handoff-d0`` and
``make handoff-1ghz`` wrote the views of c16, d07 and g06 (doc/integration.rst).

Power by class
--------------

``make power-classes-c0`` (``scripts/power_classes.py``) on the per-instance
power and activity of B0's sign-off (run b0_r16) and C0's (run c04), in mW at
TT over the whole workload run; the table below is the script's output,
copied as written:

========================================================== ========== ==========
Class                                                              B0         C0
========================================================== ========== ==========
**SRAMs**                                                      65.513     24.614
  Liberty energy of the clock pins                             41.161      0.262
  the limits' per-macro figures                                22.800     22.800
  the rest: other pins and leakage                              1.552      1.552
**clock tree**                                                  5.818      4.665
  trunk (several units) (clock tree clk_core)                   2.040      1.837
  u_corr (clock tree clk_core)                                  1.999      1.250
  u_input (clock tree clk_core)                                 0.481      0.638
  u_chol (clock tree clk_core)                                  0.426      0.198
  macro clock buffers (clock tree clk_core)                     0.318      0.094
  u_fe_cdc (clock tree clk_fe)                                  0.240      0.185
  u_acc (clock tree clk_core)                                   0.081      0.128
  u_coef (clock tree clk_core)                                  0.071      0.093
  u_spread (clock tree clk_core)                                0.032      0.055
  u_cfg (clock tree clk_core)                                   0.021      0.052
  u_ctrl (clock tree clk_core)                                  0.021      0.048
  u_report (clock tree clk_core)                                0.032      0.045
  4 smaller parts                                               0.055      0.041
**clock gates**                                                 0.217      0.339
  u_corr                                                        0.141      0.230
  u_chol                                                        0.035      0.051
  u_spread                                                      0.018      0.021
  u_acc                                                         0.014      0.014
  SRAM clock gates                                                  -      0.012
  3 smaller parts                                               0.009      0.011
**registers, gated**                                            1.058      1.807
  u_corr                                                        1.028      1.759
  u_chol                                                        0.015      0.032
  u_fe_cdc                                                      0.010      0.010
  4 smaller parts                                               0.004      0.006
**registers, ungated**                                          9.389      4.717
  u_corr                                                        3.551      0.274
  u_input                                                       2.052      2.060
  u_chol                                                        1.131      0.071
  u_fe_cdc                                                      0.576      0.576
  u_acc                                                         0.415      0.417
  u_ctrl                                                        0.405      0.406
  u_cfg                                                         0.355      0.356
  u_spread                                                      0.318      0.091
  u_coef                                                        0.241      0.242
  u_cov                                                         0.190      0.070
  u_report                                                      0.150      0.150
  2 smaller parts                                               0.004      0.004
**logic**                                                       2.053      2.063
  u_corr                                                        1.854      1.819
  u_input                                                       0.106      0.123
  u_chol                                                        0.052      0.070
  u_fe_cdc                                                      0.017      0.019
  u_spread                                                      0.008      0.010
  21 smaller parts                                              0.015      0.022
**repair, port and scan enable buffers**                        1.967      1.494
  repair: rebuffer                                              1.907          -
  repair: slew                                                  0.037      1.456
  repair: hold                                                  0.017      0.029
  3 smaller parts                                               0.006      0.009
**spare cells**                                                 0.000      0.061
  scan flops                                                        -      0.061
  1 smaller parts                                               0.000      0.000
**fill, decap and taps**                                        0.000      0.000
  1 smaller parts                                               0.000      0.000
**outside the SRAMs (clock, sequential, logic)**               20.502     15.145
**in all**                                                     86.015     39.759
========================================================== ========== ==========

B0 draws 86.0 mW and C0 39.8 mW (release 1.5's runs c01 and c03: 85.9 and
39.4 mW). Against those runs' tables (runs/c03.rst) the SRAMs are unchanged,
C0's clock tree rose by 0.51 mW (4.16 to 4.67 mW) and its repair buffers fell
by 0.33 mW; B0's classes moved by 0.25 mW at most.

Not run
-------

No level ran with ``--release``.

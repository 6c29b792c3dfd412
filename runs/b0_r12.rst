b0_r12: revision B0 on A0's run r12
====================================

The B0 script ran on the snapshot of A0's run r12 with the inputs of commit
257082a::

  make b0 A0_DIR=build/a0_r12/6_final THREADS=4

The four stages took 1.5 minutes together (repair 18 s, detailed routing
14 s, final stage 13 s, GDS merge most of the rest). A0's r13 rebuild gave a
database, DEF, parasitics and synthesized netlist equal byte for byte to r12's
(compared with ``cmp``), so this run also stands for B0 on r13.

Before the ECO
--------------

A0's layout was first timed under the B0 constraints with the sign-off
command's parasitics of r12 (``make b0-start`` with ``A0_SPEF_SLOW`` and
``A0_SPEF_FAST`` set to them). No hold endpoint failed with 10 ps of
uncertainty: the worst was +3.7 ps at the fast corner, and the five endpoints
under +5 ps were all scan inputs of registers in ``u_chol``::

    3.7  u_chol.u_rsqrt.clamped[0]$_DFFE_PP_/SI  from u_chol.u_rsqrt.pivot_reg[7]$_DFFE_PP_/QN
    4.0  u_chol.u_scale.queue[0][74]$_DFFE_PP_/SI  from u_chol.vec_im[0][5][5]$_DFFE_PP_/QN
    4.1  u_chol.u_scale.queue[0][81]$_DFFE_PP_/SI  from u_chol.vec_im[1][5][5]$_DFFE_PP_/QN

Data transition broke 90 ps at 74 pins on 25 nets at the slow corner. The
worst was the net from the ``scan_en`` port to the four top buffers of the scan
enable tree (126 um, 118.5 ps), which A0 had kept from repair. Thirteen nets were
driven by INVx1 cells that an earlier setup repair had put in (up to
109.1 ps), nine by scan flip-flops with one output (SDFHx1, up to 101.1 ps),
and the rest by small gates::

  118.5  scan_en_tree_3_3/A  net scan_en  4 loads  driver port scan_en
  109.1  rebuffer32102/A  net net32101  1 loads  driver rebuffer32101 (INVx1_ASAP7_75t_R)
  101.1  rebuffer3340/A  net _006742_  1 loads  driver u_input.u_stream.re_data\[24\]$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_R)

A0's own extraction, which the script reads, gives 45 nets and 166 pins over
90 ps (worst 116.2 ps), a superset of these.

Fix
---

The flip-flops are frozen, so their nets take a buffer. The INVx1 drivers are
resized. The ``scan_en`` nets lose A0's dont_touch, and the port net takes one
buffer. The repair with a 5 % slew margin resized 23 cells and added 83
buffers. Hold repair then added 13 BUFx2 buffers with 5 ps of margin over the
10 ps, each on the scan input of one register (six in ``u_chol``, three in
``u_corr``, three in ``u_acc``, one in ``u_cov``). No buffer lies on a functional
path, so the column loop's setup is A0's.

A first setting gave the hold repair its own margin. It then padded every
endpoint near the margin as well, with 466, 989 and 1,223 buffers at margins
of 0, 2 and 5 ps. The script now adds the margin to the uncertainty for the
repair and gives the repair a margin just under zero.

Legalization moved no cell. 236 nets lost their wires; detailed routing
rerouted them with no violation, and the antenna check found none.

Results
-------

The figures are the sign-off command's (``make signoff-b0``), before the ECO
from r12's sign-off with 5 ps taken off each hold slack for the larger
uncertainty.

=================================== ==================== ====================
Figure                              A0 r12, B0 limits    B0 on r12
=================================== ==================== ====================
Worst hold slack, SS                +18.2 ps             +20.3 ps
Worst hold slack, TT                +10.1 ps             +11.0 ps
Worst hold slack, FF                +3.7 ps              +5.9 ps
Worst data transition, SS           118.5 ps             86.3 ps
Data pins over 90 ps, SS            74 on 25 nets        0
Setup WNS, SS                       +40.4 ps             +40.4 ps
Hold buffers, share of cell area    2,922, 1.41 %        2,935, 1.42 %
Cells added, resized, moved         none                 96, 23, 0 (0.10 %)
Nets rerouted                       none                 224
Sign-off checks passed              not run              29 of 30 (record)
=================================== ==================== ====================

``make signoff-b0 A0_DIR=build/a0_r12/6_final A0_SYNTH=build/a0_r12/hatvan_trs.v
THREADS=4 SIGNOFF_ARGS="-j 4"`` took about 60 minutes, mutants the longest, and
ended::

  PASS  frozen       7 of 7 items passed, 271 s
  PASS  electrical   13 of 13 items passed, 800 s
  PASS  slack        45 of 45 items passed, 804 s
  PASS  goals        5 of 5 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for hatvan_trs_b0: run once with --record, and commit it
  SIGNOFF FAIL hatvan_trs_b0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check of the design passed, the frozen table with no change to ports,
clock tree, logic, placement, pins, pin order or outline, and the goal
``changed_cells_pct`` at 0.1019 %. The worst data transition (86.3 ps) is on
``scan_en_tree_2_22/A``. The record check failed because no figures of B0
had been recorded yet.

The figures were then written to ``runs/signoff.csv`` by two runs with
``--record``: one with ``--only bench,size,placement,routing,power,timing,goals``
(22 minutes; every check in it passed but goals, which lacked the figures of
the frozen check that it left out), and one with ``--only
frozen,placement,goals,record`` for ``changed_cells_pct``. Their figures equal
the whole run's. A whole run that compares against these rows has not been
made yet, so B0 is not yet signed off by a run that ends SIGNOFF PASS.

The flow's own extraction of the final layout reads setup +30.4 ps, hold
+20.4, +11.1 and +6.1 ps at the slow, typical and fast corners, and 85.5 ps of
worst data transition.

The own checks (``make signoff-checks-b0`` with ``A0_DIR``, ``A0_SYNTH`` and
``A0_CHAINS`` of the snapshot and ``A0_FLOORPLAN_DEF`` from r13, which equals
r12's) all passed in 2.2 minutes:

=============================== ==========================================================
Check                           Result
=============================== ==========================================================
starting utilization            53.0 %, pass
final utilization               64.7 % (116,880 cells), pass
SLVT share                      4.8 %, pass
hold-buffer share               2,935 buffers, 232.8 um2, 1.42 % of cell area, pass
insertion delay, slow corner    clk_core 193.1 to 288.1 ps, clk_fe 103.2 to 126.3 ps, pass
clock-tree slew, every pin      57.0 ps (SS), 51.3 ps (TT), 50.7 ps (FF), both modes, pass
SRAM input transition, slow     34.3 ps worst of 1,126 pins, pass
SRAM feeders RVT                3,477 cells, all RVT, pass
SRAM input hold, fast, 10 ps    +7.8 ps worst of 842 timed pins, pass
B0 hold, 10 ps                  +20.4 (SS), +11.1 (TT), +6.1 ps (FF), pass
B0 transition, slow             85.5 ps worst, none over 90 ps, pass
scan shift                      all 8 chains, pass
four-state run from X           4 of 4 start states, pass
=============================== ==========================================================

The new checks were seen to fail on bad inputs. ``check-targets-b0`` on A0's
r12 layout failed on transition (166 pins over 90 ps); on a copy of r12 with
2,414 of its hold buffers removed it also failed on hold (-27.6 ps at the fast
corner, 218 endpoints). ``eco/changes.py`` against a copy of B0's DEF with every
twentieth cell moved by one site reported 5,957 changes (5.10 %) and failed.

Not run or not checked
----------------------

The whole sign-off run was made without ``--record`` (see above). It read the
configuration with two ``[[timing.clock]]`` entries of 10 ps hold uncertainty
that commit 257082a then dropped, because they bind nothing (the sdc check of
a probe run passed A0's 5 ps under them). The team's own equivalence job was
not run on B0; the sign-off command's equiv and rtl checks passed. The
typical corner is not timed by the script, only by the sign-off command and
``check-targets-b0``.

``check-targets-b0`` was removed once B0's own limits file was locked, since
the sign-off command then judges both bars itself (``runs/b0_r14.rst``).

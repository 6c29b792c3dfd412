Release 1.0: clean rebuild of A0 and B0, release sign-off and hand-off
======================================================================

Release 1.0 was built from a fresh clone of commit f44570b, with an empty
build folder outside the working copy, on 2026-12-25. Its inputs are those of
runs r14 and b0_r14, and the final DEF of each revision and the synthesized
netlist came out equal to theirs byte for byte (compared with ``cmp``). Every
figure of ``runs/r14.rst`` and ``runs/b0_r14.rst`` therefore stands for the
release.

Steps and wall time
-------------------

============================================== ========= ==================
Step                                           Started   Wall time
============================================== ========= ==================
``make signoff SIGNOFF_ARGS="-j 7" THREADS=8`` 13:52:32  55 min, exit 2
A0 stages, synthesis to GDS                    13:52:43  2.5 min
B0 ECO, start to GDS                           13:55:17  1.5 min
A0 sign-off (``signoff-a0``)                   13:57     about 36 min
A0 own checks, then B0 sign-off until killed   14:33     about 10 min
B0 own checks (``signoff-checks-b0``)          14:43     about 4 min
A0 release run, ``-j 6``                       13:57:27  2,531 s
B0 release run, ``-j 6``                       14:39:38  2,613 s
``make signoff-b0`` again, ``-j 10``           15:23:24  1,599 s
``make handoff``, ``make loop-timing``         14:36     34 s, 11 s
``make handoff-b0``, ``make loop-timing-b0``   15:50     31 s, 7 s
============================================== ========= ==================

The first five steps after the first row are parts of ``make signoff``.
The release runs were started beside ``make signoff`` to save time. With
three sign-off sessions on the machine, the kernel's out-of-memory killer
stopped the B0 sign-off of ``make signoff`` (exit 137) while the B0 release
run was active, so ``make signoff`` ended with exit 2 although the A0
sign-off and both sets of own checks had passed. The B0 sign-off was then run
again alone on the same build folder. A sign-off session holds about 10 GB;
at most two should run at once on this machine.

Verdicts
--------

========================================= ===================================================================
Run                                       Verdict line
========================================= ===================================================================
A0, ``make signoff``                      SIGNOFF PASS hatvan_trs: 29 passed; not applicable: frozen,
                                          antenna, rebuilt, levels, faults
A0, ``--release``                         SIGNOFF PASS hatvan_trs: 29 passed; not applicable: frozen,
                                          antenna, rebuilt, levels, faults
B0, ``make signoff-b0`` (run again)       SIGNOFF PASS hatvan_trs_b0: 30 passed; not applicable:
                                          antenna, rebuilt, levels, faults
B0, ``--release``                         SIGNOFF PASS hatvan_trs_b0: 30 passed; not applicable:
                                          antenna, rebuilt, levels, faults
========================================= ===================================================================

Every run compared its figures with the rows of ``runs/signoff.csv`` that r14
and b0_r14 wrote, and the record check passed (20 of 20 figures for A0, 21 of
21 for B0). The release bars count mutants by the design's own bench alone,
which is the only bench the configurations list, and both release runs passed
with 90 % of all mutants and 90 % of the control mutants caught. The five
survivors are those listed in doc/verification.rst:

* 0, ``rtl/trs_corr.sv:343``, ``rb_reads_done && !read_valid_1`` inverted
* 1, ``rtl/trs_chol.sv:595``, bit 94 of ``vec_re[send_vec]`` stuck at 0
* 23, ``rtl/trs_sram_128x64.sv:13``, ``u_acc.acc_wen`` stuck at 1
* 91 (control), ``rtl/trs_fe_cdc.sv:149``, ``~core_ack_fe`` stuck at 1
* 94 (control), ``rtl/trs_chol_issue.sv:128``, ``last_vec`` stuck at 1

Own checks
----------

``make signoff-checks`` ended "own checks: all passed" and
``make signoff-checks-b0`` "B0 own checks: all passed":

=============================== ========================== ==========================
Check                           A0                         B0
=============================== ========================== ==========================
starting utilization            52.9 %, pass               52.9 %, pass
final utilization               64.2 %, pass               64.2 %, pass
SLVT share                      4.9 %, pass                4.9 %, pass
hold-buffer share               1.16 %, pass               1.16 %, pass
clock-pin slew, 3 corners,      49.0 ps worst, pass        49.0 ps worst, pass
2 modes
insertion, slow corner          303 / 133 ps, pass         303 / 133 ps, pass
SRAM input slew, RVT feeders,   34.3 ps, all RVT,          34.3 ps, all RVT,
hold at FF with 10 ps           +7.1 ps, pass              +7.4 ps, pass
scan shift, 8 chains            all pass                   all pass
four-state run                  4 of 4 start states pass   4 of 4 start states pass
equivalence of the final        (sign-off equiv)           pass
netlist to the RTL
=============================== ========================== ==========================

Hand-off
--------

``make handoff`` and ``make handoff-b0`` wrote each revision's GDS, abstract
LEF, timing views at the three corners (each in a session of its own), the
netlists with and without supplies, SPEF per corner and the constraints by
mode into ``build/handoff/a0`` and ``build/handoff/b0``. ``make loop-timing``
and ``make loop-timing-b0`` gave the tables of doc/loop_timing.rst. Which
figures rest on the SRAMs' typical-only views is stated in
doc/integration.rst.

Not run or not checked
----------------------

* The crossing unit's proofs are not part of ``make signoff``; they were run
  on their own (Front-end crossing, section Verification).
* The ``macro_clock`` note of the release's own checks still averaged the
  registers of both clocks, since commit f44570b predates its correction; the
  corrected figure (SRAM lead +4.1 to +33.1 ps at SS) was taken from the
  corrected script on r14's identical database.
* No layout picture was drawn from the release build; ``runs/r14_final.png``
  shows the same layout.
* Commit 27755b6 later folded the scan enable tree's two buffer insertions into
  one procedure. ``make final`` and ``make b0`` on it gave A0's and B0's
  final DEFs equal to the release's byte for byte; no sign-off was run on that
  rebuild.

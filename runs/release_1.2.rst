Release 1.2: A0, B0 and the 1 GHz grade rebuilt, and revision C0, from a fresh clone
=====================================================================================

Release 1.2 was built from a fresh clone of commit 78064f7 with an empty
build folder outside the working copy, on 2026-12-26, with 8 layout threads.
It adds revision C0 (``hatvan_trs_c0``) to A0, B0 and the 1 GHz grade of
release 1.1.

Byte for byte
-------------

Compared by md5 sum against the build of release 1.1 (commit 411295d) and
against run c03:

========================================== ============================================ ======
File of release 1.2                        Compared with                                Result
========================================== ============================================ ======
``build/flow/1_synth/hatvan_trs.v``        release 1.1's synthesized netlist            equal
``build/flow/6_final/final.def`` (A0)      release 1.1's A0 final DEF                   equal
``build/b0/3_final/final.def`` (B0)        release 1.1's B0 final DEF                   equal
``build/g1ghz/eco/3_final/final.def``      release 1.1's grade final DEF                equal
``build/c0/1_synth/hatvan_trs.v``          run c03's synthesized netlist                equal
``build/c0/6_final/final.def``             run c03's final DEF before the ECO stage     equal
``build/c0/eco/3_final/final.def`` (C0)    run c03's final DEF                          equal
========================================== ============================================ ======

The md5 sums are c3b953435bfb0ae2027d16fcc1b84bac (netlist),
1bf85a61bceebf4da6e801d43af8eabc (A0), f4d90d8854f037a2b69bd80b908c7d2b (B0),
14bd47f2146246eb886f36d4b37a7f84 (the grade), 537297905e4ae854e38a54e94717f838
(C0's netlist) and a46f9337701de7eab9cd0745c7ee7ef0 (C0). C0's RTL macro, the
flow's new settings (spares, placement without the placer's repair, the macro
gates' feed) and the new own checks left A0, B0 and the grade as they were,
and every figure of runs/c03.rst stands for C0's release.

Steps and wall time
-------------------

============================================== ========= =========================
Step                                           Started   Result
============================================== ========= =========================
``make signoff`` (A0 and B0)                   00:24:33  exit 2 at 01:01:34: A0's
                                                         sign-off killed, see below;
                                                         A0's own checks, B0's
                                                         sign-off and B0's own
                                                         checks passed
``make signoff-c0``                            00:25:33  exit 2 at 00:38:10: the
                                                         sign-off killed, see
                                                         below; own checks passed
``make signoff-window-c0``                     00:38:10  exit 0 at 00:53:37
``make signoff-a0``, ``make signoff-run-c0``,  01:01 to  killed or stopped, see
C0 with ``--release``, ``make signoff-1ghz``   01:14     below
``make signoff-a0``, alone                     01:17:15  exit 0 at 01:34:35
``make signoff-run-c0``, alone                 01:34:35  exit 0 at 01:55:30
C0 with ``--release``, alone                   01:55:30  exit 1 at 02:15:11 (mutants)
``make signoff-1ghz``, alone                   02:15:11  exit 0 at 02:41:31
``make handoff-c0``, ``make loop-timing-c0``   01:57     exit 0; views 2 s, timing
                                                         views 11 to 14 s
============================================== ========= =========================

The first plan ran two sign-off sessions at a time. Beside them, a CI run of
the working copy (started by hand, and stopped once this was seen) took
memory too, and the kernel's out-of-memory killer stopped A0's sign-off inside
``make signoff`` and C0's inside ``make signoff-c0`` (exit 137). A second
round with two sessions (A0's and C0's again) lost A0's to the same killer,
with about 36 GB of the 48 in use, and then the disk filled with the builds
of earlier releases: C0's second run and its ``--release`` run stopped with
``no space left on device``, and the grade's first ``make signoff-1ghz``
exited at once with an empty log. After the old builds were removed, each
sign-off ran alone: A0's and C0's on the build folders that ``make signoff``
and ``make signoff-c0`` had made, and the grade's from its own empty folder,
as ``make signoff-1ghz`` does. These were failures of the machine, not of the
design, and every verdict below comes from a run that finished.

Verdicts
--------

============================================ ==============================================================
Run                                          Verdict line
============================================ ==============================================================
A0, ``make signoff-a0`` (alone)              SIGNOFF PASS hatvan_trs: 29 passed; not applicable: frozen,
                                             antenna, rebuilt, levels, faults
B0, ``make signoff``                         SIGNOFF PASS hatvan_trs_b0: 30 passed; not applicable:
                                             antenna, rebuilt, levels, faults
1 GHz grade, ``make signoff-1ghz``           SIGNOFF PASS hatvan_trs_1ghz: 29 passed; not applicable:
                                             frozen, antenna, rebuilt, levels, faults
C0, ``make signoff-run-c0`` (alone)          SIGNOFF OPEN hatvan_trs_c0 (not signed off): 28 passed; open:
                                             mutants; not applicable: frozen, antenna, rebuilt, levels,
                                             faults
C0, ``--release``                            SIGNOFF FAIL hatvan_trs_c0 (not signed off): 28 passed; failed:
                                             mutants; not applicable: frozen, antenna, rebuilt, levels,
                                             faults
C0, the last filter design                   SIGNOFF PARTIAL hatvan_trs_c0_window (not signed off): 2
(``make signoff-window-c0``)                 passed (power, ir)
============================================ ==============================================================

The lines of each run are in ``runs/release_1.2_signoff.txt``. Every own check
passed on A0, B0 and C0 (``make signoff``, ``make signoff-c0``), and on the
grade (``make signoff-1ghz``). C0's record check compared its figures with the rows of
run c03 in runs/signoff.csv and passed (21 of 21 items).

C0's one open item is the mutant bar: 24 of 30 caught over all modules (80 %,
at least 85 %), 17 of 20 in control logic (85 %), with the survivors of run
c03, listed in ``signoff/pending`` (runs/c03.rst, doc/verification.rst).

C0 beside B0
------------

=============================================== ================ ================
Figure                                          B0               C0
=============================================== ================ ================
power on the workload, TT                       85.9 mW          39.4 mW
outside the SRAMs (goal at most 18.4 mW)        20.4 mW          14.8 mW
without the SRAM clock pins' Liberty energy     44.8 mW          39.1 mW
static drop VDD / VSS, whole run                1.47 % / 1.73 %  0.87 % / 0.77 %
static drop VDD / VSS, last filter design       \-               0.81 % / 0.71 %
setup WNS, SS                                   +40.3 ps         +51.3 ps
hold WNS, FF, 10 ps uncertainty                 +6.4 ps          +7.8 ps
worst data transition                           89.3 ps          85.0 ps
clock-pin slew, SS                              49.0 ps          55.0 ps
clk_core insertion, SS                          303 ps           282 ps
macro lead, SS / FF                             +4 to +33 /      +20.5 to +37.6 /
                                                -6 to +18 ps     +8.3 to +21.3 ps
cells placed, after the ECO stage               115,272          101,260
spare cells                                     \-               392
=============================================== ================ ================

Hand-off
--------

``make handoff-c0`` wrote C0's views into ``build/handoff/c0/`` from the
release build (632 MB with three SPEF files of 163 MB), and ``make
loop-timing-c0`` its loop table (doc/loop_timing.rst). The views of A0, B0
and the grade are those of release 1.1 byte for byte, since their databases
are.

CI
--

``.ci/run`` in a fresh clone of commit d74ea81 with an empty HOME, after the
release's sign-offs had finished: 10 passed, 0 failed, in 1,387 s. The steps
added for C0 took 4 s (its bench), 38 s (the probe), 224 s (its function
sign-off checks) and 237 s (its flow through placement).

Release 1.1: A0 and B0 rebuilt, and the 1 GHz grade, from a fresh clone
=======================================================================

Release 1.1 was built from a fresh clone of commit 411295d with an empty
build folder outside the working copy, on 2026-12-25, with 8 layout threads.
It adds the 1 GHz speed grade (``hatvan_trs_1ghz``) to the revisions A0 and
B0 of release 1.0.

Byte for byte
-------------

Compared with ``cmp`` against the build of release 1.0 (commit f44570b) and
against run g04:

========================================== ============================================ ======
File of release 1.1                        Compared with                                Result
========================================== ============================================ ======
``build/flow/1_synth/hatvan_trs.v``        release 1.0's synthesized netlist            equal
``build/flow/6_final/final.def`` (A0)      release 1.0's A0 final DEF                   equal
``build/b0/3_final/final.def`` (B0)        release 1.0's B0 final DEF                   equal
``build/g1ghz/1_synth/hatvan_trs.v``       release 1.0's synthesized netlist            equal
``build/g1ghz/eco/3_final/final.def``      run g04's final DEF                          equal
========================================== ============================================ ======

The md5 sums are c3b953435bfb0ae2027d16fcc1b84bac (netlist),
1bf85a61bceebf4da6e801d43af8eabc (A0), f4d90d8854f037a2b69bd80b908c7d2b (B0)
and 14bd47f2146246eb886f36d4b37a7f84 (the grade). The constraints' shared
functional body, the grid's new settings and the grade's targets therefore
left A0 and B0 as they were, and every figure of runs/g04.rst stands for the
grade's release.

Steps and wall time
-------------------

============================================== ========= ===================
Step                                           Started   Wall time
============================================== ========= ===================
``make signoff SIGNOFF_ARGS="-j 6" THREADS=8`` 19:15:56  47.7 min, exit 2
``make signoff-1ghz SIGNOFF_ARGS="-j 6"``      19:16:06  41.8 min, exit 0
``signoff run signoff/hatvan_trs_1ghz.toml     19:57:51  36.0 min, exit 0
--release -j 6 --out build/g1ghz/release``
``make signoff-a0 SIGNOFF_ARGS="-j 6"`` again  20:03:58  34.6 min, exit 0
``make handoff-1ghz``, ``make                  20:02     under a minute
loop-timing-1ghz``
============================================== ========= ===================

``make signoff-1ghz`` waited until ``make signoff`` had written A0's
synthesized netlist, which the grade copies, and then ran beside it. With
two sign-off sessions and the placement power estimate's workload simulation
(about 7 GB, started by hand in the working copy) on the machine, the kernel's
out-of-memory killer stopped A0's sign-off inside ``make signoff`` (exit
137), so ``make signoff`` ended with exit 2 although A0's own checks, B0's
sign-off and B0's own checks passed. A0's sign-off was run again on the same
build folder with ``make signoff-a0`` and passed. The power estimate's
simulation was later given the highest out-of-memory score and was the one
stopped the second time.

Verdicts
--------

============================================ ==============================================================
Run                                          Verdict line
============================================ ==============================================================
A0, ``make signoff-a0`` (run again)          SIGNOFF PASS hatvan_trs: 29 passed; not applicable: frozen,
                                             antenna, rebuilt, levels, faults
B0, ``make signoff``                         SIGNOFF PASS hatvan_trs_b0: 30 passed; not applicable:
                                             antenna, rebuilt, levels, faults
1 GHz grade, ``make signoff-1ghz``           SIGNOFF PASS hatvan_trs_1ghz: 29 passed; not applicable:
                                             frozen, antenna, rebuilt, levels, faults
1 GHz grade, ``--release``                   SIGNOFF PASS hatvan_trs_1ghz: 29 passed; not applicable:
                                             frozen, antenna, rebuilt, levels, faults
============================================ ==============================================================

The lines of each run are in ``runs/release_1.1_signoff.txt``. Every run
compared its figures with ``runs/signoff.csv`` and the record check passed
(20 of 20 items for A0 and for the grade, and B0's). With the release bars the
grade's mutants were caught as A0's and B0's are: 27 of 30 in all logic
(90 %, bar 85 %) and 18 of 20 in control (90 %, bar 70 %), with the same five
survivors (0, 1, 23, 91 and 94, doc/verification.rst). A0 and B0 were not run
with ``--release`` again in this release; release 1.0 did so on the same
layouts.

Own checks
----------

``make signoff`` ended "own checks: all passed" for A0 and "own checks of
build/b0: all passed" for B0, with the figures of release 1.0.
``make signoff-1ghz`` ended "own checks of build/g1ghz/eco: all passed":

=============================== ============================================
Check                           1 GHz grade
=============================== ============================================
starting utilization            52.9 %, the frozen outline, pass
final utilization               67.9 %, pass (at most 70 %)
SLVT share                      8.8 %, pass
hold-buffer share               1.71 %, pass
clock-pin slew, 3 corners,      49.8 ps worst, pass
2 modes
insertion, slow corner          clk_core 213.9 to 296.1 ps, clk_fe 112.5 to
                                136.9 ps, pass
SRAM input slew, RVT feeders,   37.4 ps, all 3,941 feeders RVT, +12.0 ps,
hold at FF with 10 ps           pass
scan shift, 8 chains            all pass
four-state run                  4 of 4 start states pass
equivalence of the final        pass (exit 0)
netlist to the RTL
=============================== ============================================

Hand-off
--------

``make handoff-1ghz`` wrote the grade's GDS, abstract LEF, timing views at the
three corners (each in a session of its own), the netlists with and without
supplies, SPEF per corner and the constraints by mode into
``build/handoff/1ghz``; ``make loop-timing-1ghz`` gave the grade's table in
doc/loop_timing.rst, equal to that of run g04. The hand-off of A0 and B0 was
not written again; their databases and views are release 1.0's.

Not run or not checked
----------------------

* The crossing unit's proofs and the array-range proofs are not part of
  ``make signoff``; they run on their own (Front-end crossing, section
  Verification at 1 GHz; doc/verification.rst, Array index ranges).
* The placement power estimate of the grade is not part of the release
  build (about 45 minutes); its figures are in the Hatvan-TRS specification,
  Speed grade 1 GHz.
* No layout picture was drawn from the release build; ``runs/g04_final.png``
  shows the same layout.

Release 1.3: A0, B0, the 1 GHz grade and C0 rebuilt, and revision C1, from a fresh clone
=========================================================================================

Release 1.3 was built from a fresh clone of commit e91fba6 with an empty
build folder outside the working copy, on 2026-12-26, with 8 layout threads.
It adds revision C1 (``hatvan_trs_c1``), C0 changed in metal alone, to the
four levels of release 1.2.

Byte for byte
-------------

Compared by md5 sum against release 1.2 and run c14:

========================================== ============================================ ======
File of release 1.3                        Compared with                                Result
========================================== ============================================ ======
``build/flow/1_synth/hatvan_trs.v``        release 1.2's synthesized netlist            equal
``build/flow/6_final/final.def`` (A0)      release 1.2's A0 final DEF                   equal
``build/b0/3_final/final.def`` (B0)        release 1.2's B0 final DEF                   equal
``build/g1ghz/eco/3_final/final.def``      release 1.2's grade final DEF                equal
``build/c0/1_synth/hatvan_trs.v``          release 1.2's C0 netlist                     equal
``build/c0/eco/3_final/final.def`` (C0)    release 1.2's C0 final DEF                   equal
``build/c1/3_final/final.def`` (C1)        run c14's final DEF                          equal
========================================== ============================================ ======

The md5 sums are c3b953435bfb0ae2027d16fcc1b84bac (netlist),
1bf85a61bceebf4da6e801d43af8eabc (A0), f4d90d8854f037a2b69bd80b908c7d2b (B0),
14bd47f2146246eb886f36d4b37a7f84 (the grade), 537297905e4ae854e38a54e94717f838
(C0's netlist), a46f9337701de7eab9cd0745c7ee7ef0 (C0) and
3cd9f9c0c2f8b1db41cea3bb813afe03 (C1). The tools' scripts changed in this
release (the bench's file list, the equivalence script's resets, the
four-state check's named registers), which reran every stage, and every DEF
came out as before, so every figure of runs/c14.rst stands for C1's release.

Verdicts
--------

=========================== ======================================================= ========================
Level                       Sign-off command                                        Own checks
=========================== ======================================================= ========================
A0 (``make signoff``)       SIGNOFF PASS, 29 passed                                 all passed
B0 (``make signoff``)       SIGNOFF PASS, 30 passed                                 all passed
1 GHz grade                 SIGNOFF PASS, 29 passed                                 all passed
C0                          SIGNOFF OPEN, 28 passed; open: mutants                  all passed
C1                          SIGNOFF OPEN, 29 passed; open: mutants                  all but equivalence, undecided (``signoff/pending``)
C1 with ``--release``       SIGNOFF FAIL, 29 passed; failed: mutants                \-
=========================== ======================================================= ========================

Steps and wall time
-------------------

============================================== ========= ==================================
Step                                           Started   Result
============================================== ========= ==================================
``make signoff`` (A0 and B0)                   06:44:58  exit 0 at 07:30:10
``make signoff-1ghz``                          07:30:10  exit 0 at 07:56:47
``make signoff-c0``                            07:56:47  exit 0 at 08:22:38
``make signoff-c1``                            08:22:38  sign-off done at 08:41:49; exit 2
                                                         at 09:08:30, on the own
                                                         equivalence check alone
C1 with ``--release``, beside C1's own checks  08:44:17  exit 0 at 09:05:18 (verdict FAIL,
                                                         mutants)
``make handoff-c1 loop-timing-c1``             09:08:47  exit 0 at 09:09:19; views 1 s,
                                                         timing views 8 to 9 s
============================================== ========= ==================================

Each sign-off session ran alone, as release 1.2 found necessary, except that
C1's ``--release`` run started when C1's whole run had ended and its own
checks began (timing, simulation and the equivalence proof, whose budget is
30 minutes). The step script was stopped at that point and the last steps
were started by hand. No session was stopped by the machine.

What the verdicts rest on
-------------------------

* A0, B0 and the grade are signed off as in releases 1.0 to 1.2.
* C0 and C1 are not signed off: their one open sign-off item is the mutant
  bar (``signoff/pending``). C1's bench catches 25 of C0's 30 drawn mutants,
  C0's locked bench 24; survivor 9 is caught by C1's weak-burst check, and the
  other five survivors cannot be caught by any port-level check.
* C1's own equivalence check (eqcheck, final netlist against C1's RTL)
  stayed undecided within its 30 minutes, as in run c14; the sign-off's equiv
  and rtl checks passed. It is listed in ``signoff/pending``.
* C1's final DEF equals run c14's, so the figures of runs/c14.rst, C1 beside
  C0, are those of this release. The sign-off's record check compared them
  with runs/signoff.csv and passed.
* Power and drop rest on the SRAMs' typical-only views and the specification's
  macro powers, and are estimates, as for C0.

CI
--

``.ci/run`` in a fresh clone of commit dee14e2 with an empty HOME, after the
release's sign-offs had ended: 13 passed, 0 failed, in 1,467 s (about 24
minutes), C1's bench, its must-fail copies and its lock, design and bench
checks among them. The commits after it change only documents and records.


Release 1.4: every level rebuilt, and revision D0, from a fresh clone
=====================================================================

Release 1.4 was built from a fresh clone of commit 1cef529 with an empty
build folder outside the working copy, on 2026-12-26, with 8 layout threads.
It adds revision D0 (``hatvan_trs_d0``), C1's function in a 498-row outline
of 28,890 um2, to the five levels of release 1.3. The steps ran one after
another from one script, each sign-off session alone on the machine.

Byte for byte
-------------

Compared by md5 sum against release 1.3 and run d05:

========================================== ============================================ ======
File of release 1.4                        Compared with                                Result
========================================== ============================================ ======
``build/flow/1_synth/hatvan_trs.v``        release 1.3's synthesized netlist            equal
``build/flow/6_final/final.def`` (A0)      release 1.3's A0 final DEF                   equal
``build/b0/3_final/final.def`` (B0)        release 1.3's B0 final DEF                   equal
``build/g1ghz/eco/3_final/final.def``      release 1.3's grade final DEF                equal
``build/c0/1_synth/hatvan_trs.v``          release 1.3's C0 netlist                     equal
``build/c0/eco/3_final/final.def`` (C0)    release 1.3's C0 final DEF                   equal
``build/c1/3_final/final.def`` (C1)        release 1.3's C1 final DEF (run c14)         equal
``build/c1/1_synth/hatvan_trs.v``          D0's netlist in run d05 (C1's synthesis)     equal
``build/d0/eco/3_final/final.def`` (D0)    run d05's final DEF                          equal
========================================== ============================================ ======

The md5 sums are c3b953435bfb0ae2027d16fcc1b84bac (netlist),
1bf85a61bceebf4da6e801d43af8eabc (A0), f4d90d8854f037a2b69bd80b908c7d2b (B0),
14bd47f2146246eb886f36d4b37a7f84 (the grade), 537297905e4ae854e38a54e94717f838
(C0's netlist), a46f9337701de7eab9cd0745c7ee7ef0 (C0),
3cd9f9c0c2f8b1db41cea3bb813afe03 (C1), d23faea33245447b5e3889902d4aa315 (C1's
synthesized netlist, D0's netlist) and 1b93c74713d1f59a9d17e5da19a53c2d (D0). The layout scripts changed in this release
(macro pin edges, pin distance, channel registers, padding and spare
clusters, each off unless D0's settings turn it on), and every stage of the
earlier levels ran again; every DEF came out as before, so every figure of
releases 1.2 and 1.3 stands for A0 to C1.

Verdicts
--------

=========================== ======================================================= ========================
Level                       Sign-off command                                        Own checks
=========================== ======================================================= ========================
D0 (``make signoff-d0``)    SIGNOFF OPEN, 27 passed; open: mutants; lock not        all passed
                            applicable, then passed alone (3 of 3)
A0 (``make signoff``)       SIGNOFF PASS, 29 passed                                 all passed
B0 (``make signoff``)       SIGNOFF PASS, 30 passed                                 all passed
1 GHz grade                 SIGNOFF PASS, 29 passed                                 all passed
C0                          SIGNOFF OPEN, 28 passed; open: mutants                  all passed
C1                          SIGNOFF OPEN, 29 passed; open: mutants                  all passed, equivalence
                                                                                    chain closed
D0, last filter design      power and ir passed (partial run by design): 39.27 mW,  \-
                            VDD 0.93 %, VSS 1.18 %
=========================== ======================================================= ========================

Steps and wall time
-------------------

============================================== ========= ==================================
Step                                           Started   Result
============================================== ========= ==================================
``make signoff-d0``                            11:56:27  exit 0 at 12:22:25
``make signoff`` (A0 and B0)                   12:22:25  exit 0 at 13:05:53
``make signoff-1ghz``                          13:05:53  exit 0 at 13:30:51
``make signoff-c0``                            13:30:51  exit 0 at 13:57:27
``make signoff-c1``                            13:57:27  exit 0 at 14:22:18
``make signoff-window-d0``                     14:22:18  exit 0 at 14:34:48
``make handoff-d0 loop-timing-d0``             14:34:48  exit 0 at 14:35:21; views 1 s,
                                                         timing views 8 s each
============================================== ========= ==================================

The lock check needs the specification's lock beside the clone. It was not
there when D0's sign-off ran, so D0's run reported it not applicable; the
lock was then placed beside the clone, ``signoff run
signoff/hatvan_trs_d0.toml --only lock`` passed (3 of 3), and every later
sign-off of the release compared it (3 of 3 each).

D0 over the last filter design
------------------------------

``make signoff-window-d0`` reads power and drop over the last filter design of
the workload run (185,650 to 188,220 ns, ``signoff/hatvan_trs_d0_window.toml``,
C0's window, since D0's RTL runs the workload with C0's cycle counts):
39.27 mW, VDD 0.93 % and VSS 1.18 %, below the whole run's 40.20 mW, 1.15 %
and 1.56 %, as in C0 (38.7 mW, 0.81 % and 0.71 % against 39.4 mW, 0.87 % and
0.77 %). The window was not measured again on D0's run.

Hand-off
--------

``make handoff-d0 loop-timing-d0`` wrote D0's views from the release's final
database and sign-off parasitics (abstract 1 s, each timing view 8 s, one
corner a session); the loop table equals run d05's (doc/loop_timing.rst).

What the verdicts rest on
-------------------------

* A0, B0 and the grade are signed off as in releases 1.0 to 1.3.
* C0, C1 and D0 are not signed off: their one open sign-off item is the
  mutant bar (``signoff/pending``). D0's RTL is C1's, so it draws C1's
  mutants and C1's bench catches the same 25 of 30.
* D0 met every other check and goal in the goal's outline: die 28,889.8 um2
  (at most 29,000), power 40.20 mW and 15.58 mW outside the SRAMs (at most 46
  and 18.4), setup +28.5 ps, hold +7.6 ps, drop 1.15 % and 1.56 %.
* C1's equivalence chain is closed: the sign-off's equiv of C1's final
  netlist against its synthesized netlist, and ``make equivalence-c1``,
  eqcheck of that netlist against C1's RTL, both passed.

CI
--

``.ci/run`` in a fresh clone of commit 93269cd (this record's first commit),
with an empty HOME: 17 passed, 0 failed, in 19 min 34 s. The flows of A0, the
grade, C0 and D0 ran side by side through placement, each with its floorplan
check, placed-netlist proof and early sign-off, in 269 to 294 s; D0's lock,
design and bench checks and the floorplan check's must-fail copies passed.
The CI summary lines of those four flows show 0 s, since each only reads its
flow's result; the flows' own times are in their logs.

Not run
-------

No level ran with ``--release``; with their pending rows, C0, C1 and D0 would
fail on the mutant bar alone, as C1 did in release 1.3.

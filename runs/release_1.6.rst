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

Loop timing and hand-off views
------------------------------

``make loop-timing-c1`` on c16 gave C0's c04 table on every row;
``make loop-timing-d0`` on d07 and ``make loop-timing-1ghz`` on g06 are in
doc/loop_timing.rst. ``make handoff-c1``, ``make handoff-d0`` and
``make handoff-1ghz`` wrote the views of c16, d07 and g06 (doc/integration.rst).

Not run
-------

The power windows over the last filter design (``signoff-window-*``); the
power by class; the cell accounts with the spare distances; E0's and D0's hops
and density maps. No level ran with ``--release``.

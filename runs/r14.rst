r14: A0 with the crossing constraints by class
==============================================

r14 rebuilt A0 from an empty build folder with the inputs of commit 94e0b38,
as ``make signoff SIGNOFF_ARGS="--record -j 8" THREADS=8``. Its new input is
the crossing constraints: each class of path between ``clk_core`` and
``clk_fe`` is held to half of its own bound (Front-end crossing, section
Crossings) in place of one ``clk_fe`` period for every crossing path. The RTL
is the frozen one. The limits file now also holds the outline as a goal on
``die_area_um2`` (36,020 to 36,030 um2).

The sign-off command ended SIGNOFF PASS (28 passed, 6 not applicable:
frozen, antenna, rebuilt, levels, faults and record), and ``make
signoff-checks`` ended "own checks: all passed". The lines are in
``runs/r14_signoff.txt``.

Constraints
-----------

On r13's routed layout every class already held its new bound with at least
380 ps to spare in both modes (pointers 139 ps against 555.5 ps, words
395 ps against 1,111 ps, the core reset into ``clk_fe`` 461 ps against
1,017.25 ps), and the 112 crossing endpoints were exactly those of the
classes. The layout still moved, because synthesis reads the constraints: the
new netlist has 80,579 cells and 12,392.6 um2 against 80,967 and 12,418.1 um2.

Three faults came out of the rebuild, each found by a check and fixed at its
cause before r14:

* With ``scan_en`` free in the layout session, the bypass of the ``clk_fe``
  copy of the core reset synchronizer passes the synchronized core reset to
  ``fe_ready``. The blanket bound had covered that path; without it the route
  stage timed it as a synchronous path, repair chased it to -449.7 ps, and the
  flow stopped before detailed routing. No sign-off mode has the path, since
  ``scan_en`` is 0 in func and the reset comes from its pin in shift.
  ``flow/layout_modes.tcl`` now gives it the reset bound of 1,017.25 ps.
* The new netlist built the core reset's inverted bypass as an AO222 with its
  consensus term. The floorplan step removed that term only from OA222 cells,
  so the raw ``rst_core_n`` reached about 5,700 registers in func mode and the
  sign-off crossings check failed (``reset/rst_core_n``, stage 1 feeds more
  than its second stage). ``flow/reset_bypass.tcl`` now rewrites both forms,
  and only where the selects are ``test_mode`` and its inverse.
* Repair after the clock tree rebuilt one SRAM input chain around an SLVT
  inverter (``_098592_``), and ``make check-macro-pins`` failed on it. The
  feeder walk of ``flow/macro_feeders.tcl`` now runs after each repair and
  marks what it finds dont_touch.

The next attempt passed every check but electrical: the net from the
``scan_en`` port to the top of the scan enable tree reached 134 ps at SS
against 120 ps, because the new placement spread the tree's top buffers
further. A BUFx12f by the pin (``scan_en_tree_root``) now drives the top
level. One attempt was also lost when the machine ran out of memory with a
second sign-off run beside it, so the sign-off runs are now made one at a
time.

Results
-------

==================================== ================ ================
Figure                               r13              r14
==================================== ================ ================
Synthesized cells, area              80,967,          80,579,
                                     12,418.1 um2     12,392.6 um2
Final cells, cell area               116,784,         115,245,
                                     16,418.2 um2     16,245.4 um2
Setup WNS, SS (sign-off)             +40.4 ps         +40.3 ps
Hold WNS, FF (sign-off)              +8.7 ps          +8.2 ps
Worst clock-pin slew                 57.0 ps          49.0 ps
Insertion, SS, clk_core / clk_fe     288 / 126 ps     303 / 133 ps
SRAM lead on clk_core registers, SS  see below        +4 to +33 ps
Hold buffers, share of cell area     2,922, 1.41 %    2,382, 1.16 %
SLVT share of cells                  4.7 %            4.9 %
Starting / final utilization         53.0 / 64.7 %    52.9 / 64.2 %
Power, TT, workload                  86.2 mW          85.9 mW
Path exceptions, excepted endpoints  16, 466          22, 464
Global route overflow, router        0, 0             1, 0
markers
==================================== ================ ================

The SRAM lead is the ``macro_clock`` note of ``make check-clocks``, which
until r14 averaged the registers of both clocks and read the lead about 7 ps
too small (r13's -10 to +39 ps; -3 to +26 ps on r14's layout). The note now
takes the clk_core registers alone, and the figure above comes from the
corrected script run on r14's final database; the note in
``runs/r14_signoff.txt`` is from the run itself.

The floorplan stage warns that it drops the crossing exceptions whose
endpoints the scan swap replaces (STA-3294). Nothing after the swap in that
stage times a path, and every later stage reads the constraints again.

The global route left one gcell edge over its tracks on M2 or above (the
total line of ``5_route/route.log``), and detailed routing ended with no
marker. The sign-off figures are those of ``runs/signoff.csv`` and
``build/signoff/hatvan_trs/report.json``; the others are from the stage
reports and the own checks. The cell account and the clock spread of r14 are
in doc/floorplan.rst.

Not run
-------

The crossing unit's proofs are not part of this run. The layout picture
``runs/r14_final.png`` was drawn afterwards from r14's final DEF
(``make final-picture``).

r12: final layout of revision A0
================================

r12 is r11 with lighter global-route adjustments (M2 0.5, M3 0.25 and M4 to M7
0.1, against 0.3 on M3 and 0.15 above): the global route then ended with no
overflow even against the adjusted capacity, with 25.4 % of the tracks used,
and detailed routing with no marker. The clock tree and everything before it
are r11's. The flow ran in the main checkout as ``make final``, and its inputs
are those of commit 8c3d9ef. The layout is shown in ``runs/r12_final.png``
(``make final-picture``, the 640 pixel copy).

``signoff run signoff/hatvan_trs.toml --record`` took 22 minutes and ended
SIGNOFF PASS, with 28 checks passed and 6 not applicable (frozen, antenna,
rebuilt, levels, faults and record); ``runs/r12_signoff.txt`` holds its lines
and ``runs/signoff.csv`` its recorded figures. During r11's run a
mutant run of another configuration (``--out build/mutants``, 4 cores) shared
the machine; whether other work shared it during r12's run was not checked.

=================================== ============ ============ ============
Sign-off figure                     SS           TT           FF
=================================== ============ ============ ============
Setup WNS, func                     +40.4 ps     +220.8 ps    +274.0 ps
Setup WNS, shift                    +6,541 ps    +6,832 ps    +6,987 ps
Hold WNS, func and shift            +23.2 ps     +15.1 ps     +8.7 ps
TNS, setup and hold                 0            0            0
Mean clock arrival, clk_core        248.6 ps     184.9 ps     150.7 ps
=================================== ============ ============ ============

========================================= ================================
Figure                                    r12
========================================= ================================
Clock skew                                31.1 ps
Register clock-pin slew, typical          33.7 ps
Placed cells, cell area                   116,784, 16,418 um2
Synthesized cells, registers              80,967, 19,102
Utilization (cells, taps, SRAMs)          65.2 %
Wire, vias                                664,520 um, 1,035,623
Router markers, DRC markers               0, 0 (112,651 in stock rules)
Power (typical, workload)                 86.2 mW: 65.5 SRAMs, 6.5 clock,
                                          10.4 registers, 3.8 logic
Leakage                                   1.64 mW
Static drop, VDD / VSS                    1.24 % / 1.75 % (limit 2 %)
Mutants caught, all / control             90 % / 90 %
RTL lines / branches covered              97.6 % / 94.6 %
========================================= ================================

The own checks (``make signoff-checks``) on r12:

=============================== ==========================================================
Check                           Result
=============================== ==========================================================
starting utilization            53.0 % (12,418 um2 of cells, 5,611.5 um2 of SRAMs, core
                                34,048 um2), pass
final utilization               64.7 % (cells and SRAMs, taps and fill aside), pass
SLVT share                      4.7 % of 116,784 cells, pass
hold-buffer share               2,922 buffers, 231.9 um2, 1.41 % of cell area, pass
insertion delay, slow corner    clk_core 193 to 288 ps, clk_fe 103 to 126 ps, pass
clock-tree slew, every pin      57.0 ps (SS), 51.3 ps (TT), 50.6 ps (FF), both modes, pass
SRAM input transition, slow     34.3 ps worst of 1,126 pins, pass
SRAM feeders RVT                3,453 cells, all RVT, pass
SRAM input hold, fast, 10 ps    +7.8 ps worst of 842 timed pins (284 tied), pass
scan shift                      all 8 chains shift (910 and 7 x 2,598 flops), pass
four-state run from X           297 unknown control outputs in 215 cycles, FAIL
=============================== ==========================================================

The four-state run fails on the RTL's reset scheme in the front-end bridge,
not on the layout. The same testbench passes on the RTL. In the netlist, run
from X, fe_stop, the synchronised core_ack and core_ack itself stay unknown
through the whole reset: the reset branch of fe_stop depends on fe_stop and
on the synchronised core_ack, and core_ack has no reset on purpose. From about
7 cycles after the resets end, rpt_valid, rpt_last and fe_ready are unknown
(first at 32.8 ns). RTL simulation takes the else branch of ``if`` on an
unknown condition and so sets fe_stop in reset. Synthesis with equal arms
(``-needed_arms``) gave the same result, since the loop is not a choice of
arms. The miss stands in ``signoff/pending``.

The SRAMs lead their registers by -10 to +39 ps at the slow corner and -12 to
+22 ps at the fast one, less than the plan's one gate delay, and some of the
17 SRAM clock pins arrive after the mean register. Hold into the SRAMs still
passes with 10 ps of uncertainty.

``make signoff`` then rebuilt everything from an empty build folder and ran
the sign-off and the own checks again, in 32.6 minutes. The layout came out
the same (116,784 cells, 16,418.2 um2), the sign-off passed with its record
check too (29 passed, the figures within 2 % of ``runs/signoff.csv``), and the
target exited non-zero on the four-state miss alone.

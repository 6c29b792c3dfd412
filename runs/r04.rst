r04: every unit in, early sign-off passes
=========================================

The flow ran from a clean export of commit d2c04bf, the first with the
front-end FIFO in, as ``make place congestion check-floorplan equivalence
ir-estimate picture`` (the equivalence target as now named), followed by the early sign-off on the placed DEF.

=================================== ============== ==============
Figure                              r03            r04
=================================== ============== ==============
Synthesized cells, SRAMs aside      80,322         84,676
Registers                           18,479         19,680
Clock gates (ICGx4)                 478            488
Synthesized cell area               12,447 um2     13,150 um2
Core                                226.8 x 151.2  230.9 x 153.9 um
Placed cells, taps aside            111,343        118,475
Utilization after placement         62.6 %         63.0 %
SLVT share of cells                 5.3 %          5.3 %
Setup WNS / TNS, clk_core           -4.8 / -5.0 ps +20.4 / 0 ps
Setup WNS, clk_fe                   no path        +718.0 ps
Hold, ideal clocks                  +33.9 ps       +8.4 ps
Trial route overflow                0              0 (18 % used)
Scan chains                         0, 7 x 2,640   910, 7 x 2,681
Static drop estimate, VDD / VSS     1.54 / 1.13 %  1.41 / 1.07 %
Run time: synthesis, floorplan,     13, 3, 16 s    13, 2, 17 s
place
=================================== ============== ==============

The worst clk_core path is still the solver's scaling multiplier
(``u_chol.u_scale.queue[0][37]`` to ``u_chol.u_scale.u_scale_im.low_part[29]``),
now at +20.4 ps. The same path read -4.8 ps in r03 and -2.6 ps in r02: the
placement of a netlist this size moves it by some 25 ps from one outline to
the next, so a single run says little about a few picoseconds either way.
The clk_fe paths have over 700 ps to spare; the paths listed first in the
report are the FIFO's read side under the one-period crossing bound, with
1.67 ns to spare.

Chain 0 holds the 910 clk_fe flops, and 12 first synchronizer stages were
found and kept off the chain ends. The floorplan and scan check passed with
no failure, and the placed netlist was proved equal to the RTL (exit 0).

The early sign-off passed every group it runs (lock, placement taps,
constrained, exceptions and sdc, verdict SIGNOFF PARTIAL) in 4 minutes 7
seconds: the crossing and ``rst_fe_n`` bounds that matched no path in r01 to
r03 now match the FIFO's paths.

The whole flow with the checks, the proof, the drop estimate and the picture
took 77 s of wall time, and the early sign-off 247 s, so CI's flow part runs
in about 6 minutes. Clock tree, routing and the full sign-off were not run.

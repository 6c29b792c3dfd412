Run d05: revision D0 in the 498-row outline, signed off but for the mutant bar
=============================================================================

Run d05 is revision D0 as laid out by ``make final-d0`` from the settings of
``d0/floorplan.mk`` (commit 68bb60e's scripts), 8 layout threads: C1's
synthesized netlist in a die of 208.17 x 138.78 um (28,890 um2), ended by B0's
ECO stage. Its final DEF is 1b93c74713d1f59a9d17e5da19a53c2d, built alike in
``build/d05`` and again from an empty ``build/d0``. The trial that led to it is
runs/d01.rst (d01 to d05).

.. image:: d05_final.png

The picture is at the scale of C1's (runs/c14_final.png): 573 pixels for
D0's 208.17 um of die against 640 for C1's 232.47 um.

Sign-off
--------

``make signoff-run-d0 SIGNOFF_ARGS=--record`` (runs/d05_signoff.txt):
SIGNOFF OPEN, 27 passed; open: the mutant bar alone, listed in
``signoff/pending`` (25 of 30 of C1's draw caught, at least 85 %, the
survivors of C1). Timing in both modes at every corner, electrical, clocks,
exceptions, routing, DRC, LVS, equivalence of the final netlist against the
synthesized one, the RTL check, gate-level simulation, power, drop and every
goal passed: die 28,889.8 um2 (at most 29,000), power 40.20 mW (at most 46)
and 15.58 mW outside the SRAMs (at most 18.4), 14,904 cycles a symbol at
LANES = 2 (29,808 against 31,999) and 2,404 cycles of filter latency.

Own checks (``make signoff-checks-d0``, all passed):

* area: start 64.6 % (reported), final 80.7 % (at most 85 %), SLVT 5.8 %,
  hold buffers 1.83 % of the cell area;
* clocks: clock-pin slew 50.4 ps worst at SS (at most 60), insertion 201.9 to
  290.4 ps on clk_core and 113.0 to 141.7 ps on clk_fe at SS (at most 350);
  the SRAMs lead their registers by +20.3 to +37.8 ps at SS and +7.4 to
  +25.1 ps at FF, inside the budgets of -6 to 43 and -16 to 28 ps;
* macro pins: input slew 39.9 ps worst (at most 80), every feeding cell RVT,
  hold at FF with 10 ps +12.3 ps worst, the macro gates' clock-gating setup
  and hold met (worst +69.3 ps hold at FF);
* scan shift through all eight chains (chain 0 910 flops, chains 1 to 7 2,600
  to 2,613), with the 56 spare flops in their chains;
* the four-state check, 4 of 4 start states, with C1's three flag registers
  (``u_coef.coef_held``, ``u_report.report_held``, ``u_report.port_burst``)
  named by their RTL names; a copy whose REPORT_HELD flop loads its own
  output failed it (``named registers 1x1``);
* the floorplan check with D0's figures on the final database (die
  28,889.8 um2, 498 rows, 81.3 % with taps, the front-end band);
* eqcheck of the final netlist against C1's RTL: EQUIVALENT; the placed
  netlist's proof (``make equivalence-d0``): EQUIVALENT.

D0 beside C1
------------

C1 is run c14 (release 1.3), whose cells are C0's (run c03) with 27 spares
connected, so C0's cell account stands for C1's.

=========================================== ======================== ========================
Figure                                      C1 (c14; C0's cells)     D0 (d05)
=========================================== ======================== ========================
Die                                         232.47 x 154.98 um,      208.17 x 138.78 um,
                                            36,028 um2               28,890 um2
Core, rows                                  225.99 x 150.66 um, 558  201.69 x 134.46 um, 498
Starting utilization                        51.4 %                   64.6 %
Final utilization (cells, SRAMs)            64.3 %                   80.7 %
Synthesized netlist                         74,127 cells,            74,112 cells,
                                            11,901.5 um2 (C0's)      11,900.2 um2 (C1's)
Final cells                                 101,246, 16,271.9 um2    101,875, 16,285.3 um2
  scan flops and reset bypass               6,964.8 um2              6,966.4 um2
  slew, load and fanout repair              1,401.2 um2              1,352.5 um2
  setup repair                              646.8 um2                610.6 um2
  hold buffers                              303.8 um2                297.5 um2
  clock tree buffers                        271.8 um2                301.0 um2
  scan enable tree                          275.7 um2                275.7 um2
  spare cells                               54.3 um2                 54.3 um2
Setup, SS (sign-off)                        +51.2 ps                 +28.5 ps
Column loop's worst stage, SS               +51.1 ps                 +28.3 ps (scale, final add)
Hold, FF with 10 ps (sign-off)              +7.8 ps                  +7.6 ps
Worst data transition (sign-off)            85.0 ps                  85.5 ps
Clock-pin slew, SS (own)                    55.0 ps                  50.4 ps
clk_core insertion, SS (own)                282 ps                   290 ps
SRAM lead, SS / FF (own)                    +20.5 to +37.6 /         +20.3 to +37.8 /
                                            +8.3 to +21.3 ps         +7.4 to +25.1 ps
Power, workload at TT                       39.39 mW                 40.20 mW
Outside the SRAMs                           14.77 mW                 15.58 mW
Static drop, whole run, VDD / VSS           0.87 % / 0.77 %          1.15 % / 1.56 %
Bumps a rail                                12                       8
Signal wire, M2 / M3 / M4 (um)              87,794 / 174,389 /       82,506 / 179,993 /
                                            123,849                  121,892
Signal wire, M5 / M6 / M7 (um)              103,868 / 74,512 /       106,214 / 73,609 /
                                            47,770                   45,859
Signal wire in all (sign-off)               612,186 um               610,076 um
Global route usage, M2 to M7 (flow)         23.1 %                   29.8 %
Spare cells                                 365 left in 28 groups    392 in 28 groups
Nearest group to the coefficient port's     20 to 50 um (C1-4)       2.0 um, 2.5 um, 2.5 um
registers; report port; readback
=========================================== ======================== ========================

C1's wire by layer is C0's (the router's report of C0's ECO stage) with C1's
patch (+44.6, +71.4, +322.1 and +189.3 um on M2 to M5). D0's cell area is
within 14 um2 of C0's: the denser placement took 49 um2 of slew repair and
36 um2 of setup repair away, and the clock tree, on a die whose registers lie
closer but more densely, took 29 um2 more. The whole run's drop rose by about
a third on VDD and doubled on VSS with 8 bumps a rail instead of 12; both stay
under the grid's 1.6 % design figure and the 2 % limit.

Drop estimate at placement
--------------------------

``make power-estimate-d0`` runs the workload (C1's bench) on the placed
netlist with the sign-off's power model, the 8 bump pads a rail as sources:

=================== =========== =========== =========== ========================
Layout              Power       VDD         VSS         Source
=================== =========== =========== =========== ========================
d03, placed         37.87 mW    0.83 %      1.14 %      estimate, 1,378 s
d05, placed         37.92 mW    0.88 %      1.09 %      estimate, 1,372 s
d05, final          40.20 mW    1.15 %      1.56 %      sign-off
=================== =========== =========== =========== ========================

The estimate's 37.9 mW is 10.6 mW of logic, 2.7 mW of clock on ideal nets
from the ports and 24.6 mW of SRAMs; it leaves out the clock tree's buffers
and the hold and repair cells that come after placement, so the sign-off's
drop is 0.3 % higher on VDD and 0.5 % on VSS.

Over the last filter design
---------------------------

``make signoff-window-d0``, run in release 1.4 on the same final DEF: 39.27 mW,
VDD 0.93 % and VSS 1.18 % over the window of the last filter design, below the
whole run's figures, as in C0 (runs/release_1.4.rst).

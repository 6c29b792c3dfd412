g01: feasibility trial of the 1 GHz grade on release 1.0's placed database
==========================================================================

``make trial-1ghz`` (``grade/trial.tcl``, inputs of commit 569f7c7) read
release 1.0's placed database with its clock tree (``build/flow/4_cts``,
the r14 layout before routing), timed it at 1,000 ps under the grade's
functional constraints with placement parasitics, and repaired setup by
threshold voltage and size alone (``repair_timing -sequence
sizeup,vt_swap``, no buffering, no cell moves, no change to the clock tree).
The cells that feed SRAM pins kept their threshold and size. Setup was read
at SS and hold at FF with 10 ps of uncertainty, with scan_en free as in the
layout's own timing, so the chain hops are timed too. The run took 13 s on
8 threads. Nothing in this trial was signed off, and it has no layout of its
own: the grade's first layout is run g02.

Column loop, stage by stage
---------------------------

Worst slack of each stage of the solver's column loop (the stages of the
Column loop timing note), before and after the repair:

=================================== ================= ========= ========= ======== ========
Stage                               Cycle             Setup SS  Setup SS  Hold FF  Hold FF
                                                      before    after     before   after
=================================== ================= ========= ========= ======== ========
issue                               X                 +5.9      +29.6     +39.4    +38.8
register-file read address          X + 1             +677.5    +677.5    +11.7    +11.7
register-file read data             X + 2             +350.9    +360.3    +176.5   +177.5
complex multiply, partial products  X + 3             -64.0     -2.6      +19.8    +20.7
complex multiply, final add         X + 4             -56.7     +18.3     +25.3    +23.2
accumulator                         X + 5             -54.9     +17.7     +27.6    +27.6
job result                          P + 1             -53.3     +12.7     +24.4    +21.5
pivot clamp                         P + 2             +517.0    +530.0    +33.5    +33.5
normalize                           P + 3             +333.5    +375.3    +44.5    +44.7
seed table                          P + 4             +133.6    +160.9    +42.8    +39.9
Newton multiplies                   P + 5 to P + 10   -75.4     +7.4      +26.5    +26.5
Newton round                        P + 11            -38.7     +33.4     +40.2    +35.6
scale, partial products             P + 12            -69.3     +8.8      +53.7    +54.4
scale, final add                    P + 13            -68.0     +3.7      +32.3    +29.6
write back                          P + 14            +106.2    +116.7    +23.4    +23.6
register-file write                 P + 15            +632.8    +632.8    +11.6    +11.6
scan chain hops                     \-                +688.8    +689.1    +5.0     +5.0
=================================== ================= ========= ========= ======== ========

Eight stages failed by 38.7 to 75.4 ps, in the two runs that the review of
the grade names (X + 3 to P + 1, and P + 5 to P + 13). Threshold voltage and
size alone brought every stage but one to positive slack; the complex
multiply's partial products stayed 2.6 ps short. Hold in the loop did not
move by more than 3 ps.

Outside the loop
----------------

The ten worst setup paths outside the loop, at SS. The skew is the launch
clock's arrival less the capture clock's, net of the reconvergence credit:
a positive figure is time that the tree takes from the path.

========== ======== ======================================================================
Slack      Skew     Path
========== ======== ======================================================================
**before**
-82.1      28.8     u_input.u_stream.stage0[8] to re_square[0][21]
-80.7      11.3     u_input.u_stream.rb_sum[6][1] to upper_product[6][19]
-79.4      29.6     u_input.u_stream.stage0[43] to re_square[3][22]
-76.0      11.2     u_input.u_stream.rb_sum[6][1] to upper_product[6][18]
-75.9      38.3     u_input.u_stream.re_square[7][1] to re_power[3][32]
-74.5      37.4     u_corr.f1_b[1] to fl_im[35]
-74.2      40.4     u_input.u_stream.re_square[7][1] to re_power[3][35]
-73.3      11.1     u_input.u_stream.rb_sum[7][0] to upper_product[7][19]
-72.4      37.2     u_corr.f1_b[1] to fl_im[34]
-71.8      38.3     u_input.u_stream.re_square[7][1] to re_power[3][31]
**after**
-33.7      35.7     u_corr.f1_a[37] to fl_re[34]
-31.7      36.8     u_corr.f1_c[0] to fl_im[34]
-29.5      37.0     u_corr.f1_c[0] to fl_im[35]
-28.4      35.7     u_corr.f1_a[37] to fl_re[35]
-27.0      15.2     u_spread.x[0] to u_div.remainder[25]
-22.1      26.2     u_spread.u_div.divisor[0] to remainder[21]
-19.7      11.9     u_spread.x[0] to u_div.remainder[6]
-17.1      26.6     u_spread.u_div.divisor[0] to remainder[16]
-16.4      26.5     u_spread.u_div.divisor[0] to remainder[14]
-16.1      26.3     u_spread.u_div.divisor[0] to remainder[27]
========== ======== ======================================================================

========================================= ================ ================
Figure                                    before           after
========================================= ================ ================
Worst setup slack, SS                     -82.1 ps         -33.7 ps
Failing setup endpoints, SS               833              36
Total negative slack, SS                  -23,622 ps       -493 ps
Worst hold slack, FF, 10 ps               +2.3 ps          +2.3 ps
Cells (taps and fill aside)               113,904          113,934
Cell area                                 16,140.2 um2     16,539.4 um2
SLVT share of cells                       4.94 %           7.70 %
========================================= ================ ================

The repair swapped 22,176 cells to a faster threshold and sized 12,965 up.
Having met no hold miss before, it added 30 hold buffers behind its own
swaps, which is why the cell count rose by 30.

Decision
--------

- The loop closes by threshold voltage and size: after the repair its worst
  stage is 2.6 ps short, at 7.7 % SLVT against the 32 % share, with the
  placement of the loop's registers and the repair's buffering still unused.
  The loop's RTL is not restructured.
- The misses left outside the loop are all smaller than the skew against
  them (the u_corr paths by 2 ps, the u_spread divider paths by 4 to 12 ps),
  so skew on those paths is the lever there.
- The grade is laid out with the flow's own stages at 1,000 ps from release
  1.0's synthesized netlist (run g02), whose repair adds buffering and cell
  moves to what this trial used.

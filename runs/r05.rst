r05: LANES = 2, synthesis to placement
======================================

The package now sets LANES = 2, so the flow ran again from synthesis, from a
clean export of commit abc6477, as ``make place congestion check-floorplan``.
The flow itself was r04's.

=================================== ============== ==============
Figure                              r04            r05
=================================== ============== ==============
Synthesized cells, SRAMs aside      84,676         81,120
Registers                           19,680         19,100
Synthesized cell area               13,150 um2     12,447 um2
Core                                230.9 x 153.9  226.8 x 151.2 um
Placed cells, taps aside            118,475        111,246
Utilization after placement         63.0 %         62.5 %
SLVT share of cells                 5.3 %          4.2 %
Setup WNS / TNS, clk_core           +20.4 / 0 ps   -7.5 / -9.5 ps
Setup WNS, clk_fe                   +718.0 ps      +713.9 ps
Hold, ideal clocks                  +8.4 ps        +12.1 ps
Trial route overflow                0 (18 % used)  0 (17.6 % used)
=================================== ============== ==============

Two clk_core endpoints miss by up to 7.5 ps after placement. As r04 noted, a
netlist of this size moves some 25 ps from one outline to the next, and the
repair after the clock tree closes the gap (r06). The floorplan check passed
with 0 failures, the chains hold 910 clk_fe flops and 7 x 2,598 clk_core flops.

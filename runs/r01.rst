r01: first full flow through detailed placement
===============================================

The flow ran from a clean export of commit 748a8bb, with 8 threads, as
``make place congestion check-floorplan equivalence ir-estimate picture``
(the equivalence target as now named). At that
commit the correlator, parser, configuration, spread estimator, covariance
builder, control and report units are in, while the front-end FIFO
(``trs_fe_cdc``) and the solver (``trs_chol``) are still stubs. No register
therefore runs on ``clk_fe``, and synthesis removes the ``clk_fe`` reset
synchronizer as unread.

Results
-------

====================================== =====================================
Figure                                 r01
====================================== =====================================
Synthesized cells, SRAMs aside         19,902 (4,661 registers, 114 ICGx4)
Synthesized cell area, SRAMs aside     2,936.7 um2
Core sizing area                       7,000 um2 (plan floor, see below)
Core, die                              189.54 x 126.36 um, 196.02 x 130.68 um
Placed cells, taps aside               25,903, 3,661.4 um2
Utilization after placement            39.3 % (cells, taps and SRAMs)
SLVT share of cells                    5.6 %
Setup WNS / TNS, clk_core              +32.3 ps / 0 ps
Setup, clk_fe                          no timed path
Hold, ideal clocks                     +37.5 ps
Trial global route overflow            0 (4.5 % of the tracks used)
Scan chains                            0, 665, 666, 665, 666, 665, 666, 666
scan_en tree                           228 BUFx4 in 3 levels for 4,773 pins
Static drop estimate, VDD / VSS        1.52 % / 1.51 %
Run time: synthesis, floorplan, place  5 s, 2 s, 8 s
====================================== =====================================

Slacks are at the slow corner (SS, 0.63 V, 100 C) with the placement's wire
estimate, scan flops, clock gates, 5 % derates and the setup uncertainty in,
and with ideal clocks. The target for this stage, a clk_core WNS no worse than
-55 ps, is met. The worst path runs inside the spread estimator's multiplier::

  Startpoint: u_spread.u_mul.low[10]$_DFF_P_
  Endpoint: u_spread.u_mul.out_product[41]$_DFF_P_
     1003.6   data arrival time   (a chain of 24 FAx1 carries, then the final sum)
     1035.8   data required time  (35 ps uncertainty, 40.2 ps setup)
       32.3   slack (MET)

The next paths are the other top bits of the same product. The whole flow,
with the trial route, the checks, the proof, the drop estimate and the
picture, took 29 s of wall time.

Checks
------

============================== ==============================================
Check                          Outcome
============================== ==============================================
Floorplan and scan check       pass, 0 failures; chain 0 is empty because
                               clk_fe has no flop, and scan_out[0] keeps its
                               tie cell
Equivalence, placed netlist    pass (exit 0), 12 SRAMs compared at their pins,
against the RTL                scan_en held at 0, scan outputs removed
Early sign-off on placed.def   FAIL in ``exceptions``: 10 of 16 exceptions
                               match no path; lock, placement (taps),
                               constrained and sdc pass
============================== ==============================================

The early sign-off failure is the stub front-end FIFO. The crossing bounds
and the ``rst_fe_n`` bound name paths that only exist once ``trs_fe_cdc`` has
its registers, and the ``clk_fe`` side has no register at all in this
netlist. The same constraints matched paths on the working tree of the same
day, in which ``trs_fe_cdc`` is implemented, and there the early run passed
(5 of 5 groups). The exceptions are kept, since the FIFO needs them; the
check is expected to pass at the commit that brings the FIFO.

Core sizing
-----------

The synthesized cells cover 2,937 um2, well under the plan's estimate of
7,000 um2 of logic, because two units are stubs. A core sized from that
netlist would be about 127 x 85 um, too short for the two symbol-store rows
(84 um) and their middle band. The floorplan therefore sizes the core from the
larger of the netlist's cell area and the planned 7,000 um2
(``PLANNED_LOGIC_AREA``), which gives the plan's 190 x 126 um. Once the
netlist passes 7,000 um2 the core follows it.

Not run or not checked
----------------------

Clock tree, routing, parasitic extraction, fast-corner hold and the full
sign-off are later stages and were not run. Hold is read with ideal clocks
only. The drop figure is ``make ir-estimate`` (the layout tool's grid solver, logic
power of 30 mW spread by cell area, SRAMs at the specification's figures,
M8 and M9 at 0.4 ohm a square), not the sign-off ir check. The picture
(``r01_placed.png``) shows the placed cells with the supply nets hidden.

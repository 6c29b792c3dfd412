r03: M8 and M9 straps widened to 2.0 um
=======================================

r02 read 1.79 % of static drop on VDD, against the 1.6 % the grid is designed
for and the specification's 2 % limit. The drop is set by strap width and
pitch on M7 to M9 and never by moving the bumps, so three grids were solved
on r02's placed netlist (``make ir-estimate``, 52.8 mW at 0.7 V, the same 12
pads a rail):

=========================================== ============= =============
Grid                                        VDD           VSS
=========================================== ============= =============
M8, M9 1.6 um at 10 um (r02)                1.79 %        1.27 %
M8, M9 1.8 um at 10 um                      1.65 %        1.19 %
M8, M9 2.0 um at 10 um (r03)                1.54 %        1.13 %
M8, M9 2.0 um, M7 at 5.4 um in place of     1.42 %        1.01 %
10.8 um
=========================================== ============= =============

2.0 um is the widest strap that M8 and M9 allow (MAXWIDTH 2.0). At that width
the rule of two cuts for wires of 1.805 um and more applies; the M7-M8 and
M8-M9 via arrays hold many cuts, but no DRC has been run on the grid yet.
Halving the M7 pitch would gain another 0.1 % but takes M7 tracks from
signals, so M7 stays at 10.8 um.

r03 ran from a clean export of commit 904fb6c, which is r02's netlist byte for
byte with the wider straps. The grid change moved placement a little (clk_core
WNS -4.8 ps against -2.6 ps, TNS -5.0 ps, 2 failing endpoints on the same
solver path); a second placement of the same database gave the same figures,
so the difference comes from the grid, not from the run. Equivalence, the
floorplan check and the trial route (no overflow) passed as in r02. The drop
figures are estimates from the layout tool's solver, not the sign-off ir check.

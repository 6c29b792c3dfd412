g04: the 1 GHz grade with its strengthened grid, signed off
===========================================================

Run g04 is the grade laid out again from the floorplan on, at commit b535554,
with the grid strengthened for the grade's current: M6 straps at 0.544 um,
the layer's widest, in place of 0.288 um, and M8 straps at a 6 um pitch with
1.0 um between them, in place of 7 and 1.5 um. M9, the bumps and their feed
points, and A0's and B0's grid are unchanged (``make final`` and ``make b0``
at the same commit rebuilt both to release 1.0's DEFs byte for byte). The
flow and the ECO stage took about 4 minutes on 8 threads; the sign-off ran
with ``--record`` (``--out build/g1ghz/so_g04``, 25 min) and rewrote the
grade's figures in ``runs/signoff.csv``.

Result
------

**SIGNOFF PASS**, 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults and record (lines in ``runs/g04_signoff.txt``).
``make signoff-checks-1ghz`` ended "own checks ... all passed".

Cause and fix
-------------

Run g03 passed with 1.92 % of static drop on VSS next to ``u_matrix_mem1``,
in the south-east corner, 0.08 % under the 2 % limit, where the
specification's grid keeps 0.4 % in hand. The grade's power is 11 % above
release 1.0's and almost all of the rise is in the SRAMs. The placement
estimate (``make power-estimate``) put the same instance at the worst point.
With M8 at its widest width already, only its pitch could grow the copper,
and M8 carries no signals. Of the layers below, M6 was the one whose straps
had room to widen; M5 crosses the SRAMs' supply pins and stays, and M7 is the
top routing layer. The placement estimate gave 1.53 % and 1.56 % for this
grid on release 1.0's placement, and 1.74 % on VSS for M8 alone.

Cost: the wider M6 straps take about 9 of the 84 M6 tracks under each 5.4 um
strap pair (10.6 % of M6's tracks); M8's new pitch costs no signal track.
The global router's first pass met 4,908 tracks of overflow, against 541 with
the old grid on release 1.0's placement, and its last pass left 7 tracks on
7 gcell edges, against none in g02; detailed routing cleared them with no
marker, and the sign-off's routing check found no violation, open or short.

Against release 1.0 and g03
---------------------------

=============================== ================= ================= =================
Figure                          Release 1.0, B0   g03               g04
=============================== ================= ================= =================
clk_core period                 1,111 ps          1,000 ps          1,000 ps
Setup WNS, SS                   +40.3 ps          +11.0 ps          +19.1 ps
Worst loop stage, SS            +40.3 ps          +18.1 ps          +20.5 ps
Hold WNS, FF, 10 ps             +6.4 ps           +9.6 ps           +9.5 ps
Data transition, SS             89.3 ps           82.5 ps           83.1 ps
Clock-pin slew, worst corner    49.0 ps           52.7 ps           49.8 ps
clk_core insertion, SS          303 ps            301.4 ps          296.1 ps
Power, TT, workload             85.9 mW           95.9 mW           96.4 mW
Static drop VDD                 1.47 %            1.68 %            1.42 %
Static drop VSS                 1.73 %            1.92 %            1.70 %
Cells (taps and fill aside)     115,272           132,002           132,417
Cell area                       16,247.4 um2      17,451.5 um2      17,501.4 um2
Final utilization               64.2 %            67.7 %            67.9 %
SLVT share of cells             4.9 %             9.7 %             8.8 %
Hold buffers, share of area     1.16 %            1.60 %            1.71 %
SRAM input slew, SS             34.3 ps           34.6 ps           37.4 ps
SRAM input hold, FF, 10 ps      +7.4 ps           +14.4 ps          +12.0 ps
Global route overflow, last     1 edge (r14)      0                 7 edges
Router markers                  0                 0                 0
=============================== ================= ================= =================

Setup, hold, transition, power and drop are the sign-off command's; the loop
stage is ``make loop-timing-1ghz`` on the sign-off's extraction (Column loop
timing, Speed grade 1 GHz); the rest are the own checks and the flow's
reports. The worst setup path is again on the report port (``rpt_ready`` to
``u_report.rpt_data[22]``), the worst hold a scan hop into
``u_spread.p[14]``. Power rose by 0.5 mW, in the clock (7.4 mW against 6.9)
alone; leakage did not move. The ECO stage added 2 buffers on the
scan enable tree and rerouted 4 nets.

.. image:: g04_final.png
   :alt: Routed layout of run g04, the 1 GHz grade with its strengthened grid

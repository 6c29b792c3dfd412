r02: the solver in, the core sized by the netlist
================================================

The flow ran from a clean export of commit 4bc980d with the same commands as
r01. Every unit is in but the front-end FIFO, which is still a stub, so no
register runs on ``clk_fe``.

=================================== ============== ==============
Figure                              r01            r02
=================================== ============== ==============
Synthesized cells, SRAMs aside      19,902         80,322
Registers                           4,661          18,479
Synthesized cell area               2,937 um2      12,447 um2
Core                                189.5 x 126.4  226.8 x 151.2 um
Placed cells, taps aside            25,903         111,343
Utilization after placement         39.3 %         62.6 %
Setup WNS / TNS, clk_core           +32.3 / 0 ps   -2.6 / -3.2 ps
Failing endpoints                   0              2
Trial route overflow                0              0 (17 % used)
Static drop estimate, VDD / VSS     1.52 / 1.51 %  1.79 / 1.27 %
Run time: synthesis, floorplan,     5, 2, 8 s      16, 3, 21 s
place
=================================== ============== ==============

The synthesized logic is 1.8 times the plan's estimate of 7,000 um2. The core
is now sized by the netlist at 53 %, so it grows to 227 x 151 um against the
plan's 190 x 127 um; the macro places follow the core, as scripted. The
synthesized cell count is within the specification's ceiling of 100,000 cells,
and the placed count (111,343) includes 904 scan_en buffers, the port buffers
and the placer's repair buffers.

The worst paths end in the solver's scaling multiplier, from the scale queue
through a carry chain of full adders::

  Startpoint: u_chol.u_scale.queue[0][37]$_DFFE_PP_
  Endpoint: u_chol.u_scale.u_scale_im.low_part[26]$_DFF_P_
     1036.1   data arrival time
       -2.6   slack (VIOLATED)

The next one is the input unit's RB average product (-0.5 ps). Both are well
within this stage's target of -55 ps, and the clock tree and timing repair
that follow have not run yet. Equivalence of the placed netlist passed (exit
0), and the floorplan and scan check passed with no failure.

The drop estimate rose above the 1.6 % the grid is designed for. The worst
point is u_sym_mem3 in the north-west corner: the larger die moved the
centred pad pattern, and the nearest VDD pad is now about 45 um from the two
symbol-store rows, which draw 15 mW. r03 widens the M8 and M9 straps.

The early sign-off fails in ``exceptions`` as in r01 (10 of 16 exceptions
match no path, all of them on ``clk_fe`` or ``rst_fe_n``, because the FIFO is
a stub); lock, placement, constrained and sdc pass. It took about 4 minutes
at this size.

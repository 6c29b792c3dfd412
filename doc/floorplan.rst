Floorplan
=========

Hatvan-TRS is laid out flat as one block. The die is a 3:2 rectangle, wide
from east to west, with the symbol store on the west edge next to the front
end, the solver and coefficient store in the east half next to the channel
estimator, and the report stream on the north edge. This document gives the
layout as built by the flow (``make place``), with figures from run r01 unless
another run is named. The scripts are in ``flow/`` and the settings in
``flow/config.mk``. The tools that run each step are listed in
``tools/README.rst``.

Die and core
------------

The core holds the synthesized cells and the SRAMs at 53 % starting
utilization. Its height is rounded up to whole pairs of rows (0.54 um), and
the width follows at 3:2. The margins are 2.16 um north and south and 3.24 um
east and west, so the die is exactly 3:2 as well.

================================= ============ ===============================
Quantity                          Value        Derivation
================================= ============ ===============================
SRAM area (LEF)                   5,611.5 um2  6 x 702.2 + 3 x 280.9 + 351.1
                                               + 2 x 102.1
Synthesized cell area (r01)       2,936.7 um2  SRAMs aside
Sizing area for the cells         7,000 um2    larger of the netlist and the
                                               plan's estimate
Core area target                  23,795 um2   (7,000 + 5,611.5) / 0.53
Core height                       126.36 um    sqrt(23,795 / 1.5) = 125.95,
                                               up to 234 rail pairs
Core width                        189.54 um    1.5 x 126.36
Core area                         23,950 um2   52.7 % at the sizing area
Die                               196.02 x     core + 2 x 3.24, core + 2 x
                                  130.68 um    2.16
================================= ============ ===============================

While units are still stubs the netlist is far below the plan's 7,000 um2,
and a core sized from it could not hold the two symbol-store rows. The plan's
figure therefore stands as a floor (``PLANNED_LOGIC_AREA``). Once the netlist
passes it, the core grows with the netlist, and the outline is fixed at RTL
freeze.

SRAMs
-----

Every fakeram view has all its pins on its west edge, on M4. Each macro is
turned so that its pins face the logic that uses them, and the side with the
pins faces a channel of 10 um of placement rows. The other three sides keep a
2 um halo: the rows are cut there, and stay flush with the pin side.

=============== ================== ============= ======================= ======
Instance        Macro              Orientation   Lower left (um)         Pins
=============== ================== ============= ======================= ======
u_sym_mem0      fakeram_256x64     MY            3.240, 2.160            east
u_sym_mem1      fakeram_256x64     MY            29.960, 2.160           east
u_sym_mem2      fakeram_256x64     MY            56.680, 2.160           east
u_sym_mem3      fakeram_256x64     MY            3.240, 86.496           east
u_sym_mem4      fakeram_256x64     MY            29.960, 86.496          east
u_sym_mem5      fakeram_256x64     MY            56.680, 86.496          east
u_acc_mem       fakeregfile_128x64 MY            89.127, 94.896          east
u_hist_mem      fakeregfile_128x64 R0            117.487, 94.896         west
u_coef_mem      fakeregfile_128x64 MY            174.420, 94.896         east
u_table_mem     fakeram7_256x32    R0            113.173, 2.160          west
u_matrix_mem0   fakeregfile_32x46  MY            145.395, 2.160          east
u_matrix_mem1   fakeregfile_32x46  R0            171.475, 2.160          west
=============== ================== ============= ======================= ======

The six symbol-store macros (16.72 x 42 um) stand in two rows of three, flush
with the west edge and with the south and north edges. With a 10 um channel
behind each, a row is 3 x (16.72 + 10) = 80.2 um long and 42 um tall, so the
rows take 84 of the 126.36 um of core height. The band between them is
42.4 um tall (38.4 um between the halos) and holds the FIFO, the input unit and
the lanes, next to the front-end pins.

The accumulator and history RAMs (8.36 x 33.6 um) stand on the north edge
east of the lanes, their pins facing one shared channel of 20 um in which the
accumulation logic sits. The pair is centred at 55 % of the core width. The
coefficient RAM stands on the north edge 10 um from the east edge, its pins
facing the coefficient port. The table RAM (8.36 x 42 um) stands on the
south edge at 58 % of the width, its pins facing west toward the spread
estimator. The two matrix RAMs (6.08 x 16.8 um) stand on the south edge from
75 % of the width, their pins facing each other across a 20 um channel for
the solver's read and write registers.

The macros are found by instance name, and their places follow the core's
size, so the script needs no change as the netlist grows. North-edge macros
aim one M4 pitch (48 nm) below the core's top, because placing on the track
grid can otherwise lift them past the edge. Soft blockages 3 um deep lie
across the open end of each channel, on the side facing the middle of the
core, to keep its mouth free for wires.

Pins
----

Pins of vertical edges are on M4 and pins of horizontal edges on M5. Positions
are given as shares of the edge, from the south-west corner.

=========================== ====== =================== ========================
Ports                       Edge   Span                Note
=========================== ====== =================== ========================
fe_valid, fe_ready,         west   46.16 to 84.50 um   between the symbol-store
fe_last, fe_data[95:0]                                 rows, fe_data in order
coef_valid, coef_ready,     east   45 % to 95 %        beside the coefficient
coef_last, coef_data[63:0]                             RAM, coef_data in order
rpt_valid, rpt_ready,       north  55 % to 90 %        rpt_data in order
rpt_last, rpt_data[63:0]
clk_core, clk_fe            south  48 % to 52 %
test_mode, scan_en,         south  36 % to 47 %
scan_in[7:0]
rst_core_n, rst_fe_n,       south  53 % to 64 %
scan_out[7:0]
=========================== ====== =================== ========================

Rows and taps
-------------

Rows use the site asap7sc7p5t (0.054 x 0.27 um). The rows are cut around each
macro and its halo, and every row piece gets a TAPCELL_ASAP7_75t_R at both
ends and every 25 um in between (r01: 3,642 at row ends, 810 inside the rows),
so the 10 um channel rows are tapped as well and no cell lies farther than
the kit's 30 um from a tap.

Power grid
----------

The grid is one mesh for the whole core, fed from the M9 straps. The M5 straps
run over the SRAMs and connect to their M4 supply pins.

====== ========== ======== ========== ======== =====================================
Layer  Direction  Width    Spacing    Pitch    Use
====== ========== ======== ========== ======== =====================================
M1     horizontal 0.018 um rails      0.54 um  cell rails
M2     horizontal 0.018 um rails      0.54 um  cell rails, doubled
M5     vertical   0.12 um  0.072 um   5.4 um   over the rails and the SRAM pins
M6     horizontal 0.288 um 0.096 um   5.4 um
M7     vertical   0.544 um 0.544 um   10.8 um
M8     horizontal 1.6 um   3.4 um     10 um    power only
M9     vertical   1.6 um   3.4 um     10 um    power only, block pins
====== ========== ======== ========== ======== =====================================

The vias between M6 and M7 straps have a cut pitch of 0.078 um and those
between M8 and M9 of 0.114 um, because the default arrays break the kit's
spacing rules there.

The feed is modelled as 16 um bump pads on a 50 um grid for each rail. The VSS
grid is offset from the VDD grid by 25 um in both directions, and the pattern
is centred on the die. Only pads that lie wholly on the die count: 8 for VDD
(x 35.5, 85.5, 135.5, 185.5 um, y 52.8 and 102.8 um) and 8 for VSS (x 10.5,
60.5, 110.5, 160.5 um, y 27.8 and 77.8 um). Each pad feeds the M9 straps of
its own rail that run under it, at points 4 um apart along the strap, which
gives 64 source points a rail. ``make pad-sources`` prints them as the
sign-off ``[power]`` sources for the die as built.

With the M9 straps 10 um apart for each rail, every pad covers one or two
straps of its rail. The grid is designed for 1.6 % static drop against the
specification's 2 % limit at 52.8 mW (22.8 mW in the SRAMs and about 30 mW of
logic at the typical corner, 0.7 V). ``make ir-estimate`` solves both rails
from the pad points, with the SRAMs at the specification's power and the
logic power shared out by cell area:

========= ================= ================ =====================
Rail      r01               working tree*    Limit
========= ================= ================ =====================
VDD       1.52 % (10.6 mV)  1.60 % (11.2 mV) 2 %
VSS       1.51 % (10.6 mV)  1.47 % (10.3 mV) 2 %
========= ================= ================ =====================

\* the working tree of the same day, with 58,800 placed cells; not a recorded
run. These are estimates from the layout tool's grid solver, not the sign-off
ir check, which reads its own resistances and the workload's power.

Clocks
------

Both clocks enter at the middle of the south edge. Up to placement they are
ideal: the tree is built in the clock tree stage, which follows. Clock gating
is at the leaves, with ICGx4_ASAP7_75t_R or larger (114 gates in r01, those
that the RTL instantiates and those that synthesis inferred for enables of at
least 4 register bits, at most 24 bits a gate). The test enable of every gate
is on the ``scan_en`` tree, so the gates are open in shift. The planned tree
(LVT buffers on M5 and M6, macro clock pins one stage above the leaves) is
given in the specification and is not built yet.

Scan
----

After the floorplan every flop is swapped for its scan twin of the same size
and flavour (DFFHQNx1 to x3 become SDFHx1 to x3), except the reset
synchronizers, which have an asynchronous reset. After a first placement
without timing the flops are stitched by location in a serpentine over 10 um
bands: chain 0 takes every ``clk_fe`` flop, and chains 1 to 7 share the
``clk_core`` flops within one flop of each other. A chain never ends on the
first stage of a synchronizer. ``scan_en`` drives a tree of BUFx4 buffers,
24 pins a leaf and 8 a branch, placed at the centre of their loads. The chain
order is written to ``scan_chains.txt`` in the placement folder.

===== ========= ==============================================================
Chain Clock     Flops (r01)
===== ========= ==============================================================
0     clk_fe    0 (no clk_fe register at that commit; scan_out[0] stays tied)
1-7   clk_core  665 or 666 each, 4,659 in all
===== ========= ==============================================================

Checks
------

``make check-floorplan`` holds the placed layout to this plan: the 3:2
outline, the starting utilization, the density after placement (at most
70 %), the orientation and pin side of every SRAM, the flush edges of the
symbol store, the halos and channels, the pin edges and spans above, signal
pins at M7 or below and supply straps on M8 and M9, and the chains (clock,
order from scan_in to scan_out, balance, ends, unscanned flops and the
``scan_en`` tree). Signals route on M2 to M7 (M1 carries pins and rails), and
M8 and M9 carry power only.

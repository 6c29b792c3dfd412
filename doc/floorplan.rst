Floorplan
=========

Hatvan-TRS is laid out flat as one block. The die is a 3:2 rectangle, wide
from east to west, with the symbol store on the west edge next to the front
end, the solver and coefficient store in the east half next to the channel
estimator, and the report stream on the north edge. This document gives the
layout as built by the flow (``make place``), with figures from run r04
(commit d2c04bf, the first with every unit in) unless another run is named.
A placed layout of r04 is shown in ``runs/r04_placed.png``. The scripts are in ``flow/`` and the settings in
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
Synthesized cell area             13,150 um2   SRAMs aside, 84,676 cells
Sizing area for the cells         13,150 um2   larger of the netlist and the
                                               plan's 7,000 um2
Core area target                  35,400 um2   (13,150 + 5,611.5) / 0.53
Core height                       153.90 um    sqrt(35,400 / 1.5) = 153.62,
                                               up to 285 rail pairs
Core width                        230.85 um    1.5 x 153.90
Core area                         35,528 um2   52.8 % at the sizing area
Die                               237.33 x     core + 2 x 3.24, core + 2 x
                                  158.22 um    2.16
================================= ============ ===============================

The synthesized logic is 1.9 times the plan's estimate of 7,000 um2, so the
core is 231 x 154 um rather than the plan's 190 x 127 um. While units were
stubs the netlist was far below the plan's figure, and a core sized from it
could not hold the two symbol-store rows, so the plan's figure stands as a
floor (``PLANNED_LOGIC_AREA``); r01 was sized by it (190 x 126 um). The core
follows the netlist until the outline is fixed at RTL freeze.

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
u_sym_mem3      fakeram_256x64     MY            3.240, 114.048          east
u_sym_mem4      fakeram_256x64     MY            29.960, 114.048         east
u_sym_mem5      fakeram_256x64     MY            56.680, 114.048         east
u_acc_mem       fakeregfile_128x64 MY            111.848, 122.448        east
u_hist_mem      fakeregfile_128x64 R0            140.208, 122.448        west
u_coef_mem      fakeregfile_128x64 MY            215.730, 122.448        east
u_table_mem     fakeram7_256x32    R0            137.133, 2.160          west
u_matrix_mem0   fakeregfile_32x46  MY            176.378, 2.160          east
u_matrix_mem1   fakeregfile_32x46  R0            202.458, 2.160          west
=============== ================== ============= ======================= ======

The six symbol-store macros (16.72 x 42 um) stand in two rows of three, flush
with the west edge and with the south and north edges. With a 10 um channel
behind each, a row is 3 x (16.72 + 10) = 80.2 um long and 42 um tall, so the
rows take 84 of the 153.9 um of core height. The band between them is
69.9 um tall (65.9 um between the halos) and holds the FIFO, the input unit and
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
fe_valid, fe_ready,         west   46.16 to 112.05 um  between the symbol-store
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
ends and every 25 um in between (3,846 at row ends, 1,742 inside the rows),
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
M8     horizontal 2.0 um   3.0 um     10 um    power only
M9     vertical   2.0 um   3.0 um     10 um    power only, block pins
====== ========== ======== ========== ======== =====================================

The vias between M6 and M7 straps have a cut pitch of 0.078 um and those
between M8 and M9 of 0.114 um, because the default arrays break the kit's
spacing rules there.

The feed is modelled as 16 um bump pads on a 50 um grid for each rail. The VSS
grid is offset from the VDD grid by 25 um in both directions, and the pattern
is centred on the die. Only pads that lie wholly on the die count: 12 for VDD
(x 56.2, 106.2, 156.2, 206.2 um, y 16.6, 66.6 and 116.6 um) and 12 for VSS
(x 31.2, 81.2, 131.2, 181.2 um, y 41.6, 91.6 and 141.6 um). Each pad feeds
the M9 straps of its own rail that run under it, at points 4 um apart along
the strap, which gives 96 source points a rail. ``make pad-sources`` prints them as the
sign-off ``[power]`` sources for the die as built.

With the M9 straps 10 um apart for each rail, every pad covers one or two
straps of its rail. The grid is designed for 1.6 % static drop against the
specification's 2 % limit at 52.8 mW (22.8 mW in the SRAMs and about 30 mW of
logic at the typical corner, 0.7 V). ``make ir-estimate`` solves both rails
from the pad points, with the SRAMs at the specification's power and the
logic power shared out by cell area:

========= ========= ========= ========= ========= =========
Rail      r01       r02       r03       r04       Limit
========= ========= ========= ========= ========= =========
VDD       1.52 %    1.79 %    1.54 %    1.41 %    2 %
VSS       1.51 %    1.27 %    1.13 %    1.07 %    2 %
========= ========= ========= ========= ========= =========

r01 had a 196 x 131 um die and M8 and M9 straps of 1.6 um. In r02 the die
grew to 233 x 156 um, the centred pad pattern left the north-west corner of
the symbol store, with 10 mW in its two rows, farther from a VDD pad, and the
drop rose to 1.79 %. r03 widens the M8 and M9 straps to 2.0 um at the same
pitch (runs/r03.rst). These are estimates from the layout tool's grid solver
at 0.7 V, not the sign-off ir check, which reads its own resistances and the
workload's power.

Clocks
------

Both clocks enter at the middle of the south edge. Up to placement they are
ideal: the tree is built in the clock tree stage, which follows. Clock gating
is at the leaves, with ICGx4_ASAP7_75t_R or larger (488 gates, those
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
first stage of a synchronizer (r04 found 12 first stages and kept them off
the chain ends). ``scan_en`` drives a tree of BUFx4 buffers,
24 pins a leaf and 8 a branch, placed at the centre of their loads (963
buffers in 4 levels for 20,164 pins in r04), and its buffers and nets are
dont_touch so that the placer does not rebuild it. The chain
order is written to ``scan_chains.txt`` in the placement folder.

===== ========= ==============================================================
Chain Clock     Flops
===== ========= ==============================================================
0     clk_fe    910
1-7   clk_core  2,680 or 2,681 each, 18,766 in all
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

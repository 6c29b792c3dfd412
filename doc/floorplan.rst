Floorplan
=========

Hatvan-TRS is laid out flat as one block. The die is a 3:2 rectangle, wide
from east to west, with the symbol store on the west edge next to the front
end, the solver and coefficient store in the east half next to the channel
estimator, and the report stream on the north edge. This document gives the
layout as built by the flow (``make final``), with figures from run r12
(LANES = 2) unless another run is named. The routed layout of r12 is shown in
``runs/r12_final.png``. The scripts are in ``flow/`` and the
settings in ``flow/config.mk``. The tools that run each step are listed in
``tools/README.rst``.

Die and core
------------

The outline was fixed at RTL freeze from the frozen netlist: the core holds
its cells and the SRAMs at 53 % starting utilization, its height rounded up to
whole pairs of rows (0.54 um), and the width follows at 3:2. The margins are
2.16 um north and south and 3.24 um east and west, so the die is exactly 3:2
as well. ``flow/config.mk`` now gives the core size (``CORE_WIDTH``,
``CORE_HEIGHT``), and the floorplan check holds the netlist's share of it.

================================= ============ ===============================
Quantity                          Value        Derivation
================================= ============ ===============================
SRAM area (LEF)                   5,611.5 um2  6 x 702.2 + 3 x 280.9 + 351.1
                                               + 2 x 102.1
Synthesized cell area             12,418 um2   frozen netlist, SRAMs aside,
                                               80,967 cells
Core area target                  34,018 um2   (12,418 + 5,611.5) / 0.53
Core height                       150.66 um    sqrt(34,018 / 1.5) = 150.59,
                                               up to 279 rail pairs
Core width                        225.99 um    1.5 x 150.66
Core area                         34,048 um2   53.0 % at the frozen netlist
Die                               232.47 x     core + 2 x 3.24, core + 2 x
                                  154.98 um    2.16, 36,028 um2
================================= ============ ===============================

The synthesized logic is 1.8 times the plan's estimate of 7,000 um2, so the
core is 226 x 151 um rather than the plan's 190 x 127 um. While units were
stubs the netlist was far below the plan's figure, so the plan's figure stood
as a floor for the core size; r01 was sized by it (190 x 126 um). From r02 to
r12 the core followed the netlist. The frozen netlist is r12's, so the fixed
outline is r12's.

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
u_sym_mem1      fakeram_256x64     MY            30.460, 2.160           east
u_sym_mem2      fakeram_256x64     MY            57.680, 2.160           east
u_sym_mem3      fakeram_256x64     MY            3.240, 110.784          east
u_sym_mem4      fakeram_256x64     MY            30.460, 110.784         east
u_sym_mem5      fakeram_256x64     MY            57.680, 110.784         east
u_acc_mem       fakeregfile_128x64 MY            109.175, 119.184        east
u_hist_mem      fakeregfile_128x64 R0            137.534, 119.184        west
u_coef_mem      fakeregfile_128x64 MY            210.420, 119.184        east
u_table_mem     fakeram7_256x32    R0            134.314, 2.160          west
u_matrix_mem0   fakeregfile_32x46  MY            172.733, 2.160          east
u_matrix_mem1   fakeregfile_32x46  R0            198.813, 2.160          west
=============== ================== ============= ======================= ======

The six symbol-store macros (16.72 x 42 um) stand in two rows of three, flush
with the west edge and with the south and north edges. Each slot is the macro,
its 10 um channel and 0.5 um to spare, so a row is 3 x 27.22 = 81.7 um long
and 42 um tall, and the rows take 84 of the 150.66 um of core height. The
band between them is 66.6 um tall (62.6 um between the halos) and holds the
FIFO, the input unit and the lanes, next to the front-end pins.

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

Two rules keep the pins routable (runs r06 and r07). The rows on the pin side
stop 0.1 um short of the macro, so the M1 and M2 rails of the channel rows
keep their spacing to the macro's first-metal obstruction. A macro whose pin
edge has an M5 strap pair within 0.6 um outside it moves by the least step
that clears that band, because such a pair leaves the router no way into a
row of pins 48 nm apart. In r12 only u_coef_mem moved (0.45 um west). A macro
flush with the west edge stays, since its pair lies over the macro itself.

Pins
----

Pins of vertical edges are on M4 and pins of horizontal edges on M5. Positions
are given as shares of the edge, from the south-west corner.

=========================== ====== =================== ========================
Ports                       Edge   Span                Note
=========================== ====== =================== ========================
fe_valid, fe_ready,         west   46.16 to 108.78 um  between the symbol-store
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
ends and every 25 um in between (3,822 at row ends, 1,688 inside the rows),
so the 10 um channel rows are tapped as well and no cell lies farther than
the kit's 30 um from a tap.

Power grid
----------

The grid is one mesh for the whole core, fed from the M9 straps. Over each
SRAM a grid of its own adds M5 straps every 0.54 um, which cross the SRAM's
M4 supply pins and join the core grid's M6 straps.

====== ========== ======== ========== ======== =====================================
Layer  Direction  Width    Spacing    Pitch    Use
====== ========== ======== ========== ======== =====================================
M1     horizontal 0.018 um rails      0.54 um  cell rails
M2     horizontal 0.018 um rails      0.54 um  cell rails, doubled
M5     vertical   0.12 um  0.072 um   5.4 um   over the rails, 0.54 um over the
                                               SRAMs
M6     horizontal 0.288 um 0.096 um   5.4 um
M7     vertical   0.544 um 0.544 um   5.4 um
M8     horizontal 2.0 um   1.5 um     7 um     power only
M9     vertical   2.0 um   1.5 um     7 um     power only, block pins
====== ========== ======== ========== ======== =====================================

The vias between M6 and M7 straps have a cut pitch of 0.078 um and those
between M8 and M9 of 0.114 um, because the default arrays break the kit's
spacing rules there.

The feed is modelled as 16 um bump pads on a 50 um grid for each rail. The VSS
grid is offset from the VDD grid by 25 um in both directions, and the pattern
is centred on the die. Only pads that lie wholly on the die count: 12 for VDD
(x 53.7, 103.7, 153.7, 203.7 um, y 15.0, 65.0 and 115.0 um) and 12 for VSS
(x 28.7, 78.7, 128.7, 178.7 um, y 40.0, 90.0 and 140.0 um). Each pad feeds
the M9 straps of its own rail that run under it, at points 4 um apart along
the strap, which gives 108 source points a rail. ``make pad-sources`` prints
them, and they stand as the sign-off ``[power]`` sources in the configuration.

The sign-off power of the workload is 86.2 mW at the typical corner, 65.5 mW
of it in the SRAMs: their Liberty power at 900 MHz plus the specification's
figure for each, which the sign-off adds. The plan assumed 52.8 mW. The two
32x46 register files on the south edge draw about 5.6 mW each in 6 x 17 um, as
25 to 35 um from the nearest VSS pad, and set the worst drop. The static drop
read by the sign-off command:

=========================================== ========= ========= ============
Grid                                        VDD       VSS       Run
=========================================== ========= ========= ============
r08: M7 at 10.8 um, M8 and M9 at 10 um,     3.35 %    4.76 %    r08
core M5 straps alone over the SRAMs
r09: M5 at 1.08 um over the SRAMs           2.23 %    2.46 %    r09
r11: M5 at 0.54 um over the SRAMs, M7 at    1.24 %    1.75 %    r11, r12
5.4 um, M8 and M9 at 7 um
Limit                                       2 %       2 %
=========================================== ========= ========= ============

The runs are compared in runs/r09.rst, with estimates from the layout tool's
solver for the grids that were not routed. ``make ir-estimate`` still models
the logic at 30 mW and the SRAMs at the specification's power alone, so it
reads lower than the sign-off.

Clocks
------

Both clocks enter at the middle of the south edge, and each has its own tree,
built after placement (``make cts``). Clock gating is at the leaves, with
ICGx4_ASAP7_75t_R (460 gates, those that the RTL instantiates and those that
synthesis inferred for enables of at least 4 register bits, at most 24 bits a
gate). The test enable of every gate is on the ``scan_en`` tree, so the gates
are open in shift.

The trees are built from LVT buffers (BUFx4 to BUFx16f, a BUFx16f at each
root), aiming at 48 ps of slew at the register pins and at most 30 ps of skew.
Clock wires are estimated at the resistance of M5, and the trunk nets (every
tree net that drives only tree buffers) route on M5 and M6 under a rule of
double width and double spacing. The nets at the register pins route on the
signal layers.

The 17 SRAM clock pins are taken off before the tree is built. Each then gets
its own BUFx16f_ASAP7_75t_L, fed from the nearest tree net one stage above
the leaves (the nets that feed the buffers in front of the leaf gates and leaf
buffers). The buffer stands halfway between that net's nearest load and the
pin, since at either end one of the two wires broke the 60 ps slew limit
(run r11).

================================= ============ ============
Figure (r12, slow corner)         clk_core     clk_fe
================================= ============ ============
Sinks                             18,188       914
Tree buffers                      1,044        52
Levels                            8            4
Latency before routing            254 to 279   122 to 124 ps
Insertion delay, extracted        193 to 288   103 to 126 ps
================================= ============ ============

The extracted figures come from ``make check-clocks`` on the final layout,
with the 5 % derates of the constraints. The worst slew on any pin of either
tree is 57.0 ps at the slow corner, 51.3 ps at the typical and 50.6 ps at the
fast one, in both modes. The SRAM clock pins arrive 224 to 273 ps after the
clock at the slow corner, against 263 ps on average at the registers, so the
SRAMs lead their registers by -10 to +39 ps (-12 to +22 ps at the fast
corner). The specification plans about one gate delay, some 50 ps at
the slow corner. The lead is smaller, and some SRAMs are clocked slightly after
the average register. Hold at every SRAM input still holds with 10 ps of
uncertainty at the fast corner (``make check-macro-pins``).

Repair after the tree runs with both corners loaded, the constraints read again
with the tree built, a hold margin of 10 ps on top of the 5 ps of hold
uncertainty, and two additions that hold only in the layout stages
(``flow/layout_modes.tcl``). ``scan_en`` is free, so the shift paths from QN
to SI get hold repair with the functional ones, and the reset pins get their
shift-mode timing, so the synchronizers' removal checks are repaired too.

Scan
----

After the floorplan every flop is swapped for its scan twin of the same size
and flavour (DFFHQNx1 to x3 become SDFHx1 to x3), except the reset
synchronizers, which have an asynchronous reset. After a first placement
without timing the flops are stitched by location in a serpentine over 10 um
bands: chain 0 takes every ``clk_fe`` flop, and chains 1 to 7 share the
``clk_core`` flops within one flop of each other. A chain never ends on the
first stage of a synchronizer (r12 found 12 first stages and kept them off
the chain ends). ``scan_en`` drives a tree of BUFx6f buffers, 12 pins a leaf and 8 a branch,
placed at the centre of their loads (1,864 buffers in 4 levels for 19,558 pins
in r12; r08's tree of BUFx4 leaves with 24 pins broke the 120 ps data slew
limit). Its buffers and nets are dont_touch, so that neither the placer nor
any later repair rebuilds it. The chain
order is written to ``scan_chains.txt`` in the placement folder.

===== ========= ==============================================================
Chain Clock     Flops
===== ========= ==============================================================
0     clk_fe    910
1-7   clk_core  2,598 each, 18,186 in all
===== ========= ==============================================================

Routing and fill
----------------

Signals route on M2 to M7 and the clock trunks on M5 and M6. The global router
holds back a share of each layer for detailed routing: 0.5 of M2, which the
cell pins crowd, 0.25 of M3 and 0.1 of M4 to M7. r12 used 25.4 % of the
tracks with no overflow, and detailed routing ended with no marker. Repair
runs once more on the global routes (slew, setup, then hold at both corners),
and the flow stops before detailed routing if setup is then worse than
-25 ps.

After routing every gap in the rows is filled with decap and filler cells of
the flavour of its neighbours (``FILL_CELLS``), so every n-well reaches a tap.
The final database and DEF are written before extraction. ``flow/gds.py``
streams the DEF with KLayout, using the kit's layer map (pins on datatype 251,
labels on datatype 2) and the LEF files named in full, and puts the kit's cell
layouts in place of their abstracts. The four SRAM views have no layout and
stay empty cells (``GDS_ALLOW_EMPTY = fake.*``), which the sign-off takes as
black boxes with their LEF pins.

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

``make signoff-checks`` runs the project's own checks on the final layout, each
failing the target when over its limit: starting and final utilization (52 to
53.2 % and at most 70 %), the SLVT share (at most 32 % of cells), the share of
hold buffers in cell area (under 8 %), insertion delay at the slow corner (at
most 350 ps), slew at every pin of both clock trees at every corner and mode
(at most 60 ps), transition into every SRAM input at the slow corner (at most
80 ps, design review DR-11), that the cells driving SRAM inputs and the first
register or gate behind them are RVT and hold at every SRAM input at the fast
corner with 10 ps of uncertainty (DR-8), a scan shift through all 8 chains on
the final netlist, and a four-state run in which no valid, ready or last
output may be unknown after reset (from X, but for the two handshake registers
of the front-end reset bridge, which start in each of their four states). Their results on r12 are in
``runs/r12.rst``, and ``runs/own_checks.rst`` shows each of them failing on a
bad input.


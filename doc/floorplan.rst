Floorplan
=========

Hatvan-TRS is laid out flat as one block. The die is a 3:2 rectangle, wide
from east to west, with the symbol store on the west edge next to the front
end, the solver and coefficient store in the east half next to the channel
estimator, and the report stream on the north edge. This document gives the
layout as built by the flow (``make final``), with figures from run r14
(LANES = 2) unless another run is named. The picture ``runs/r14_final.png``
shows the routed layout of r14 (``make final-picture``). The scripts are
in ``flow/`` and the settings in ``flow/config.mk``. The tools that run each
step are listed in ``tools/README.rst``.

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
Synthesized cell area             12,392.6 um2 netlist of r14, SRAMs aside
Core area target                  33,970 um2   (12,392.6 + 5,611.5) / 0.53
Core height                       150.66 um    sqrt(33,970 / 1.5) = 150.49,
                                               up to 279 rail pairs
Core width                        225.99 um    1.5 x 150.66
Core area                         34,048 um2   52.9 % at the netlist of r14
Die                               232.47 x     core + 2 x 3.24, core + 2 x
                                  154.98 um    2.16, 36,028 um2
================================= ============ ===============================

The synthesized logic of r14 is 1.8 times the plan's estimate of 7,000 um2,
so the core is 226 x 151 um rather than the plan's 190 x 127 um. While units
were stubs the netlist was far below the plan's figure, so the plan's figure
stood as a floor for the core size. r01 was sized by it (190 x 126 um).
From r02 to r12 the core followed the netlist, and the frozen netlist was
r12's. r14 synthesizes the same RTL but reads the crossing constraints by
class, and its netlist is slightly smaller. Derived from it as in the table,
the core keeps the same 279 rail pairs.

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
row of pins 48 nm apart. In r14 only u_coef_mem moved (0.45 um west). A macro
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
ends and every 25 um in between (3,822 at row ends and 1,688 inside the rows
in r14), so the 10 um channel rows are tapped as well and no cell lies
farther than the kit's 30 um from a tap.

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
M6     horizontal 0.288 um 0.096 um   5.4 um   0.544 um in the 1 GHz grade
M7     vertical   0.544 um 0.544 um   5.4 um
M8     horizontal 2.0 um   1.5 um     7 um     power only; 1.0 um spacing at a 6 um
                                               pitch in the 1 GHz grade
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

The sign-off power of the workload in r14 is 85.9 mW at the typical corner,
65.5 mW of it in the SRAMs. The SRAM figure is their Liberty power at 900 MHz
plus the specification's figure for each, which the sign-off adds. The plan
assumed 52.8 mW. The two 32x46 register files on the south edge draw about
5.6 mW each in 6 x 17 um, as 25 to 35 um from the nearest VSS pad, and in r14
the worst VSS drop lies at u_matrix_mem1. The static drop read by the
sign-off command:

=========================================== ========= ========= ============
Grid                                        VDD       VSS       Run
=========================================== ========= ========= ============
r08: M7 at 10.8 um, M8 and M9 at 10 um,     3.35 %    4.76 %    r08
core M5 straps alone over the SRAMs
r09: M5 at 1.08 um over the SRAMs           2.23 %    2.46 %    r09
r11 on: M5 at 0.54 um over the SRAMs,       1.47 %    1.73 %    r14
M7 at 5.4 um, M8 and M9 at 7 um
1 GHz grade on the same grid, 95.9 mW       1.68 %    1.92 %    g03
1 GHz grade: M6 at 0.544 um, M8 at 6 um,    1.42 %    1.70 %    g04
96.4 mW
Limit                                       2 %       2 %
=========================================== ========= ========= ============

The runs are compared in runs/r09.rst, with estimates from the layout tool's
solver for the grids that were not routed. ``make ir-estimate`` still models
the logic at 30 mW and the SRAMs at the specification's power alone, so it
reads lower than the sign-off (0.78 % and 0.57 % at 1.111 ns).
``make power-estimate`` charges the grid with the sign-off's power model
instead: the bench's workload on the placed netlist at the period of the
configuration's design file, its activity read at the typical corner with
placement parasitics, and each SRAM's Liberty power plus the limits file's
figure. On release 1.0's placement at 1.111 ns it read 83.8 mW, VDD 1.55 % and
VSS 1.62 %, against the sign-off's 85.9 mW, 1.47 % and 1.73 %; the 2.1 mW
short is the clock tree's buffers, which do not exist at placement. The grade's
figures are in the Hatvan-TRS specification, Speed grade 1 GHz. The
workload's activity takes about 41 minutes, so the estimate is not part of CI.

The 1 GHz grade draws about a ninth more current (run record g04). M8 was at
its widest width already and carries no signals, so its straps came a pitch
closer; M6's straps were widened to the layer's widest, which costs about 9 of
the 84 M6 tracks under each 5.4 um strap pair. M9, the bumps and M5 stay, and
A0's and B0's grid is unchanged (``M6_STRAP_WIDTH``, ``M8_STRAP_SPACING`` and
``M8_STRAP_PITCH`` in ``flow/config.mk``, set for the grade in
``grade/1ghz.mk``).

Clocks
------

Both clocks enter at the middle of the south edge, and each has its own tree,
built after placement (``make cts``). Clock gating is at the leaves, with
ICGx4_ASAP7_75t_R (460 gates in r14, those that the RTL instantiates and
those that synthesis inferred for enables of at least 4 register bits, at
most 24 bits a gate). The test enable of every gate is on the ``scan_en``
tree, so the gates are open in shift.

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
(run r11). A tap net carries at most two of them (``MACRO_CLOCK_TAP_LIMIT``),
since four on one net took its slew to 61.3 ps at the slow corner (run r15).

The nets one stage above the leaves do not arrive together, since the tree
builder balances the leaves and not the levels above them. In runs d06 and
g05 they spread over 21 and 46 ps at the slow corner, and the SRAMs hung on
the earliest led their registers by up to 48.0 and 60.4 ps, over the 43 ps
budget of ``make check-clocks``, and A0's run r17 by 44.3 ps. Every level
therefore holds its sources to a lead window of 5 to 30 ps
(``MACRO_CLOCK_LEAD_WINDOW``, at the slow corner on placement parasitics). Once every SRAM clock source stands,
``flow/macro_clock_leads.tcl`` measures each one's lead over the mean
clk_core register. A source outside the window is tried on its own tap net
with an RVT cell, and then on the tap nets within 60 um of its pin that move
its lead the right way, nearest first. Every try is measured, and one
counts only while the transition at the pins that the source drives stays
within 50 ps. The first try inside the window stays, or else the closest.

================================= ============ ============
Figure (r14, slow corner)         clk_core     clk_fe
================================= ============ ============
Sinks                             18,188       914
Tree buffers                      968          48
Levels, at most                   9            4
Latency at the tree builder       268.3 to     127.3 to
                                  292.7 ps     131.9 ps
Insertion delay, extracted        214.8 to     108.2 to
                                  302.8 ps     132.6 ps
================================= ============ ============

The extracted figures come from ``make check-clocks`` on the final layout,
with the 5 % derates of the constraints. The worst slew on any pin of either
tree in r14 is 49.0 ps at the slow corner, 39.9 ps at the typical and 36.3 ps
at the fast one, in both modes. The SRAM clock pins lead the mean late
arrival of the clk_core registers (282.3 ps at the slow corner) by 4.1 to
33.1 ps, and by -6.3 to +18.0 ps at the fast corner (``make check-clocks``).
The specification plans about one gate delay, some 50 ps at the slow corner,
so the lead is smaller, and at the fast corner some SRAMs are clocked after
the average register. Before r14 the check took the mean over the registers
of both clocks, which read the lead about 7 ps too small (-3.1 to +25.9 ps on
r14's layout). Hold at every SRAM input still holds with 10 ps of
uncertainty at the fast corner, by +7.1 ps at the worst pin
(``make check-macro-pins``).

Before the tree is built, every SRAM input that is not tied gets its own
buffer (842 in r14, with 284 tied pins left alone). ``flow/macro_feeders.tcl``
then walks back from each buffer to the first register or gate, makes the
cells on the way RVT and marks them dont_touch, so that repair keeps their
size and threshold. Repair can still rebuild such a chain around a new cell.
In a trial before r14 the repair after the tree left an SLVT inverter in one.
The walk therefore runs again just before the timing repair after the tree,
and once more after the repair on the global routes, which catches whatever
the earlier repair built into a chain before detailed routing. In r14 the
first walk made 19 cells RVT, and the later ones found none to change.

Repair after the tree runs with both corners loaded, the constraints read again
with the tree built, a hold margin of 10 ps on top of the 5 ps of hold
uncertainty, and three additions that hold only in the layout stages
(``flow/layout_modes.tcl``). ``scan_en`` is free, so the shift paths from QN
to SI get hold repair with the functional ones. The reset pins get their
shift-mode timing, so the synchronizers' removal checks are repaired too.
With ``scan_en`` free, the synchronized core reset also reaches ``fe_ready``
through the bypass of the ``clk_fe`` copy of the core reset synchronizer, a
path that no sign-off mode has. That path keeps the reset synchronizers'
bound instead of a synchronous check. Timed as a synchronous path in a trial
before r14, it was repaired down to -449.7 ps and stopped the flow before
detailed routing.

Scan
----

After the floorplan every flop is swapped for its scan twin of the same size
and flavour (DFFHQNx1 to x3 become SDFHx1 to x3), except the reset
synchronizers, which have an asynchronous reset (19,096 flops swapped and 6
kept in r14). After a first placement without timing the flops are stitched
by location in a serpentine over 10 um bands: chain 0 takes every ``clk_fe``
flop, and chains 1 to 7 share the ``clk_core`` flops within one flop of each
other. A chain never ends on the first stage of a synchronizer (r14 found 12
first stages and kept them off the chain ends). The chain order is written to
``scan_chains.txt`` in the placement folder.

===== ========= ==============================================================
Chain Clock     Flops (r14)
===== ========= ==============================================================
0     clk_fe    910
1-7   clk_core  2,598 each, 18,186 in all
===== ========= ==============================================================

``scan_en`` drives a tree of BUFx6f buffers, 12 pins a leaf and 8 a branch,
each placed at the centre of its loads. A tree of BUFx4 leaves with 24 pins
broke the data slew limit in r08. The top level of the tree spreads over the
die, so one BUFx12f by the ``scan_en`` pin (``scan_en_tree_root``) drives it.
Without that buffer the port drove the top level itself, and in a trial
before r14 the new placement pulled those buffers far enough apart that the
net reached 134 ps at SS, against the specification's 120 ps. In r14 the
tree has 1,864 BUFx6f buffers in 4 levels under the root buffer, for 19,558
pins. Its buffers and nets are dont_touch, so that neither the placer nor any
later repair rebuilds it.

Each reset synchronizer has a ``test_mode`` bypass, so that in test the reset
pin reaches the registers directly. Synthesis can build that mux with its
consensus term, as an OA222 for the reset or as an AO222 for its inverted
form, and through that term the raw reset still reaches the logic when
``test_mode`` is 0. ``flow/reset_bypass.tcl`` runs at the floorplan and
drops the redundant term (OA222 to OA22, AO222 to AO22) wherever the reset
drives the mux and its first two pairs are selected by ``test_mode`` and its
inverse. r14 has one mux of each form. In a trial before r14, when only the
OA222 form was rewritten, the raw ``rst_core_n`` reached about 5,700
registers in functional mode and the sign-off crossing check failed.

Routing and fill
----------------

Signals route on M2 to M7 and the clock trunks on M5 and M6. The global router
holds back a share of each layer for detailed routing: 0.5 of M2, which the
cell pins crowd, 0.25 of M3 and 0.1 of M4 to M7. In r14 the global route
used 24.6 % of the tracks that remain, and one gcell edge on M4 ended one
track over that adjusted capacity, with free tracks still left on it.
Detailed routing ended with no marker. Repair runs once more on the global
routes (slew, setup, then hold at both corners), followed by the SRAM feeder
walk, and the flow stops before detailed routing if setup is then worse than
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
the final netlist, and a four-state run from X, with no register forced, in
which no valid, ready or last output may be unknown after reset. The four-state
run fails on every revision, because the front-end reset bridge's
``core_ack`` and ``fe_stop`` have no unconditional reset (specification,
Front-end crossing, Reset bridge). On r14 every other one of them passed
(``runs/r14_signoff.txt``), and
``runs/own_checks.rst`` shows each of them failing on a bad input.

Cell account
------------

The final layout of run r14 carries 31.1 % more cell area than synthesis
gave. ``scripts/cell_account.tcl`` sorts every instance of the final
database into exactly one class, by the stage database in which it first
appears (floorplan, placement, clock tree, routing, final) and by the
instance name that the flow or the router gives it. Names that the synthesis
netlist holds count as synthesized logic, split by whether the cell is the
synthesized one, was swapped at the floorplan (scan swap, reset bypass), was
resized, or changed its threshold voltage alone. The script fails when an
instance fits no class or more than one. With the rule for hold buffer names
taken out, it listed the hold buffers as unclassified and failed (seen on
r13's layout). On r14 it classified all 232,233 instances of the final
database. It writes the table and a log to the folder named by
``ACCOUNT_DIR``. The account is the basis for later area and power recovery,
and the layout is not changed for it.

========================================== ========= ========== ==========
Class (r14)                                Instances Area (um2) Added (um2)
========================================== ========= ========== ==========
Synthesized, cell kept                        45,658    5,157.3        0.0
Synthesized, scan swap or reset bypass        19,098    6,964.9    1,392.0
Synthesized, resized                           3,427      325.0       46.9
Synthesized, threshold voltage only            9,888    1,152.6        0.0
Synthesized, removed                          -2,506     -231.7     -231.7
Repair in global placement                    25,590    1,476.5    1,476.5
Repair for slew, load and fanout                 157       12.6       12.6
Setup repair after the tree                    4,715      358.9      358.9
Hold buffers                                   2,382      188.4      188.4
Clock tree buffers                             1,016      237.0      237.0
SRAM clock buffers                                17        5.5        5.5
SRAM input buffers                               842       61.4       61.4
Scan enable tree                               1,865      272.0      272.0
Port buffers                                     215       17.0       17.0
Tie cells, synthesized                             2        0.1        0.0
Tie cells, copied by repair                      373       16.3       16.3
Cells                                        115,245   16,245.4    3,852.8
Synthesis netlist                             80,579   12,392.6
Taps                                           5,510      160.7
Fill and decap                               111,466   10,926.6
SRAMs                                             12    5,611.5
========================================== ========= ========== ==========

The added column is the change of cell area against synthesis: for a
synthesized instance the difference between its final and its synthesized
cell, for an added one its whole area. The removed row counts against the
added area but not against the cells, and taps, fill and the SRAMs stand
outside the cell total. Of the removed cells, placement took out 986 buffers
and inverters of the netlist and the 8 tie cells that the scan outputs
replaced. The other 1,512 (1,099 logic cells, 413 buffers and inverters)
went in the clock tree stage, where setup repair rebuilt 1,094 cones of
logic.

Setup repair after the tree covers the cells that timing repair adds at the
clock tree and routing stages, under the names ``rebuffer`` (buffers and
inverters) and ``remap`` (rebuilt logic). In r14 all of them came from the
clock tree stage (3,118 rebuffer and 1,597 remap cells), since the repair on
the global routes found no setup path to repair.

Two classes give 74 % of the added area. The larger one is the repair that
timing-driven global placement runs inside itself and keeps (1,710 um2 by
the placer's own count, instance names ``rebuffer``): 25,590 buffers and
inverters, 65 % of them INVx1, on 14,180 nets, of which 7,936 carry two such
cells and only 310 five or more. They are spread over many nets rather than
a few wide ones: 9,762 follow the carry and sum outputs of full adders (FAx1)
and 7,108 the outputs of scan flops (SDFHx1 and SDFHx2). By the unit of the
driver, or of the nearest registers downstream where synthesis left the
driver unnamed, the ten largest shares fall as follows.

========== ============
Unit       Added cells
========== ============
u_corr      8,696
u_chol      7,132
u_input     4,306
u_spread    1,504
u_acc       1,324
u_cov         570
u_cfg         469
u_fe_cdc      447
u_ctrl        423
u_report      260
========== ============

The nets with the most are ``_020557_`` (90 cells, u_ctrl), ``_020536_``
(60, u_input), ``_011807_`` (50, u_corr), ``_011806_`` (31, u_corr) and
``_042170_`` (27, u_input). The second class is the scan swap, in which the
19,096 scan flops and the 2 muxes of the reset bypass take 1,392 um2 more
than the cells that synthesis gave. Setup repair after the tree, the scan
enable tree, the clock trees and the hold buffers then add 188 to 359 um2
each.

Clock skew
----------

At the slow corner clk_core's extracted insertion delay (see Clocks) spans
88.0 ps in r14, against the tree's skew bound (see Clocks). The span runs from
the early arrival at the clock pin of u_table_mem to the late arrival at
``u_chol.write_data[0][3]``. ``scripts/clock_spread.tcl`` reads the final
database with the final SPEF and the functional constraints at the slow
corner, groups the clock pins, and writes its tables and a log to the folder
named by ``SPREAD_DIR``. Late and early arrivals carry the 5 % derates of the
constraints.

================================== ====== ========= ========= =========
clk_core clock pins, ps (r14)      Pins   Late min  Late max  Early min
================================== ====== ========= ========= =========
Flops, ungated                      8,516     267.5     293.6     225.6
Flops behind one clock gate         9,672     269.6     302.8     228.3
Clock gates (ICG)                     455     178.8     252.0     153.9
SRAMs                                  17     249.1     278.1     214.8
================================== ====== ========= ========= =========

The span has three parts. The flops themselves lie 35.3 ps apart in their
late arrivals, and 33.7 ps apart without the derates (254.7 to 288.4 ps),
somewhat over the tree's bound. The SRAM clock pins hang one stage
above the leaves (see Clocks), so u_table_mem is clocked 18.4 ps before the
earliest flop. The derates then put that pin's early arrival 34.3 ps before
its late one.

No flop sits behind more than one gate. Gating adds little to the spread
among the flops. Gated flops arrive 3.7 ps later than ungated ones on
average (284.0 against 280.3 ps), and the latest flop, a gated one, comes
9.2 ps after the latest ungated flop. The gates' own clock pins are reached
ahead of every flop. That skew is left on purpose, because the tree builder
balances each gated flop through its gate, and the insertion figure leaves
the gates out. Register groups do not explain the spread either. The units'
mean arrivals lie within 9.0 ps of each other (u_cov 275.6 ps, u_corr
284.6 ps), and flops behind 6, 7, 8 or 9 tree cells differ by less than
4 ps on average. clk_fe's flops lie within 5.0 ps of each other in their
late arrivals.

The pairs below are taken with the launch late and the capture early for
setup, and the reverse for hold. The skew is the part that works against the
path, less the common clock path (CRPR), so a negative skew helps the path.
The timer's pair search covers every launch and capture pair with a path
between them; the flop pairs, the SRAM pairs and the least-slack paths come
from the worst path at each endpoint.

=================== ============================================= ======= ======= ====== ======
Check               Launch to capture                             Launch  Capture Skew   Slack
                                                                  (ps)    (ps)    (ps)   (ps)
=================== ============================================= ======= ======= ====== ======
Setup, timer's pair ``u_corr.phase[0]`` to the enable of          282.1   153.9   117.4  506.3
                    ``clockgate$_215``
Setup, flop pair    ``u_corr.g_lane[1].u_lane.s3_slot[2]`` to     294.4   225.6    58.0  144.8
                    ``u_corr.g_lane[1].u_lane.acc_im[19][31]``
Setup, at an SRAM   ``u_cfg.table_addr[1]`` to u_table_mem        281.9   214.8    56.4  699.8
Setup, least slack  ``u_input.u_stream.stage0[43]`` to            279.4   236.4    32.2   32.6
                    ``u_input.u_stream.re_square[3][22]``
Hold, timer's pair  ``u_corr.fl_pos[1]`` to the enable of         237.4   182.8   -80.2  322.8
                    ``clockgate$_207``
Hold, flop pair     ``u_cov.entry_im_held[3]`` to                 229.5   302.7    56.9   93.7
                    ``u_chol.write_data[0][8]``
Hold, at an SRAM    u_sym_mem4 read to ``u_corr.channel[263]``    222.0   286.9    54.1  131.2
Hold, least slack   ``u_chol.u_scale.u_scale_re.low_part[12]`` to 236.7   275.2    14.1   19.6
                    ``u_chol.u_rsqrt.mantissa[6]``
=================== ============================================= ======= ======= ====== ======

The timer ranks pairs by the size of their skew and counts the clock
uncertainty in, so it reports 152.4 ps for its setup pair and 75.2 ps for
its hold pair. Its hold pair is one in which the skew helps the path, and the
flop pair has the most skew against hold of any pair found at the endpoints.
The pairs with the most skew cost no path its timing. The setup pair ends at
a clock gate's enable, and both it and the hold flop pair keep more slack
than their skew. The path with the least setup slack, however, has about as
much skew against it as the slack that is left.

Revision C0
-----------

C0 keeps the die, core, macro places, pins, rows, taps and power grid of A0
and B0, M9 straps and bumps included; its layout inside them is its own
(``make final-c0``, runs c02 and c03). What differs:

- Placement: the timing-driven placer adds no repair cells of its own
  (``PLACER_REPAIR = 0``); slew, load and setup repair after it add what the
  timing and transition need.
- Spares: 28 groups after global placement, on a 28 um grid at least 6 um
  from an SRAM (Hatvan-TRS specification, Revision C0, Spare cells), with
  their 56 flops stitched into the chains after their nearest clk_core flop.
  The clk_core chains hold 2,601 to 2,609 flops; without the spares they stay
  within one flop of each other.
- Macro clocks: each macro's clock pins are driven by its own ICGx8DC gates,
  and each macro's gates by one BUFx6f on the net that feeds the driver of the
  macro's tap net (the net one stage above the leaves where B0's BUFx16f
  hung), by that driver; the gates stand three quarters of the way from the
  BUFx6f to their pins. Gates straight on the tap nets broke the 60 ps clock
  slew (78.2 ps in run c02), and gates one stage higher without the buffer
  overloaded a trunk net (89.9 ps).
- C0 ends with B0's ECO stage (Revision B0, Flow), which added 14 hold
  buffers to c03.

The cell account of C0's final stage, before the ECO stage, beside that of
A0 (B0 before its ECO stage):

========================================== ================== ==================
Class                                      A0 (r14)           C0 (c03)
                                           cells    um2       cells    um2
========================================== ================== ==================
Synthesized, cell kept                     45,658   5,157.3   38,003   4,378.8
Synthesized, scan swap or reset bypass     19,098   6,964.9   19,097   6,964.8
Synthesized, resized                       3,427    325.0     5,584    585.1
Synthesized, threshold voltage only        9,888    1,152.6   9,831    1,282.5
Synthesized, removed                       -2,506   -231.7    -1,610   -185.5
Repair in or right after global placement  25,590   1,476.5   0        0.0
Repair for slew, load and fanout           157      12.6      13,077   1,401.2
Setup repair                               4,715    358.9     7,002    646.8
Hold buffers                               2,382    188.4     3,908    303.8
Clock tree buffers                         1,016    237.0     981      271.8
SRAM clock buffers (C0: gate feeders)      17       5.5       12       1.7
SRAM input buffers                         842      61.4      842      61.4
Scan enable tree                           1,865    272.0     1,890    275.7
Spare cells                                \-       \-        392      54.3
Port buffers                               215      17.0      252      27.7
Tie cells                                  375      16.4      375      16.4
Cells                                      115,245  16,245.4  101,246  16,271.9
Synthesis netlist                          80,579   12,392.6  74,127   11,901.5
========================================== ================== ==================

Revision C1 keeps every one of these cells; its patch connects 27 of the 392
spare cells (runs/c14.rst), which stay in the spare row of its account.

The 17 macro gates are synthesized cells of C0 (in the first rows). The
recovery took 12,670 buffers out of the placement's repair (25,747 to 13,077
cells) but only 88 um2 of area, since repair after placement buffers the same
weak drivers with larger cells; setup repair then added 2,287 cells more than
A0's and hold repair 1,526 more. In all C0
has 14,000 fewer cells than A0 on 26.5 um2 more, in a netlist 490.1 um2
smaller. The power of the repair, port and scan enable buffers is about B0's
(1.82 mW against 1.76 mW, run c03).

Revision D0
-----------

Revision D0 lays out C1's netlist anew in a die of 208.17 x 138.78 um (498
rows), with the macro places, channels, halos, pins, grid, bumps and spare
groups that the specification gives (Hatvan-TRS specification, Revision D0).
Its trial, density maps, hops and spare distances are in runs/d01.rst, and
its cell account beside C0's, its timing, power and drop beside C1's in
runs/d05.rst. The layout settings are ``d0/floorplan.mk``; every one of them
is off in the other levels, whose databases rebuild byte for byte.

Revision E0
-----------

Revision E0 lays out its own netlist, with the symbol store in three
``fakeram_256x128`` in one row flush south, in D0's die, with the macro places,
pins, grid, bumps, spare groups and clock branches that the specification
gives (Hatvan-TRS specification, Revision E0). Its trial, with both store
arrangements, is runs/e01.rst, and its cell account, timing, power, drop,
wire, density and hops beside D0's are in runs/e05.rst. The layout settings
are ``e0/floorplan.mk``; each of them is off in the other levels, and B0's ECO
stage locks its frozen cells only for E0 (``B0_LOCK_FROZEN``).

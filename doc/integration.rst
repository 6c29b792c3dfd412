Integration notes
=================

Hatvan-TRS is delivered as one flat hard block, ``hatvan_trs``, in ASAP7. The
die is 232.47 x 154.98 um with the core 3.24 um inside it east and west and
2.16 um north and south. Revision A0 is the first tapeout. Revision B0 is an
ECO on A0's routed database that keeps the outline, pins, macros, flops and
clock tree, so both revisions fit the same place in the chip. The figures in
this document are those of release 1.0, whose layouts are those of runs r14
(A0) and b0_r14 (B0) byte for byte. A figure that names no revision is A0's.

Views
-----

``make handoff`` writes A0's views into ``build/handoff/a0/``, and
``make handoff-b0`` writes B0's into ``build/handoff/b0/``. Both take a final
database as it stands and rebuild nothing, so the flow's final stage and a
sign-off run on that database must come first. The target fails when a
database file or a corner's sign-off parasitics are missing, or when the
parasitics are older than the database.

=========================== ========================================================
File                        Contents
=========================== ========================================================
``hatvan_trs.gds``          layout of the final stage, with the four SRAM masters
                            as empty cells (the kit has no SRAM layout)
``hatvan_trs.lef``          abstract with signal pins on M4 and M5 at the edges, VDD
                            and VSS on the M9 straps, and an obstruction over the
                            whole die on every layer that the block uses (M1 to
                            M9)
``hatvan_trs_slow.lib``     timing view at SS, 0.63 V, 100 C
``hatvan_trs_typical.lib``  timing view at TT, 0.70 V, 25 C
``hatvan_trs_fast.lib``     timing view at FF, 0.77 V, 0 C
``hatvan_trs.v``            final netlist without supply pins, and without fill,
                            decap and tap cells
``hatvan_trs_pg.v``         final netlist with VDD and VSS on every instance,
                            fill, decap and taps included, for LVS of the chip
``hatvan_trs_slow.spef``    parasitics of the final layout, one file a corner,
``hatvan_trs_typical.spef`` copied from the sign-off extraction
``hatvan_trs_fast.spef``
``sdc/``                    the mode constraints as the sign-off reads them, under
                            their paths in the repository
=========================== ========================================================

The kit has one set of extraction rules, so the three SPEF files of a
revision are identical (one SHA-256 for A0's three in release 1.0) and the
corners differ only in their cell libraries. No parasitics are extracted for
the hand-off itself.

Each timing view is written in a session of its own with one corner loaded,
from the sign-off parasitics of that corner and the functional constraints
with the ``set_driving_cell`` lines taken out. A view written with several
corners loaded can carry the slow clock-to-output times into the fast view,
and a driving cell on the clock port would be counted into every arc. The
views describe ``func`` only. ``test_mode`` and ``scan_en`` are held at 0 and
have no arcs, and scan shift is left to the ``shift`` constraints. The arcs
include the block's 5 % on-chip variation and the 10 % on the SRAMs, so the
top must not derate the block's cell again. Clock uncertainty is not part of
the views, and the top applies its own. Every port's arcs refer to a single
clock, so the path exceptions between the two clocks, which the view writer
leaves out, touch no arc of the views.

The ``sdc/`` folder keeps the files' relative paths because B0's and the
1 GHz grade's constraints source A0's. The functional mode files of A0 and of
the grade set the ``clk_core`` period and source one shared body,
``constraints/hatvan_trs_func_common.sdc``. That body and the shift file
source ``/opt/signoff/sdc.tcl``, which places
each port budget against the register clock pin nearest the mean clock
arrival. A chip-level tool that lacks that file must replace those
references by delays from the mean arrival given under Clocks.

The make variables below select the databases and constraints. The defaults
are the flow's final stage and the sign-off command's own output folder.

=========================== ===================================================
Variable                    Default
=========================== ===================================================
``HANDOFF_A0_DIR``          ``build/flow/6_final``
``HANDOFF_A0_PARASITICS``   ``build/signoff/hatvan_trs/parasitics``
``HANDOFF_A0_SDC``          A0's five files in ``constraints/``
``HANDOFF_B0_DIR``          ``build/b0/3_final``
``HANDOFF_B0_PARASITICS``   ``build/b0/signoff/parasitics``
``HANDOFF_B0_SDC``          B0's two mode files in ``eco/`` and A0's files
``HANDOFF_G1_DIR``          ``build/g1ghz/eco/3_final``
``HANDOFF_G1_PARASITICS``   ``build/g1ghz/signoff/parasitics``
``HANDOFF_G1_SDC``          the grade's two mode files, the shared body and
                            A0's other files, and B0's shift file
``HANDOFF_C0_DIR``          ``build/c0/eco/3_final``
``HANDOFF_C0_PARASITICS``   ``build/c0/signoff/parasitics``
``HANDOFF_C0_SDC``          B0's two mode files in ``eco/`` and A0's files
=========================== ===================================================

The area in the timing views is not the die's (21,707.6 um2 against
36,028 um2 for A0), so the outline must be taken from the abstract.

The views of release 1.0 were written from the final databases of runs r14
and b0_r14 and their sign-off parasitics, with 3 threads.

=============================== ==================== ====================
View                            A0                   B0
=============================== ==================== ====================
``hatvan_trs.gds``              135 MB               135 MB
``hatvan_trs.lef``              43 kB, 257 pins      43 kB, 257 pins
``hatvan_trs.v``,               14.5 MB, 25.7 MB     14.5 MB, 25.7 MB
``hatvan_trs_pg.v``
timing view, each corner        0.67 to 0.70 MB      0.68 to 0.72 MB
SPEF, each corner               171 MB               171 MB
time to write                   34 s                 31 s
=============================== ==================== ====================

Supplies and power grid
-----------------------

The block has one supply, VDD, and its ground, VSS. Both are pins on M9
straps that run north to south over the whole core height (y = 2.151 to
152.829 um), 2.0 um wide at a 7 um pitch for each rail. The first VSS strap
is centred at x = 5.74 um and the first VDD strap 3.5 um east of it, and each
rail has 32 straps. M8 carries horizontal straps of the same width and pitch,
and M8 and M9 carry no signals. The grid below them is described in
Floorplan, Power grid.

The grid was designed for bumps of 16 um on a 50 um pitch for each rail, the
VSS pattern offset by 25 um in both directions from the VDD pattern and the
whole pattern centred on the die. Each bump feeds the straps of its own rail
under it. With those sources the sign-off read the static drop below against
the specification's limit of 2 %. The drop of the chip's own grid and package
adds to the block's, so the two levels must share the limit.

=========================== ============ ============ ====================
Figure                      VDD          VSS          Run
=========================== ============ ============ ====================
Block drop, A0              1.47 %       1.73 %       r14
Block drop, B0              1.47 %       1.73 %       b0_r14
What the chip may add       0.53 %       0.27 %       r14, b0_r14
=========================== ============ ============ ====================

Revision C0 draws less on average, and its drop is read twice: over the whole
workload run, as for A0 and B0, and over the last filter design, when the
matrix RAMs and the solver run most cycles. The chip's share is taken from
the larger of the two, which is the run's:

=================================== ============ ============ ============
Figure (C0)                         VDD          VSS          Run
=================================== ============ ============ ============
Block drop, whole workload run      0.89 %       0.77 %       c04
Block drop, last filter design      0.86 %       0.74 %       c04
What the chip may add               1.11 %       1.23 %       c04
=================================== ============ ============ ============

C0's grid is B0's and is not thinned, so a chip planned for B0 keeps its
margin whichever revision it carries; the larger share above holds only for a
chip that takes C0 alone.

The sign-off power on the workload is 85.9 mW at the typical corner in both
runs, about 123 mA at 0.70 V. The power and the drop are estimates (see SRAM
models).

Pins
----

Signal pins are 0.024 um wide and 0.084 um deep, at least 0.096 um apart
between neighbours. Pins on the west and east edges are on M4, pins on the
north and south edges on M5. Positions are the pin centres of release 1.0
(run r14), measured along the edge from the south-west corner of the die. The
abstract and the final DEF give the same places, and B0's final DEF has the
same pins.

========= ===== ================================== ===========================
Edge      Layer Ports                              Position (um)
========= ===== ================================== ===========================
west      M4    ``fe_data``, ``fe_last``,           y = 46.188 to 55.596
                ``fe_ready``, ``fe_valid``
east      M4    ``coef_data``, ``coef_last``,       y = 121.836 to 131.052
                ``coef_ready``, ``coef_valid``
north     M5    ``rpt_data``, ``rpt_last``,         x = 165.804 to 172.140
                ``rpt_ready``, ``rpt_valid``
south     M5    ``scan_in``                        x = 83.724 to 84.108 and
                                                   108.780 to 108.972
south     M5    ``test_mode``, ``scan_en``         x = 109.164, 109.260
south     M5    ``clk_fe``, ``clk_core``           x = 118.668, 118.956
south     M5    ``rst_core_n``, ``rst_fe_n``       x = 123.276, 123.372
south     M5    ``scan_out``                       x = 123.756 to 124.428
========= ===== ================================== ===========================

The abstract blocks every layer over the die, so the chip routes to the pins
at the edge and never across the block.

Clocks
------

Both clocks enter at the middle of the south edge and are asynchronous to
each other. Each has its own tree inside the block. The insertion delay from
the clock pin to the register and SRAM clock pins is given below for A0 of
release 1.0 (run r14).

========= ========= ================ ================ ================ ==================
Clock     Period    SS (ps)          TT (ps)          FF (ps)          Clock pins
========= ========= ================ ================ ================ ==================
clk_core  1.111 ns  205.2 to 288.9,  156.8 to 219.3,  129.0 to 180.6,  18,205, 17 of
                    mean 249.4       mean 188.6       mean 154.3       them on SRAMs
clk_fe    2.0345 ns 93.8 to 114.9,   70.5 to 87.3,    57.0 to 71.6,    914
                    mean 104.0       mean 78.4        mean 64.0
========= ========= ================ ================ ================ ==================

The figures come from ``make handoff``, with an ideal edge at the clock pin
and the 5 % derates (early arrival for the lower figure, late for the upper).
The mean is taken midway between early and late arrival. With a BUFx4 driver
at the clock pin, as the block's own constraints assume, the block's clock
check reads 214.8 to 302.8 ps for ``clk_core`` and 108.2 to 132.6 ps for
``clk_fe`` at the slow corner, and its check of B0 reads the same but for
302.9 ps as the latest ``clk_core`` pin. The specification caps the insertion delay at
350 ps at the slow corner, and the chip's neighbours balance their trees
against the same cap. The timing views carry the block's clock tree delays as
well.

The port budgets count from the mean clock arrival at the block's registers,
which the sign-off measures with the same BUFx4 driver. A0 and B0 give the
same figures.

========= ========== ========== ==========
Clock     SS         TT         FF
========= ========== ========== ==========
clk_core  259.6 ps   195.0 ps   159.0 ps
clk_fe    118.8 ps   87.6 ps    70.4 ps
========= ========== ========== ==========

The clock uncertainty in the constraints is 35 ps for setup on ``clk_core``,
60 ps on ``clk_fe`` and 5 ps for hold in A0. B0 takes 10 ps for hold. The
data transition limit is 120 ps in A0 and 90 ps in B0, and 60 ps on every
clock pin in both.

Port budgets
------------

Each budget is the share of the clock period that the neighbour may use
outside the block, counted from the mean clock arrival at the block's
registers. Minimum delays are 0 ps, every input is driven by a
BUFx4_ASAP7_75t_R and every output drives 4 fF.

================================ ========= ============== =====================
Ports                            Clock     Input, output  Mode
================================ ========= ============== =====================
``fe_*``                         clk_fe    915 ps         func
``coef_*``                       clk_core  445 ps         func
``rpt_*``                        clk_core  610 ps         func
``scan_in[0]``, ``scan_out[0]``  clk_fe    50 % of period func
other test ports                 clk_core  50 % of period func
``rst_core_n``, ``rst_fe_n``     own clock 50 % of period func, no hold check
every port                       both      2.5 ns of 10   shift
================================ ========= ============== =====================

Every output is driven by a register, and every ready input reaches one
register stage (Hatvan-TRS specification, Ports and budgets). The resets are
asserted asynchronously and reach only their two-stage synchronizers in
``func``, so the chip needs no timing of them against either clock. Inside the
block the path from each reset pin to its synchronizer is held within half a
period of its clock.

Resets and test pins
--------------------

What each reset does, its minimum length and the behaviour of the ports
after it are specified in Interface, Resets. The test pins are described in
Interface, Test pins. A four-state simulation of the chip must set the block's
``u_fe_cdc.core_ack`` and ``u_fe_cdc.fe_stop`` to known values, since these two
registers of the front-end reset bridge have no unconditional reset and keep
the block's control outputs unknown after reset when they start at X (any of
their four start states works). ``test_mode`` and ``scan_en`` must be held low in
functional use, because the timing views and the ``func`` constraints take
them as 0. Scan shift runs both clocks at 10 ns. The block has 8 chains: chain 0
holds the 910 ``clk_fe`` flops, and chains 1 to 7 hold 2,598 ``clk_core``
flops each (release 1.0). The kit's scan flops have an inverted output only, so
the data inverts at every stage of a chain.

SRAM models
-----------

The kit's SRAM views (fakeram_256x64, fakeregfile_128x64, fakeram7_256x32 and
fakeregfile_32x46) have a typical-corner timing view only, which is read at
every corner with 10 % of derate. The figures below rest on those views and
are estimates.

=================================== =============================================
Figure                              How it depends on the SRAM views
=================================== =============================================
arcs of the slow and fast timing    SRAM delays and their setup and hold times
views through an SRAM               are the typical view's, derated by 10 %
sign-off slack of paths that touch  the same views, as the sign-off notes
an SRAM
workload power (run r14)            42.7 mW is the SRAMs' own power from their
                                    typical views, and 22.8 mW the
                                    specification's assumed SRAM power, which
                                    the sign-off adds to each instance
static drop per rail                fed by that power, 3.75 to 6.77 mW at each
                                    SRAM
hold and slew at the SRAM pins      the SRAM pins' timing checks and
(block's own check)                 capacitances are the typical view's
=================================== =============================================

The SRAMs have no layout, so the GDS holds their masters as empty cells. The
chip's DRC and LVS take them as black boxes with their LEF pins, as the
block's sign-off does.

Speed grade 1 GHz
-----------------

``make handoff-1ghz`` writes the grade's views into ``build/handoff/1ghz/``
from the final database of its ECO stage and its sign-off parasitics, with the
same files as B0's. The grade is a drop-in for B0: the same outline, pins,
M9 supply straps and port budgets (445, 610 and 915 ps), so the chip's
floorplan and constraints need only ``clk_core`` at 1.000 ns. Inside the
outline the layout is the grade's own, with wider M6 straps and M8 straps a
pitch closer, so its views, parasitics and GDS replace B0's whole. The views
of release 1.6's grade (run g06) took 2 s for the abstract and 16 to 21 s for
each timing view, with 3 threads. Clock insertion from the ports, on the
sign-off parasitics:

========= ========= ================ ================ ================
Clock     Period    SS (ps)          TT (ps)          FF (ps)
========= ========= ================ ================ ================
clk_core  1.000 ns  187.8 to 267.5,  144.5 to 201.3,  118.9 to 165.8,
                    mean 227.9       mean 172.7       mean 142.1
clk_fe    2.0345 ns 87.5 to 117.1,   65.1 to 86.9,    52.3 to 70.8,
                    mean 99.8        mean 74.3        mean 60.0
========= ========= ================ ================ ================

The grade draws 96.1 mW on the workload at TT (sign-off estimate, run g06),
72.6 mW of it in the SRAMs, and its static drop is 1.46 % on VDD and 1.72 % on
VSS against the 2 % limit, so the chip's grid has 0.54 % and 0.28 % of the
supply left at the block's pins.

Revision C0
-----------

``make handoff-c0`` writes C0's views into ``build/handoff/c0/`` from the
final database of its ECO stage and its sign-off parasitics, with the same
files as B0's. C0 is a drop-in for B0: the same outline, pins, macro places,
M9 supply straps, bumps and port budgets, and the same constraints, so the
chip's floorplan and constraints stay. Inside the outline the layout is C0's
own, so its views, parasitics and GDS replace B0's whole. The views of run
c03 took 1 s for the abstract and 8 to 9 s for each timing view, with 3
threads.

Power. C0 draws 39.4 mW on the workload at TT (estimate, run c03), 24.6 mW of
it in the SRAMs, 22.8 mW of those the specification's per-macro figures, and
14.8 mW outside them; B0 drew 85.9 mW. About 41 mW of the saving is the
Liberty energy of the macro clock pins, which a compiled memory would not
charge in a deselected cycle, so a chip's power plan should take C0 at about
39 mW with either kind of memory and B0 at 44.8 mW without that energy.

Gated macro clocks. Each macro clock pin is driven by its own clock gate,
opened by the macro's ce, ren or wen, and open in scan shift. The macros are
clocked +20.5 to +37.6 ps ahead of their registers at SS and +8.3 to +21.3 ps
at FF (B0: +4 to +33 and -6 to +18 ps), within the same clock tree and ports,
so the chip sees no new clock, pin or constraint. A chip-level clock or test
tool that models the macros' clocks must see these gates; in shift they are
open as in B0.

Spare cells for a metal-only fix. C0 carries 28 groups, ``spare_g00`` to
``spare_g27``, on a 28 um grid over the rows, each 6 um or more from an SRAM
(the placed coordinates are in the DEF of the final database). Each group
holds a tie-low cell that drives every input of the group (net
``spare_gNN_tie_lo``), two INVx2, a BUFx4, two NAND2x1, two NOR2x1, an
AOI22x1, an OAI22x1, an AO22x1 (with an inverter, a 2:1 multiplexer), an
XOR2x1 and two SDFHx1 scan flops, all RVT. The flops are clocked by clk_core
and stitched into the scan chain of their nearest flop, so a fix that uses one
also changes that chain's order; ``scan_chains.txt`` of the placement lists
them in place. The gates are dont_touch in the flow, so no repair has used
them.

Revision C1
-----------

``make handoff-c1`` writes C1's views into ``build/handoff/c1/`` from its
final database and sign-off parasitics, with the same files as C0's. C1 is C0
changed in metal alone: every cell, the fill, the clock tree, the pins and the
wires and vias from V5 up are C0's, so only the nine masks M1 to M5 and V1 to
V4 are new. The outline, pins, port budgets, constraints and supply grid are
C0's and B0's, so the chip needs no change of floorplan or constraints. The
views of release 1.6's C1 (run c16) took 2 s for the abstract and 15 to 16 s
for each timing view, with 3 threads. Their clock insertion from the ports,
on the sign-off parasitics, is 191.5 to 268.4 ps (mean 234.3 ps) for
``clk_core`` and 81.2 to 114.5 ps (mean 92.3 ps) for ``clk_fe`` at SS, and
115.3 to 167.5 ps and 49.4 to 69.5 ps at FF.

Registers. STATUS gains bit 6, COEF_HELD, and bit 7, REPORT_HELD, and the ID
register's version field reads 2 (Interface, Configuration registers). Both
bits are sticky and clear only with the core reset. Software that reads
STATUS after a stall of the channel estimator's coefficient or report port
learns which neighbour held the block; A0 to C0 read 0 in both bits and
version 1, so the version tells the revisions apart.

Spare cells left. The patch of release 1.6 (run c16, on C0's run c04) uses
29 of C0's 392 spare cells (26 gates and 3 scan flops) in groups 13, 21, 23
and 26, and 363 are left. Group 13 keeps nine gates and both flops, group 21 a
NAND2x1 and a scan flop, group 23 seven gates and a scan flop, group 26 an
XOR2x1 and a scan flop, and the other 24 groups are whole. The flags use the
flops ``spare_g23_flop0`` (COEF_HELD), ``spare_g21_flop0`` (REPORT_HELD) and
``spare_g26_flop0`` (the report port word's burst bit), which stay in their
scan chains in place (runs/c16.rst).

Revision D0
-----------

``make handoff-d0`` writes D0's views into ``build/handoff/d0/`` from the final
database of its ECO stage and its sign-off parasitics, with the same files as
C0's, each timing view in a session of its own with one corner loaded. D0 is
C1's function in a new, smaller footprint: it is not a drop-in for B0, C0 or
C1, and a chip that takes it needs a new place for the block, new pin
positions and its own bumps over it. Registers, cycle counts, clocks, modes,
port budgets (445, 610 and 915 ps) and constraints are C1's, so the chip's
constraints and software stay.
The views of release 1.6's D0 (run d07) took 2 s for the abstract and 14 to
15 s for each timing view, with 3 threads. Their clock insertion from the
ports, on the sign-off parasitics, is 183.3 to 275.5 ps (mean 230.2 ps) for
``clk_core`` and 95.3 to 122.6 ps (mean 107.4 ps) for ``clk_fe`` at SS, and
112.1 to 168.5 ps and 57.2 to 76.3 ps at FF.

Outline. The die is 208.17 x 138.78 um (28,890 um2, 19.8 % less than
36,028 um2), the core 201.69 x 134.46 um (498 rows), with C0's margins. The
M9 supply straps keep C0's width and pitch (2.0 um at 7 um).

Pins. Each group keeps its edge and layer. Positions are pin centres along
the edge from the south-west corner of the die, read from the final DEF of
release 1.6's run d07 (run d06 has the same places):

========= ===== ================================== ===========================
Edge      Layer Ports                              Position (um)
========= ===== ================================== ===========================
west      M4    ``fe_*`` (99)                      y = 47.39 to 89.72
east      M4    ``coef_*`` (67)                    y = 97.07 to 125.58
north     M5    ``rpt_*`` (67)                     x = 144.59 to 173.10
south     M5    ``scan_in`` (8)                    x = 75.04 to 83.68
south     M5    ``scan_en``, ``test_mode``         x = 97.07, 97.50
south     M5    ``clk_fe``, ``clk_core``           x = 100.09, 105.71
south     M5    ``rst_core_n``, ``rst_fe_n``       x = 110.46, 110.89
south     M5    ``scan_out`` (8)                   x = 111.32 to 114.35
========= ===== ================================== ===========================

Against release 1.5's run d05 the report group moved 3.46 um east,
``clk_core`` 2.16 um west, and the resets now stand ahead of ``scan_out``
(d05: ``scan_out`` at 110.46 to 113.48, ``rst_fe_n`` and ``rst_core_n`` at
118.67 and 123.85). The pin placer orders pins within a group by itself: in
d07 ``rpt_last`` stands at the east end of the report group, where C0 and E0
have it at the west end beside ``rpt_valid`` and ``rpt_ready``, and the south
edge's order differs from C0's, whose placer interleaved ``scan_en`` with
``scan_in`` and the resets with ``scan_out``.

Pins stand at least 0.432 um apart (nine M4 or M5 tracks), against 0.096 um in
A0 to C1, so every group is longer than before. The front-end group fills the
band between the symbol-store rows, centred in it.

Bumps and supplies. The grid is fed, as for C0, from 16 um pads on a 50 um
grid for each rail, VSS offset by 25 um in both directions from VDD and the
pattern centred on the die; only pads wholly on the die count, which gives 8
pads a rail (C0: 12). The source points of each pad lie on the M9 straps under
it (``signoff/hatvan_trs_d0.toml``, written by ``make pad-sources-d0``).

Power and drop. D0 draws 39.6 mW on the workload at TT (sign-off estimate,
run d07), 15.0 mW of it outside the SRAMs (C1, run c16: 39.8 and 15.1 mW). Its
static drop is 1.12 % on VDD and 1.32 % on VSS over the whole run against the
2 % limit (C1: 0.89 % and 0.77 %). Over the last filter design
(``make signoff-window-d0``) D0 draws 38.7 mW and drops 1.29 % on VDD and
1.08 % on VSS, so VDD's worst case is the window's, at
``clkbuf_leaf_55_clk_core`` in both. Planned with the larger of each, the
chip's grid and package have 0.71 % on VDD and 0.68 % on VSS of the supply
left at the block's pins, against 1.11 % and 1.23 % in C1.

Spare cells. D0 carries 28 groups of C0's kind, ``spare_g00`` to
``spare_g27``: 25 on a 24.22 um grid over the rows and one at each of the
coefficient port's stream registers (``spare_g25``), the report port's
(``spare_g26``) and the register readback's shadow registers
(``spare_g27``), each within 2.5 um of its cluster's centre (run d05). None is
used.

Revision E0
-----------

``make handoff-e0`` writes E0's views into ``build/handoff/e0/`` from the final
database of its ECO stage and its sign-off parasitics, with the same files as
D0's, each timing view in a session of its own with one corner loaded. E0 is
D0 with the symbol store in three 256x128 macros, in D0's die (208.17 x
138.78 um, 498 rows), with D0's margins, M9 straps, bump grid (8 pads a rail)
and supply points. Registers, cycle counts, clocks, modes, port budgets and
constraints are C1's, and E0 logs equal to C1 at every functional port in
every cycle of C1's bench and E0's added runs, so the chip's constraints and
software stay. E0 is not a drop-in for D0: the front-end pins moved.

Pins. Each group keeps its edge, layer and 0.432 um spacing. The 99
front-end pins stand in the band north of the store, between its halo and the
core's north edge, centred in it. The pin placer also moved the other groups
along their edges against D0's places of run d07, within their shares of the
edges: ``rpt_last`` by 32.0 um (to the west end of its group, as in C0),
``clk_core`` by 5.2 um, the other report pins by up to 4.3 um and the
coefficient and scan-out pins by less than 1 um. Positions are pin centres
along the edge from the south-west corner of the die, read from the final DEF
of release 1.6's run e07:

========= ===== ================================== ===========================
Edge      Layer Ports                              Position (um)
========= ===== ================================== ===========================
west      M4    ``fe_*`` (99)                      y = 90.59 to 132.92
east      M4    ``coef_*`` (67)                    y = 97.50 to 126.01
north     M5    ``rpt_*`` (67)                     x = 140.27 to 168.78
south     M5    ``scan_in`` (8)                    x = 75.04 to 83.68
south     M5    ``scan_en``, ``test_mode``         x = 97.07, 97.50
south     M5    ``clk_fe``, ``clk_core``           x = 100.09, 100.52
south     M5    ``rst_core_n``, ``rst_fe_n``       x = 110.46, 110.89
south     M5    ``scan_out`` (8)                   x = 111.32 to 114.35
========= ===== ================================== ===========================

Memories for the chip's memory test. E0 has nine SRAM instances, three fewer
than A0 to D0:

========================== ==================== ================= ==========
Instance                   Macro                Words x bits      Size (um)
========================== ==================== ================= ==========
``u_sym_mem0.u_ram`` to 2  fakeram_256x128      256 x 128         16.72 x 84.0
``u_acc_mem.u_ram``        fakeregfile_128x64   128 x 64          8.36 x 33.6
``u_hist_mem.u_ram``       fakeregfile_128x64   128 x 64          8.36 x 33.6
``u_coef_mem.u_ram``       fakeregfile_128x64   128 x 64          8.36 x 33.6
``u_table_mem.u_ram``      fakeram7_256x32      256 x 32          8.36 x 42.0
``u_matrix_mem0.u_ram``,   fakeregfile_32x46    32 x 46           6.08 x 16.8
``u_matrix_mem1.u_ram``
========================== ==================== ================= ==========

The 256x128 has no bit mask, and the store writes whole rows. Its power is
the specification's estimate, 5.2 mW an instance (15.6 mW for the store,
against 15 mW for D0's six 256x64).

Power and drop. E0 draws 40.0 mW on the workload at TT (sign-off estimate,
run e07), 15.3 mW of it outside the SRAMs, and its static drop is 0.99 % on
VDD and 0.87 % on VSS against the 2 % limit (D0, run d07: 1.12 % and 1.32 %),
so the chip's grid and package have 1.01 % and 1.13 % of the supply left at
the block's pins. Over the last filter design (``make signoff-window-e0``) E0
draws 39.4 mW and drops 0.98 % and 0.86 %, a little below the run's.

Spare cells. E0 carries D0's 28 groups, ``spare_g00`` to ``spare_g27``, 25 on
a 25.84 um grid over the rows and one at each of the three register clusters, each
within 2.5 um of its cluster's centre (run e05). None is used.

Not provided
------------

The hand-off holds no timing view of scan shift, no power or leakage model,
no UPF, no DEF, no transistor-level netlist and no noise or signal-integrity
view. The abstract carries no antenna data on its pins. Both revisions are
signed off in release 1.0 (run records r14, b0_r14 and release 1.0), and
again with the 1 GHz grade in release 1.1 (release 1.1's record), with
revision C0 in release 1.2 (release 1.2's record), with revision C1 in
release 1.3 (release 1.3's record), with revision D0 in release 1.4
(release 1.4's record) and with revision E0, signed off, in release 1.5
(release 1.5's record); C0, C1 and D0 stay open on their mutant bars
(``signoff/pending``).

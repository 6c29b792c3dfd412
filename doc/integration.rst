Integration notes
=================

Hatvan-TRS is delivered as one flat hard block, ``hatvan_trs``, in ASAP7. The
die is 232.47 x 154.98 um with the core 3.24 um inside it east and west and
2.16 um north and south. Revision A0 is the first tapeout. Revision B0 is an
ECO on A0's routed database that keeps the outline, pins, macros, flops and
clock tree, so both revisions fit the same place in the chip. The figures in
this document come from run r12 of A0. Run r13, the clean rebuild at RTL
freeze, gave the same final DEF byte for byte, and ``make handoff`` on r13
wrote the same views, so they hold for r13 as well.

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

The kit has one set of extraction rules, so the three SPEF files of run r12
are identical and the corners differ only in their cell libraries. No
parasitics are extracted for the hand-off itself.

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

The ``sdc/`` folder keeps the files' relative paths because B0's constraints
source A0's. Both mode files source ``/opt/signoff/sdc.tcl``, which places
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
``HANDOFF_A0_SDC``          the three files in ``constraints/``
``HANDOFF_B0_DIR``          ``build/b0/3_final``
``HANDOFF_B0_PARASITICS``   ``build/b0/signoff/parasitics``
``HANDOFF_B0_SDC``          B0's two mode files in ``eco/`` and A0's files
=========================== ===================================================

The area in the timing views (21,880 um2 in run r12) is that of the block's
cells and SRAMs, not the die's 36,028 um2, so the outline must be taken from
the abstract.

For run r12 the views were written from a copy of its final folder and its
sign-off parasitics in 38 s with 3 threads. The GDS is 137 MB, the abstract
43 kB with 257 pins, each timing view 0.67 to 0.69 MB and each SPEF 174 MB.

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
under it. With those sources the sign-off read a static drop of 1.24 % on VDD
and 1.75 % on VSS (run r12) against the specification's limit of 2 %. The
drop of the chip's own grid and package adds to the block's, so the two
levels must share the limit. With the block as built, the chip may add at
most 0.76 % on VDD and 0.25 % on VSS. The sign-off power on the workload is
86.2 mW at the typical corner, about 123 mA at 0.70 V. It rests on the SRAMs'
typical-only views and is an estimate.

Pins
----

Signal pins are 0.024 um wide and 0.084 um deep, at a pitch of 0.096 um
within each group. Pins on the west and east edges are on M4, pins on the
north and south edges on M5. Positions are the pin centres of run r12,
measured along the edge from the south-west corner of the die. Pins keep
these places in B0.

========= ===== ================================== ===========================
Edge      Layer Ports                              Position (um)
========= ===== ================================== ===========================
west      M4    ``fe_data``, ``fe_last``,           y = 46.188 to 55.596
                ``fe_ready``, ``fe_valid``
east      M4    ``coef_data``, ``coef_last``,       y = 121.836 to 131.148
                ``coef_ready``, ``coef_valid``
north     M5    ``rpt_data``, ``rpt_last``,         x = 157.932 to 166.092
                ``rpt_ready``, ``rpt_valid``
south     M5    ``scan_in``                        x = 83.724 to 84.108 and
                                                   108.780 to 108.972
south     M5    ``test_mode``, ``scan_en``         x = 109.164, 109.260
south     M5    ``clk_fe``, ``clk_core``           x = 118.572, 118.956
south     M5    ``scan_out``                       x = 123.564 to 124.236
south     M5    ``rst_fe_n``, ``rst_core_n``       x = 127.788, 128.460
========= ===== ================================== ===========================

The abstract blocks every layer over the die, so the chip routes to the pins
at the edge and never across the block.

Clocks
------

Both clocks enter at the middle of the south edge and are asynchronous to
each other. Each has its own tree inside the block. The insertion delay from
the clock pin to the register and SRAM clock pins is given below for run r12.

========= ======== ============ ============ ============ =========================
Clock     Period   SS (ps)      TT (ps)      FF (ps)      Clock pins
========= ======== ============ ============ ============ =========================
clk_core  1.111 ns 184 to 276,  140 to 207,  115 to 171,  18,205, 17 of them on
                   mean 239     mean 180     mean 147     SRAMs
clk_fe    2.0345   90 to 110,   68 to 83,    55 to 68,    914
          ns       mean 101     mean 76      mean 62
========= ======== ============ ============ ============ =========================

The figures come from ``make handoff``, with an ideal edge at the clock pin
and the 5 % derates (early arrival for the lower figure, late for the upper). The mean is taken midway between early and late arrival. A BUFx4
driver at the clock pin, as the block's own constraints assume, adds 9 to
15 ps at the slow corner (193 to 287 ps for ``clk_core`` and 102 to 125 ps for
``clk_fe``). The specification caps the insertion delay at 350 ps at the
slow corner, and the chip's neighbours balance their trees against the same
cap. The timing views carry the block's clock tree delays as well.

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
Interface, Test pins. ``test_mode`` and ``scan_en`` must be held low in
functional use, because the timing views and the ``func`` constraints take
them as 0. Scan shift runs both clocks at 10 ns. The block has 8 chains: chain 0
holds the 910 ``clk_fe`` flops, and chains 1 to 7 hold 2,598 ``clk_core``
flops each (run r12). The kit's scan flops have an inverted output only, so
the data inverts at every stage of a chain.

SRAM models
-----------

The kit's SRAM views (fakeram_256x64, fakeregfile_128x64, fakeram7_256x32 and
fakeregfile_32x46) have a typical-corner timing view only, which is read at
every corner with 10 % of derate. The arcs of the block's timing views that
pass through an SRAM are therefore estimates, and so are the block's power
and drop figures. The SRAMs have no layout, so the
GDS holds their masters as empty cells. The chip's DRC and LVS take them as
black boxes with their LEF pins, as the block's sign-off does.

Not provided
------------

The hand-off holds no timing view of scan shift, no power or leakage model,
no UPF, no DEF, no transistor-level netlist and no noise or signal-integrity
view. The abstract carries no antenna data on its pins. A0's views of run r13
are signed off (runs/r13.rst). B0's views were written by ``make handoff-b0``
from B0's final database of run b0_r13 and its sign-off parasitics, and B0 is
signed off too (runs/b0_r13.rst).

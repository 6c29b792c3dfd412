Runs d01 to d05: revision D0's trial in the 498-row outline
==========================================================

Revision D0 lays out C1's synthesized netlist (``build/c1/1_synth``, copied
into ``build/d0/1_synth``) in a core of 498 rows, 201.69 x 134.46 um (die
208.17 x 138.78 um, 28,890 um2), under B0's constraints, with 8 layout threads.
The trial runs the flow through placement, the clock tree, setup and hold
repair at both corners and global route, where it is judged; the route stage
goes on to detailed routing only with no overflow and setup slack of -25 ps or
better after repair on the global routes (2.3 % of the 1,111 ps period), a
gate that ``flow/route.tcl`` holds. Global placement already sees the final
density: every cell is padded by two sites on each side and the density target
is 0.80 (``d0/floorplan.mk``). Each run changed what the one before showed to
be wrong, and nothing else.

=========================================== ========== ========== ========== ========== ==========
Figure                                      d01        d02        d03        d05        C0 (c03)
=========================================== ========== ========== ========== ========== ==========
Cell area at placement (um2)                15,024.7   15,015.5   15,455.3   15,453.0   15,538.5
Utilization at placement                    76.6 %     76.6 %     78.2 %     78.2 %     62.6 %
Setup at placement, SS, ideal clocks (ps)   +24.7      +23.9      +41.7      +62.4      +53.1
Cell area after the tree and repair (um2)   15,533.5   15,589.1   16,112.8   16,112.4   16,092.4
Hold buffers after the tree                 1,729      1,929      1,951      1,991      1,976
Setup at global route, before repair (ps)   +0.1       -0.0       +27.7      +21.9      +35.2
Hold at FF at global route (ps)             +5.4       +2.4       +1.0       +2.1       -0.8
Global route overflow, first / last         8,258 / 0  7,184 / 0  7,776 / 0  7,109 / 0  \-
Global route usage, M2 to M7                29.5 %     29.5 %     29.9 %     29.8 %     23.1 %
Tightest gcell area                         118 %      117 %      118 %      116 %      108 %
Router violations after detailed routing    119        0          0          0          0
Final cell area, after B0's stage (um2)     \-         16,097.5   16,288.4   16,286.6   16,271.9
Final utilization                           \-         80.1 %     80.8 %     80.7 %     64.3 %
Setup SS after B0's stage, flow (ps)        \-         +16.2      +33.8      +23.6      +44.4
Hold FF after B0's stage, flow (ps)         \-         +6.5       +7.7       +8.3       +8.0
=========================================== ========== ========== ========== ========== ==========

C0's column is C0's own flow in its 36,028 um2 outline (release 1.2's stage
reports); its placement includes setup repair, as D0's does. The tightest
gcell area of every D0 run is the mouth of the first symbol-store macro's
channel, at about (20, 38) um, where 0.6 to 0.9 % of the die is above what the
router can fill; global routing ended with no overflow in each run.

d01: the first trial
--------------------

The flow as C0 runs it, with D0's outline, padding and density. Placement put
15,024.7 um2 of cells in the core (76.6 % with the SRAMs and taps), against
C0's 15,538.5: the denser placement shortens the wires, so repair adds less.
Global routing ended with no overflow and 29.5 % of the tracks in use (C0:
23.1 %). Setup was +0.1 ps at SS before repair on the global routes, so the
gate let detailed routing start, and it ended with 119 violations, all on M4
at x = 124.2 um: shorts and spacing between the history RAM's pins and its own
supply pins. The history RAM faces west, and its pin edge fell 18 nm east of
an M5 track; the router's first via on each pin, on that track, and its
patch reach the RAM's M4 supply pins, which start 48 nm inside the edge. In
C0 the same edge lay 2 nm west of a track.

d02: pin edges on the M5 tracks
-------------------------------

Each macro not flush with the core's west edge is moved by up to 24 nm so that
its pin edge lies on an M5 track (``MACRO_PIN_TRACK``, ``flow/macros.tcl``).
Detailed routing ended with 0 violations. The sign-off command on d02's final
layout (a whole run with its own output folder, before the mutant row was
listed) passed 27 checks: setup +22.8 ps, hold +6.4 ps, power 39.99 mW
(15.37 mW outside the SRAMs), static drop 1.02 % on VDD and 1.22 % on VSS.
It failed the mutant bar (25 of 30, C1's draw) and the record check, which
wants a recorded row.

Two faults were read in d02 against the plan:

* The 99 front-end pins stood between y = 46.18 and 55.61 um, packed at the
  south end of the 46.45 um band between the symbol-store rows, where the
  plan places them by the band (review item D0-5).
* The symbol store's read data travelled up to 87.2 um from the south row's
  macros to their first registers, and 84.0 um on to the RB-record queue,
  against the plan's two registered hops of about 75 um (measured by
  ``make hops-d0``).

d03: front-end pins by the band
-------------------------------

Pins keep at least nine M4 tracks (0.432 um) from each other
(``PIN_MIN_DISTANCE``); ten tracks leave 97 places for the 99 pins. The
front-end pins span y = 46.51 to 88.87 um, 91 % of the band, but they still
start at its south end: their centre lies 1.69 um south of the band's.
The spread moved the front-end logic and the lanes: setup at placement rose
to +41.7 ps and the cell area after the tree to 16,112.8 um2, and the final
layout has 16,288.4 um2 of cells, 80.8 % of the core with the SRAMs and taps,
under the 85 % bar. Detailed routing ended with 0 violations. Its final DEF
(cfae06d4fe1d71f853342972f5d883d4) came out alike when built again from a
clean folder.

d04: the store's first registers in the channels (placement only)
-----------------------------------------------------------------

The registers at the symbol-store macros' read pins (384) were placed at the
height of their pins in each macro's channel and held through global
placement (``CHANNEL_REGISTERS``, ``flow/channel_registers.tcl``). The first
hop fell to 2 to 8 um, but the RB-record queue that those registers feed
spans the band between the rows, and the second hop grew to 157 um. The
placer alone gives both hops under 87 um, so the setting stays off
(``D0_CHANNEL_REGISTERS = 0``). The store's read paths have about 700 ps of
slack at SS, so neither arrangement costs timing.

d05: the front-end span centred
-------------------------------

The front-end group's region is narrowed to its own span at nine tracks, plus
1 um at each end, centred in the band (``flow/pins.tcl``). The pins span
y = 47.38 to 89.74 um, 91 % of the band, centred within 0.83 um. Setup at
placement rose to +62.4 ps; after the tree, repair and B0's stage the flow
reads +23.6 ps at SS and +8.3 ps at FF, with 16,286.6 um2 of cells (80.7 %).
Detailed routing ended with 0 violations. d05 is D0 as signed off
(runs/d05.rst).

Hops of the symbol store (d05, placed, ``make hops-d0``)
--------------------------------------------------------

============= ============== ============== ===================
Macro         Hop 1 (um)     Hop 2 (um)     Worst slack (ps)
============= ============== ============== ===================
u_sym_mem0    79.6           44.2           741.8
u_sym_mem1    71.5           56.6           736.5
u_sym_mem2    91.2           81.2           710.9
u_sym_mem3    27.0           64.0           713.8
u_sym_mem4    44.4           55.7           750.9
u_sym_mem5    36.9           77.9           700.0
C0 (c03)      94.8 longest   118.4 longest  666.4
============= ============== ============== ===================

Hop 1 runs from a macro's rd_out pins to the registers that take them, hop 2
from those registers to the next registers on their paths; each figure is
the longest Manhattan distance between the two ends, and the slack is the
placement estimate at SS. One path of u_sym_mem0's second hop ends at a scan
output port and is left out. The south row's first and third macros exceed
the plan's "about 75 um" on hop 1 (79.6 and 91.2 um) and the third on hop 2
(81.2 um); this is listed as a miss of the plan, not of a limit. In d03 the
longest hops were 86.8 and 78.9 um.

Density at placement and after the ECO stage (d05)
--------------------------------------------------

``make density-map-d0`` (``scripts/density_map.py``, 5 um bins of row area
outside the macros; white is empty, red full, blue above 100 %, grey no rows):

.. image:: d05_placed_density.png

.. image:: d05_final_density.png

=========================== =========== ===========
5 um bins (873 with rows)   Placed      Final
=========================== =========== ===========
Cells over row area         75.7 %      79.8 %
Median bin                  77.3 %      81.1 %
Bins above 90 %             18          155
Bins above 100 %            0           2 (100.0 %)
=========================== =========== ===========

The dense bins are the symbol-store channels, which hold the store's read and
write registers and their hold buffers.

Spare groups (d05, ``spare_clusters.tsv`` of the placement stage)
-----------------------------------------------------------------

28 groups: 25 on a grid whose pitch the placement script lowered from 28 um
to 24.22 um until 25 points lay clear of the macros' keep-outs, and one at the
centre of each of three register clusters (``d0/spare_clusters.tcl``):

=================== ======= =============== =========== ====================
Cluster             Flops   Centre (um)     Nearest     Farthest flop from
                                            group       that group
=================== ======= =============== =========== ====================
coefficient port    133     (201.8, 116.3)  2.0 um      10.1 um
report port         134     (160.8, 131.8)  2.5 um      36.4 um
register readback   115     (144.1, 86.7)   2.5 um      14.8 um
=================== ======= =============== =========== ====================

The report port's registers sit beside their 67 pins, which take 35 % of the
north edge, so the cluster itself is about 70 um long.

Drop estimate at placement
--------------------------

``make power-estimate-d0`` runs the workload on the placed netlist with the
sign-off's power model and the 8 bump pads a rail: d03 read 37.87 mW, VDD
0.83 % and VSS 1.14 %, and d05 37.92 mW, 0.88 % and 1.09 %, under the grid's
1.6 % design figure, so routing went ahead. runs/d05.rst sets them beside the
sign-off's.

Rebuilding the runs
-------------------

The runs were built as the settings were added, with 8 layout threads. The
overrides below give each run's settings on the flow of commit cbb6302; d05
was built again from an empty folder and came out alike, the others were not
repeated from that commit. The run table's rows d01 to d04 are typed in from
their stage reports.

======= ==========================================================================
Run     Command
======= ==========================================================================
d01     ``make route-d0 D0_MACRO_PIN_TRACK=0 D0_PIN_MIN_DISTANCE=``
d02     ``make final-d0 D0_PIN_MIN_DISTANCE=``
d03     ``make final-d0`` at commit cbb6302, before the front-end span was centred
d04     ``make place-d0 D0_CHANNEL_REGISTERS=1``
d05     ``make final-d0`` at commit 68bb60e or later
======= ==========================================================================

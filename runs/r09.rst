r09 and r10: slew, removal and the grid over the SRAMs
======================================================

r09 took three fixes from r08. The scan_en tree now has BUFx6f leaves of 12
pins (1,864 buffers in 4 levels, against 963 BUFx4 of 24), and stays
dont_touch. The test_mode nets are repaired with their case analysis lifted
for repair_design alone. The layout stages give the reset pins their shift
timing (``flow/layout_modes.tcl``: no hold exception, input delay 0 at the
mean clock arrival), so hold repair pads the synchronizers' reset pins. The
SRAM grid got M5 straps every 1.08 um over the macros, connected to M4 and
M6.

``--only slack,electrical,power,ir`` on r09 passed slack (45 of 45) and
electrical (13 of 13), with the drop at 2.229 % (VDD) and 2.4563 % (VSS),
still at the register files, at 86.2 mW. Grids were then compared with the
layout tool's solver on the floorplan, with the sign-off power of each SRAM
and 20.7 mW of logic spread by area (it read 2.77 % and 2.43 % where the
sign-off read 2.23 % and 2.46 %):

========================================================= ====== ======
Grid (estimate)                                           VDD    VSS
========================================================= ====== ======
r09: SRAM M5 at 1.08 um                                   2.77 % 2.43 %
SRAM M5 at 0.54 um                                        2.08 % 2.11 %
SRAM M5 0.54, core M6 at 2.7 um                           1.51 % 1.80 %
SRAM M5 0.54, M6 2.7, M7 5.4 um (r10)                     1.42 % 1.54 %
SRAM M5 0.54, M8 and M9 2.0 um at 7 um                    1.86 % 1.82 %
SRAM M5 0.54, M7 5.4, M8 and M9 at 7 um (r11)             1.30 % 1.56 %
========================================================= ====== ======

r10 took the fourth row. It routed with no marker, but the clock slew script
read 74.1 ps at the slow corner (15 pins over 60 ps, at macro clock buffer
inputs, trunk buffer inputs and clock gates): the M6 straps at 2.7 um took
room from the clock trunks on M5 and M6. M6 went back to 5.4 um and M8 and M9
to 7 um instead (r11).

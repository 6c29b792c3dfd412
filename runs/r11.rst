r11: clock slew back under 60 ps, and a whole sign-off that passes
===================================================================

r10's denser M6 straps had taken room from the clock trunks, and the clock
slew script read 74.1 ps. M6 went back to 5.4 um, and M8 and M9 went from
10 um to 7 um instead, with the SRAM M5 straps at 0.54 um and M7 at 5.4 um.
Two more layouts then moved only the SRAM clock buffers, because the slew
script still found one pin over the limit each time:

=============================================== ============================
SRAM clock buffer placed                        Worst clock slew, slow corner
=============================================== ============================
by the SRAM clock pin                           60.6 ps at macro_clock_13/A
by the tapped net's nearest load                61.3 ps at u_sym_mem3.u_ram/clk
halfway between the two (r11)                   56.8 ps at a leaf buffer input
=============================================== ============================

u_sym_mem3 is the farthest from any net one stage above the leaves (67.6 um),
so either end of that wire alone was too slow; halfway splits it into two
wires that each meet the limit.

``signoff run signoff/hatvan_trs.toml --record`` on r11 (commit 4b715e7, with
the front-end crossing's RTL as committed later in 8230568, which the checkout
already held) took 26 minutes and ended SIGNOFF PASS: 28 checks passed, 6 not applicable
(frozen, antenna, rebuilt, levels, faults, record). The mutants check, which
had failed on r08, passed after the testbench's own changes (86.7 %, 26 of 30,
and 90 % in control logic). The drop was 1.2351 % on VDD and 1.75 % on VSS,
both at SRAMs. Its global route, however, ended 4 gcell edges over the
capacity that the layer adjustments leave, though the router found free
tracks on all of them (``tools/logs/route_runs.txt``), so r12 lowered the
adjustments before the final run.

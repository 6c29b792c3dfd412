r08: first whole sign-off
=========================

r08 is the first layout with no router marker (commit 895eb00). The crossing
check had failed on r07's netlist, before any whole run::

  fail reset/rst_core_n: rst_core_n reaches u_chol.u_acc_gate_im_high.u_icg.ENA,
    which is no flip-flop ... and 7037 more

Synthesis builds the test_mode bypass of the core reset synchronizer as an
OA222 with its consensus term, (!test_mode | rst) & (test_mode | sync) &
(rst | sync), so test_mode = 0 does not cut the raw reset off. The floorplan
stage now drops that term (OA222 to OA22, ``flow/reset_bypass.tcl``) on every
such gate behind a reset port; the placed netlist was proved equal to the RTL
afterwards (exit 0), and crossings passed, with the synchronised core reset
listed as a reset crossing into clk_fe.

``signoff run signoff/hatvan_trs.toml --record`` then took 25 minutes and
ended SIGNOFF FAIL, with 24 checks passed and four failed:

======================== ==================================================
Check                    Report line
======================== ==================================================
electrical               slew/func/SS: 6359 pins over; worst _113419_/A1
                         0.2 ns (at most 0.12)
slack                    removal/shift/SS: -0.047179 ns, rst_fe_n to
                         u_fe_reset.stage2$_DFF_PN0_/RESETN
ir                       drop/VDD: 3.3477 % (at most 2) at u_matrix_mem0;
                         drop/VSS: 4.7599 % at u_matrix_mem1
mutants                  all: 80 % (at least 85), 24 of 30 caught
======================== ==================================================

6,117 of the slew misses were scan enable pins behind the BUFx4 leaves of the
scan_en tree, 24 pins each (up to 177 ps), and the rest the inverted
test_mode net, which repair passes by because test_mode is under case
analysis. The removal miss comes from shift mode, in which test_mode takes the
resets past their synchronizers and the reset pins have no hold exception;
the layout was timed in func only, where they have one. The drop was at the
two 32x46 register files on the south edge, each drawing about 5.6 mW in the
sign-off power (their Liberty power plus the specification's figure), through
one or two M5 straps. The surviving mutants are the testbench's and were not
looked at here.

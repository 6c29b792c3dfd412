Own sign-off checks seen to fail
================================

Each check that ``make signoff-checks`` runs was run once on a deliberately
bad input, made from the final layout of r11 or r12, to see it fail with a non-zero exit.
The bad inputs were scratch copies under ``build/route/faults`` and were not
committed. Each good input passed the same check (runs/r12.rst, and for the
four-state run runs/r13.rst).

============================ ============================================ =====================================================
Check                        Bad input                                    Seen
============================ ============================================ =====================================================
starting utilization         floorplan DEF without the top fifth of its   ``start_util FAIL 66.3 % ... target 52 to 53.2 %``,
                             rows                                         exit 1
final utilization            final DEF without the top fifth of its rows  ``final_util FAIL 80.8 % ... at most 70 %``, exit 1
SLVT share, hold-buffer      final DEF with every cell renamed to its     ``slvt_share FAIL ... (100.0 %), at most 32 %`` and
share                        SLVT twin and every buffer and inverter      ``hold_share FAIL 48723 hold buffers ... 18.88 %``,
                             named as a hold buffer                       exit 1
clock-pin slew               final database with the first clk_core tree  ``clock_slew FAIL func slow: ... worst 89.6 ps at
                             buffer made a BUFx2                          clkbuf_1_0_0_clk_core/A, 17 over 60 ps``, exit 1
insertion delay              func constraints with 100 ps of source       ``insertion FAIL func slow clk_core: ... 286.4 to
                             latency on clk_core                          389.8 ps ... at most 350 ps``, exit 1
SRAM input transition        func constraints with 40 fF on the net into  ``macro_slew FAIL ... worst 242.6 ps at
                             u_sym_mem0.u_ram/wd_in[0]                    u_sym_mem0.u_ram/wd_in[0], 1 over 80 ps``, exit 1
SRAM feeders kept RVT        final database with one SRAM input buffer    ``macro_rvt FAIL 3215 cells feed the SRAM pins, 1 of
                             swapped to BUFx2_ASAP7_75t_L                 them not RVT: macro_input34792``, exit 1
SRAM input hold, 10 ps       func constraints with an early cell derate   ``macro_hold FAIL ... worst slack -61.0 ps at
                             of 0.5                                       u_acc_mem.u_ram/raddr_in[5], 842 failing``, exit 1
scan shift                   final netlist with the SI pin of the 101st   ``chain 3: 2598 flops, 32 of 64 bits wrong: FAIL`` and
                             flop of chain 3 tied low                     ``SCAN SHIFT FAIL: 1 chains do not shift``, exit 1
four-state run from X        RTL copy whose report register rpt_valid     ``XPROP FAIL: 19 unknown control outputs in 215
                             lost its reset                               samples``, exit 1
four-state run, four bridge  r12's final netlist with the D input of the  ``XPROP FAIL: 194 unknown control outputs in 215
start states                 crossing's ``out_valid`` register tied to X  samples`` in each run, ``xprop: 0 of 4 start states
                                                                          pass``, exit 1
============================ ============================================ =====================================================

The four-state check, run from all-X, also failed on r12's final netlist
itself (runs/r12.rst), because the reset bridge's acknowledge and stop request
have no unconditional reset. Since then it runs once for each of their four
start states, with every other register at X (doc/verification.rst), and the
second bad input above was taken on that form of the check.

The dont_touch mark on the SRAM input buffers refused the swap at first
(``tools/logs/route_runs.txt``), so the bad database clears the mark first.

Reports added at r14
--------------------

``make cell-account`` fails when an instance of the final database fits no
class or more than one. With the rule for hold-buffer names taken out of a
scratch copy of the script, it listed r13's 2,922 hold buffers as
unclassified and exited 1. On r14 it also stopped at first on a new cell,
``unclassified scan_en_tree_root BUFx12f_ASAP7_75t_R placed``, until the
scan enable tree's rule took the root buffer. ``make clock-spread`` exits 1
when the parasitics are missing, too few clock pins are found, a pair has no
timed path, or the timer's skew report cannot be parsed; it was seen to stop
on a missing SPEF. The SRAM lead that ``make check-clocks`` prints is a note,
not a check, and was corrected at r14 to take the clk_core registers alone
(runs/r14.rst).

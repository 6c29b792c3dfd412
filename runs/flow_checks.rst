Flow checks seen to fail
========================

Each check that the flow makes was run once on a deliberately bad input, on
the netlist of the same day, to see that it stops the flow with a non-zero
exit. The bad inputs were scratch copies under ``build/flow/faults`` and were
not committed.

============================== ================================================ ==========================================
Check                          Bad input                                        Seen
============================== ================================================ ==========================================
Unconstrained endpoint         func SDC without the two ``set_output_delay``   66 open endpoints (the report stream's
                               lines of the report stream                       outputs), then ``the constraints leave
                                                                                endpoints, clocks or loops open``; make
                                                                                exit 2 at the floorplan
Constraint that matches        ``[get_ports coef_redy]`` in place of            synthesis warned that nothing is named
nothing                        ``coef_ready``                                   coef_redy, and the log check stopped the
                                                                                flow after synthesis; make exit 2
Illegal macro placement        ``MACRO_CHANNEL=-10`` (overlapping rows)         the macro placement command refused the
                                                                                overlap; make exit 2
Illegal macro placement        copy of ``flow/macros.tcl`` that moves           ``macro check: u_hist_mem.u_ram overlaps
(own check)                    u_hist_mem onto u_acc_mem after placement        u_acc_mem.u_ram``, stage exit 1
Unconnected supply             copy of ``flow/pdn.tcl`` without the VSS         ``47549 supply pins are not connected``,
                               global connection                                stage exit 1
Floorplan and scan check       placed database with u_sym_mem4 turned to R0     4 failures: orientation, keep-out, chain 6
                               and the SI of one flop cut                       starts at no port, 144 flops outside every
                                                                                chain; exit 1
Equivalence                    placed netlist of r01 with one AND2 cell made    no answer (exit 2), reported as
                               an OR2                                           ``equivalence: FAIL``; make would stop
============================== ================================================ ==========================================

The tools' own lines for these runs are kept with the tool layer, in
``tools/logs/flow_checks.txt``.

Each good input passed the same check in r01. The equivalence fault ended with
no answer rather than a counterexample. Only exit 0 passes, so it fails all
the same, but it shows that a real fault can end as exit 2.

The unconstrained-endpoint check runs on the func constraints at the
floorplan (before the scan swap, whose SI pins are open until stitching) and
after placement, and on the shift constraints against the synthesized
netlist. The log check fails on a constraint or query that matches nothing in
any of these reads.

# Hatvan-TRS

Hatvan-TRS estimates the Doppler spread, mean Doppler shift and delay spread
of a 5G downlink from its tracking reference signal, and designs the Wiener
interpolation filters that the channel estimator uses in high-speed-train
mode. It takes per-RE least-squares estimates of four antennas from the front
end on a 96-bit stream at 491.52 MHz, and sends 96 complex filter taps and a
report after every burst of four TRS symbols, at 900 MHz in ASAP7. The block
is one flat level, `hatvan_trs`, with 12 SRAMs. Revision A0 is the first
tapeout; revision B0 is a hold and slew ECO on A0's routed database
(doc/eco.rst).

![Routed layout of A0, runs r12 and r13 (the same layout)](runs/r12_final.png)

## Status

The RTL is frozen (as of commit 8230568) and the outline is fixed: a core of
225.99 x 150.66 um in a die of 232.47 x 154.98 um, **die_area_um2 = 36,028**
(doc/floorplan.rst).

**Revision A0 is signed off.** `make signoff` rebuilt it from an empty build
folder in run r13 (layout inputs of commit 9554775): the sign-off command gave
**SIGNOFF PASS** (28 checks passed, 6 not applicable; runs/r13_signoff.txt)
and every one of the project's own checks passed (runs/r13.rst). r13's
layout is r12's byte for byte, so r12's figures below stand for it.

**Revision B0** is built by `make b0` from A0's routed database: 96 cells
added and 23 resized (0.10 % of the cells), 224 nets rerouted, no register,
SRAM, clock-tree cell or pin touched. **Revision B0 is signed off** as well:
run b0_r13, made on r13's layout as `make signoff` makes it, gave
**SIGNOFF PASS** with its own configuration (signoff/hatvan_trs_b0.toml,
30 checks passed, 4 not applicable; runs/b0_r13_signoff.txt), and every own
check passed, the team's equivalence job on B0's netlist among them
(runs/b0_r13.rst).

The sign-off command cannot raise B0's two tighter bars (10 ps of hold
uncertainty, 90 ps of data transition) above those of the limits file (signoff/hatvan_trs.limits.toml),
so B0's timing checks judge them through B0's own constraints, and
`make check-targets-b0` stands in for the bars themselves; this stands as the
row `b0_bars` in signoff/pending (a fault of the command, not of the design).

These figures come from runs r12 and r13 (the same layout) for A0 and run
b0_r13 for B0, at commit e7a6769 or earlier as each record states; sign-off
figures are in runs/signoff.csv and the run table is runs/runs.csv.

| Target (specification) | Limit | A0 (r13 = r12) | B0 (b0_r13) | Source |
|---|---|---|---|---|
| clk_core setup, SS 0.63 V 100 C, 5 % OCV, 35 ps uncertainty | 0 ps | +40.4 ps (TT +220.8, FF +274.0) | +40.4 ps | sign-off slack |
| hold, every mode and corner | 0 ps | +8.7 ps (FF) with 5 ps | +5.9 ps (FF) with 10 ps | sign-off slack |
| shift mode setup at 10 ns | 0 ps | +6,541 ps | met | sign-off slack |
| data transition | A0 120 ps, B0 90 ps | met (118.5 ps worst) | 86.3 ps | sign-off electrical, own check (B0) |
| clock-tree slew, every pin, corner and mode | 60 ps | 57.0 ps (SS) | 57.0 ps (SS) | own check |
| insertion delay, slow corner | 350 ps | clk_core 288 ps, clk_fe 126 ps | 288 ps, 126 ps | own check |
| port budgets and port skew | as specified | met | met | sign-off sdc and clocks |
| SLVT share of cells | 32 % | 4.7 % | 4.8 % | own check |
| hold-buffer share of cell area | 8 % | 1.41 % | 1.42 % | own check |
| instances added, resized or moved (B0) | 3 % | | 0.10 % | sign-off frozen and goals |
| static IR drop per rail | 2 % | VDD 1.24 %, VSS 1.75 % | met | sign-off ir |
| starting utilization | 53 % | 53.0 % | 53.0 % (A0's) | own check |
| SRAM input transition, slow corner (DR-11) | 80 ps | 34.3 ps | 34.3 ps | own check |
| SRAM input hold at FF with 10 ps (DR-8) | 0 ps | +7.8 ps | +7.8 ps | own check |
| symbol cycles x LANES (273 RBs, K = 8) | 31,999 | 14,904 x 2 = 29,808 | same RTL | bench workload |
| filter latency | 4,000 cycles | 2,404 cycles | same RTL | bench workload |
| LANES | 2 to 6 | 2 | 2 | bench workload |
| cells (planned about 50,000, ceiling 100,000) | 100,000 | 80,967 synthesized, 116,784 placed | 116,880 placed | sign-off size |
| routing DRC, DRC deck, LVS | 0 | 0, 0 (beyond stock rules), pass | pass | sign-off routing, drc, lvs |
| equivalence to the RTL | proved | pass | pass (unchanged RTL) | sign-off equiv and rtl |
| mutants caught, all / control | 85 % / 70 % | 90 % / 90 % | same RTL | sign-off mutants |
| RTL lines / branches covered | 90 % / 90 % | 97.6 % / 94.6 % | same RTL | sign-off coverage |
| scan shift through every chain | all 8 | all 8 shift | all 8 shift | own check |
| no control output unknown after reset | none | none (4 start states) | none | own check |

The design came out larger than planned. The synthesized logic is 12,418 um2
against the plan's estimate of 7,000 um2, so the 3:2 core at 53 % is
226 x 151 um rather than 190 x 127 um (doc/floorplan.rst). LANES is 2, the
value nearest the planned cell count, because most of the correlator
(accumulators, RE window and RB records) does not scale with the lane count.
Power (86.2 mW at the typical corner on the workload) and drop rest on the
SRAMs' typical-only views and the specification's macro powers, so they are
estimates.

Closed: the specification and interface, the reference model, the full RTL at
LANES 2 to 6 (the correlator's lane-count test), the testbench with twelve runs
and every review finding's case, constraints for both modes, synthesis, the
floorplan, grid, scan, placement, clock trees, routing and GDS, the whole
sign-off of A0 with every own check, RTL freeze and the fixed outline, the B0
ECO script with its own sign-off configuration and checks, the hand-off views
(`make handoff`, `make handoff-b0`; doc/integration.rst) and the note on the
Cholesky loop's timing (doc/loop_timing.rst).

Open: the `b0_bars` row above; the surviving mutants and the bench
gaps listed in doc/verification.rst; the four-state check starts the reset
bridge's two handshake registers in each of their four states instead of X,
because they have no unconditional reset (runs/r13.rst); the crossing unit's
held and duplicates proofs were undecided within an hour in the rerun at
freeze (duplicates had been proved in 59 minutes before; stale, order, aborts
and ready were proved again); the SRAMs' early clock is smaller than the plan's one gate
delay (runs/r12.rst).

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the specification: data flow, units, memories, budgets, clocks, resets, test, floorplan, power, and each unit's section |
| doc/interface.rst | everything seen at the ports and registers |
| doc/design_review.rst | the review findings, their fixes and the tests that cover them |
| doc/verification.rst | the testbench's plan, runs and checks |
| doc/floorplan.rst | the floorplan, grid and scan as built |
| doc/eco.rst | revision B0: targets, what is frozen, the ECO script and its checks |
| doc/integration.rst | the hand-off views, supplies, pins, clocks and port budgets for chip integration |
| doc/loop_timing.rst | the Cholesky column loop's final timing, stage by stage |
| runs/ | the run table (runs.csv) and a record of each decisive run |
| tools/README.rst | the synthesis, layout, simulation and equivalence tools, their versions and which runs each step |

## Building and testing

The project needs the installed tools listed in tools/README.rst, the
OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME`, Verilator, Python 3 with
NumPy and pytest, and the sign-off command `signoff`, which is the project's
sign-off.

The test command is

    make ci

It runs the reference model's tests, the top-level bench in the four-state
simulator, the unit benches, the sign-off command's function checks
(`signoff run signoff/hatvan_trs.toml --only lock,design,bench,mutants,coverage`), and the
flow through detailed placement with its floorplan and scan check, the
equivalence proof of the placed netlist and the early sign-off. It ends with
one line `N passed, N failed`.

`make place` builds the layout through placement. `make signoff` builds
every stage of A0 to GDS from an empty build folder, runs the B0 ECO on it,
and runs the whole sign-off and the project's own checks on both revisions
(`signoff-a0`, `signoff-checks`, `signoff-b0`, `signoff-checks-b0`).
`make handoff` and `make handoff-b0` write the GDS, abstract LEF, Liberty
views, netlists, SPEF and constraints of each revision. Build output goes to
`build/`. The tools that run each step are listed in tools/README.rst.

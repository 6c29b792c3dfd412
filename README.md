# Hatvan-TRS

Hatvan-TRS estimates the Doppler spread, mean Doppler shift and delay spread
of a 5G downlink from its tracking reference signal, and designs the Wiener
interpolation filters that the channel estimator uses in high-speed-train
mode. It takes per-RE least-squares estimates of four antennas from the front
end on a 96-bit stream at 491.52 MHz, and sends 96 complex filter taps and a
report after every burst of four TRS symbols, at 900 MHz in ASAP7. The block
is one flat level, `hatvan_trs`, with 12 SRAMs. Revision A0 is the first
tapeout; revision B0, a hold and slew ECO on A0's routed database, has not
been started.

![Routed layout of run r12](runs/r12_final.png)

## Status

Revision A0 reaches GDS, and the sign-off command gives **SIGNOFF PASS** on
run r12 (28 checks passed, 6 not applicable; excerpt in runs/r12_signoff.txt).
The design is still **not signed off**, because one of the project's own
checks fails: the four-state simulation of the final netlist from X leaves
`rpt_valid`, `rpt_last` and `fe_ready` unknown after reset (signoff/pending,
runs/r12.rst). The cause is the reset scheme of the front-end crossing's
bridge, so the fix is an RTL change followed by a new layout. The RTL is not
frozen yet, and revision B0 has not been started.

The figures below come from run r12 (layout inputs of commit 8c3d9ef, sign-off
with `--record`, figures in runs/signoff.csv) unless another run is named. The
run table is runs/runs.csv.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| clk_core setup, SS 0.63 V 100 C, 5 % OCV, 35 ps uncertainty | 0 ps | +40.4 ps (TT +220.8, FF +274.0) | sign-off slack, r12 |
| hold, every mode and corner, 5 ps uncertainty | 0 ps | +8.7 ps (FF) | sign-off slack, r12 |
| shift mode setup at 10 ns | 0 ps | +6,541 ps | sign-off slack, r12 |
| data transition | 120 ps | met | sign-off electrical, r12 |
| clock-tree slew, every pin, corner and mode | 60 ps | 57.0 ps (SS) | own check, r12 |
| insertion delay, slow corner | 350 ps | clk_core 288 ps, clk_fe 126 ps | own check, r12 |
| port budgets and port skew | as specified | met | sign-off sdc and clocks, r12 |
| SLVT share of cells | 32 % | 4.7 % | own check, r12 |
| hold-buffer share of cell area | 8 % | 1.41 % | own check, r12 |
| static IR drop per rail | 2 % | VDD 1.24 %, VSS 1.75 % | sign-off ir, r12 |
| starting utilization | 53 % | 53.0 % | own check, r12 |
| SRAM input transition, slow corner (DR-11) | 80 ps | 34.3 ps | own check, r12 |
| SRAM input hold at FF with 10 ps (DR-8) | 0 ps | +7.8 ps | own check, r12 |
| symbol cycles x LANES (273 RBs, K = 8) | 31,999 | 14,904 x 2 = 29,808 | bench workload, r12 |
| filter latency | 4,000 cycles | 2,404 cycles | bench workload, r12 |
| LANES | 2 to 6 | 2 | bench workload, r12 |
| cells (planned about 50,000, ceiling 100,000) | 100,000 | 80,967 synthesized, 116,784 placed | sign-off size, r12 |
| routing DRC, DRC deck, LVS | 0 | 0, 0 (beyond stock rules), pass | sign-off routing, drc, lvs, r12 |
| mutants caught, all / control | 85 % / 70 % | 90 % / 90 % | sign-off mutants, r12 |
| RTL lines / branches covered | 90 % / 90 % | 97.6 % / 94.6 % | sign-off coverage, r12 |
| scan shift through every chain | all 8 | all 8 shift | own check, r12 |
| no control output unknown after reset | none | 297 unknown samples | own check, r12, **miss** |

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
floorplan, grid, scan, placement, clock trees, routing, GDS and the whole
sign-off run of A0.

Open: the four-state miss above; RTL freeze and the fixed outline; revision B0
(the hold and slew ECO); the surviving mutants and the bench gaps listed in
doc/verification.rst; the SRAMs' early clock, which is smaller than the plan's
one gate delay (runs/r12.rst).

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the specification: data flow, units, memories, budgets, clocks, resets, test, floorplan, power, and each unit's section |
| doc/interface.rst | everything seen at the ports and registers |
| doc/design_review.rst | the review findings, their fixes and the tests that cover them |
| doc/verification.rst | the testbench's plan, runs and checks |
| doc/floorplan.rst | the floorplan, grid and scan as built |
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
(`signoff run signoff/hatvan_trs.toml --only lock,design,bench,mutants`), and the
flow through detailed placement with its floorplan and scan check, the
equivalence proof of the placed netlist and the early sign-off. It ends with
one line `N passed, N failed`.

`make place` builds the layout through placement, and `make signoff` builds
every stage to GDS and runs the whole sign-off with the project's own checks.
Build output goes to `build/`.

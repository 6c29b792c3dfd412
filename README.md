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

![Routed layout of A0, run r14 (release 1.0)](runs/r14_final.png)

## Release 1.0

Release 1.0 was built from a fresh clone of commit f44570b with an empty build
folder (runs/release_1.0.rst). Its layouts are those of runs r14 and b0_r14
byte for byte, and the figures below come from that build.

- **A0 is signed off:** SIGNOFF PASS with `signoff/hatvan_trs.toml`, both as
  built by `make signoff` and with `--release`, and every own check passed.
- **B0 is signed off:** SIGNOFF PASS with `signoff/hatvan_trs_b0.toml`, which
  includes B0's own limits file, both as built and with `--release`, and
  every own check passed, the equivalence of B0's netlist to the RTL among
  them. B0's sign-off within `make signoff` was stopped by the machine
  running out of memory beside the release runs, and was run again alone on
  the same build.
- The RTL is frozen (as of commit 8230568). The outline is fixed at
  232.47 x 154.98 um (36,028 um2), and both limits files hold it as a goal.

| Target (specification) | Limit | A0 | B0 | Judged by |
|---|---|---|---|---|
| clk_core setup, SS 0.63 V 100 C, 5 % OCV, 35 ps uncertainty | 0 ps | +40.3 ps (TT +202.1, FF +260.8) | +40.3 ps | sign-off slack |
| hold, every mode and corner | 0 ps | +8.2 ps (FF) with 5 ps | +6.4 ps (FF) with 10 ps | sign-off slack |
| shift mode setup at 10 ns | 0 ps | +4,833 ps | +4,833 ps | sign-off slack |
| crossing paths, each class within half its bound | met | met | met | sign-off slack |
| data transition | A0 120 ps, B0 90 ps | 100.3 ps worst | 89.3 ps worst | sign-off electrical |
| clock-tree slew, every pin, corner and mode | 60 ps | 49.0 ps (SS) | 49.0 ps (SS) | own check |
| insertion delay, slow corner | 350 ps | clk_core 303 ps, clk_fe 133 ps | 303 ps, 133 ps | own check |
| port budgets and port skew | as specified | met | met | sign-off sdc and clocks |
| SLVT share of cells | 32 % | 4.9 % | 4.9 % | own check |
| hold-buffer share of cell area | 8 % | 1.16 % | 1.16 % | own check |
| cells added, resized or moved in B0 | 3 % | | 0.02 % | sign-off frozen and goals |
| static IR drop per rail | 2 % | VDD 1.47 %, VSS 1.73 % | 1.73 % | sign-off ir |
| starting utilization | 53 % | 52.9 % | 52.9 % (A0's) | own check |
| die area at RTL freeze | 36,020 to 36,030 um2 | 36,028 um2 | 36,028 um2 | sign-off goals |
| SRAM input transition, slow corner (DR-11) | 80 ps | 34.3 ps | 34.3 ps | own check |
| SRAM input hold at FF with 10 ps (DR-8) | 0 ps | +7.1 ps | +7.4 ps | own check |
| symbol cycles x LANES (273 RBs, K = 8) | 31,999 | 14,904 x 2 = 29,808 | same RTL | bench workload |
| filter latency | 4,000 cycles | 2,404 cycles | same RTL | bench workload |
| LANES | 2 to 6 | 2 | 2 | bench workload |
| cells (planned about 50,000, ceiling 100,000) | 100,000 | 80,579 synthesized, 115,245 placed | 115,272 placed | sign-off size |
| routing DRC, DRC deck, LVS | 0 | 0, 0 beyond stock rules, pass | same | sign-off routing, drc, lvs |
| equivalence to the RTL | proved | pass | pass (unchanged RTL) | sign-off equiv, rtl; own check (B0) |
| mutants caught by the design's bench, all / control | 85 % / 70 % | 90 % / 90 % | same RTL | sign-off mutants (release bars) |
| RTL lines / branches covered | 90 % / 90 % | 97.6 % / 94.6 % | same RTL | sign-off coverage |
| scan shift through every chain | all 8 | all 8 | all 8 | own check |
| no control output unknown after reset | none | none (4 start states) | none | own check |

The transition figures are the B0 script's own reports before and after the
ECO, with A0's extraction; the sign-off command gives only its verdict on
that bar. Power on the workload is 85.9 mW at the typical corner. It and the
drop rest on the SRAMs' typical-only views and the specification's macro
powers, so they are estimates (doc/integration.rst). The design is larger
than planned: the synthesized logic is 12,393 um2 against the plan's
7,000 um2, so the core is 226 x 151 um rather than 190 x 127 um
(doc/floorplan.rst).

## Closed and open

Closed: the specification and interface, the reference model, the full RTL
at LANES 2 to 6, the testbench with twelve runs and every review finding's
case, the crossing constraints by class with their derived bounds, synthesis,
floorplan, grid, scan, placement, clock trees, routing and GDS, the whole
sign-off of A0 and of B0 under its own limits with every own check, the B0
ECO script, the crossing proofs of held and duplicates at the built FIFO
depth, the account of added cells and of clock skew (doc/floorplan.rst), the
hand-off views of both revisions (`make handoff`, `make handoff-b0`) and the
note on the Cholesky loop's timing (doc/loop_timing.rst).

Open:

- Five mutants survive the design's bench (3 of 30 in all logic, 2 of 20 in
  control), and the bench gaps listed in doc/verification.rst stand.
- The lemma-free crossing proofs `held` (depth 2) and `duplicates` (depth 4)
  stay undecided within their hour, so `tests/unit/cdc/run.sh` with the
  proofs fails on them; both checks are proved at depth 8 with lemmas. 3 of
  16 crossing fault copies survived the unit's bench and proofs in their last
  run, which predates the lemmas.
- The four-state check starts the reset bridge's two handshake registers in
  each of their four states instead of X, so it cannot catch a missing reset
  on them (runs/r13.rst).
- The SRAMs lead their clk_core registers by +4 to +33 ps at SS, less than the
  plan's one gate delay; hold at every SRAM input holds (doc/floorplan.rst).

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the specification: data flow, units, memories, budgets, clocks, resets, test, floorplan, power, and each unit's section |
| doc/interface.rst | everything seen at the ports and registers |
| doc/design_review.rst | the review findings, their fixes and the tests that cover them |
| doc/verification.rst | the testbench's plan, runs and checks |
| doc/floorplan.rst | the floorplan, grid, scan, cell account and clock skew as built |
| doc/eco.rst | revision B0: targets, what is frozen, the ECO script and its checks |
| doc/integration.rst | the hand-off views, supplies, pins, clocks and port budgets for chip integration |
| doc/loop_timing.rst | the Cholesky column loop's final timing, stage by stage |
| runs/ | the run table (runs.csv), sign-off figures (signoff.csv) and a record of each decisive run |
| tools/README.rst | the synthesis, layout, simulation and equivalence tools, their versions and which runs each step |

## Building and testing

The project needs the installed tools listed in tools/README.rst, the
OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME`, Verilator, Yosys with
SymbiYosys, Python 3 with NumPy and pytest, and the sign-off command
`signoff`, which is the project's sign-off.

The test command is

    make ci

It runs the reference model's tests, the top-level bench, the unit benches,
the sign-off command's function checks, and the flow through detailed
placement with its floorplan and scan check, the equivalence proof of the
placed netlist and the early sign-off. It ends with one line
`N passed, N failed`.

`make signoff` builds every stage of A0 to GDS from an empty build folder,
runs the B0 ECO on it, and runs the sign-off command and the project's own
checks on both revisions. `make handoff` and `make handoff-b0` then write
each revision's GDS, abstract, timing views, netlists, parasitics and
constraints. Build output goes to `build/`.

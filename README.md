# Hatvan-TRS

Hatvan-TRS estimates the Doppler spread, mean Doppler shift and delay spread
of a 5G downlink from its tracking reference signal, and designs the Wiener
interpolation filters that the channel estimator uses in high-speed-train
mode. It takes per-RE least-squares estimates of four antennas from the front
end on a 96-bit stream at 491.52 MHz, and sends 96 complex filter taps and a
report after every burst of four TRS symbols, at 900 MHz in ASAP7. The block
is one flat level, `hatvan_trs`, with 12 SRAMs. Revision A0 is the first
tapeout; revision B0 is a hold and slew ECO on A0's routed database
(doc/eco.rst). The speed grade `hatvan_trs_1ghz` is the same block with
`clk_core` at 1 GHz, laid out anew from A0's synthesized netlist as a drop-in
for B0 (Hatvan-TRS specification, Speed grade 1 GHz).
Revision C0 (`hatvan_trs_c0`) is a new base of the 900 MHz block with gated
macro clocks, gated registers, recovered placement buffers and spare cells,
a drop-in for B0 at less than half its power (Hatvan-TRS specification,
Revision C0). Revision C1 (`hatvan_trs_c1`) is C0 changed in metal alone,
from C0's spare cells: two sticky stall flags in STATUS and ID version 2
(Hatvan-TRS specification, Revision C1). Revision D0 (`hatvan_trs_d0`) is
C1's function laid out anew in a smaller 3:2 die, 208.17 x 138.78 um
(28,890 um2 against 36,028 um2), with the same pin sides and order: a new
footprint, not a drop-in (Hatvan-TRS specification, Revision D0). Revision
E0 (`hatvan_trs_e0`) is D0 with the symbol store in three 256x128 macros
instead of six 256x64, in D0's die: nine SRAMs, C1's behaviour at every port
in every cycle, the front-end pins moved beside the store (Hatvan-TRS
specification, Revision E0).

![Routed layout of A0, run r19 (release 1.7)](runs/r19_final.png)

![Routed layout of revision C0, run c05 (release 1.7)](runs/c05_final.png)

![Routed layout of revision D0, run d08 (release 1.7)](runs/d08_final.png)

![Routed layout of revision E0, run e09 (release 1.7)](runs/e09_final.png)

![Routed layout of the 1 GHz grade, run g07 (release 1.7)](runs/g07_final.png)

![Revision C1's patch on C0's release 1.7 layout, run c18](runs/c18_patch.png)

## Release 1.7

Each time target uses the TRS symbols whose separations from it and from one
another lie inside the time table, taken nearest first, and its taps are the
Wiener filter of those symbols and 0 at the others (Hatvan-TRS
specification, Covariance builder, Entries). A target that uses other
symbols than the one before it launches a time matrix of its own, at most 8
in a design (a count over every configuration,
`tests/unit/spread/time_systems.sh`). The workload, with one time matrix,
measures 2,404 cycles of filter latency and a design with eight 3,310 cycles,
against 4,000. `tests/repairs` holds `time_filter_interpolation`, which
judges five channels' designs against a floating-point Wiener filter of the
same symbols, and `time_systems_latency`; the cov unit bench checks every
time matrix and launch against the model in 80 cases, and 17 broken copies
of the builder fail it (doc/spec/cov.rst, Verification).

Every level carries the rule, holds its SRAM clock sources to the 5 to 30 ps
lead window at the clock tree stage, and was laid out with 8 layout threads
in a clone of commit 0937131, E0 from its clock tree stage on at b6e6fd0.
The sign-off sessions ran one at a time with `--record`
(runs/release_1.7.rst).

- **A0 and B0 pass the sign-off command:** SIGNOFF PASS (28 passed, run r19)
  in `make signoff-a0` and SIGNOFF PASS (29 passed, run b0_r19) in
  `make signoff-b0`, each with `--record`; every own check passed but the
  four-state check. A0: setup +38.6 ps, hold +10.2 ps, 85.7 mW, starting
  utilization 53.1 %, SRAM lead +14.2 to +28.6 ps at SS. B0 changed 0.03 % of
  A0's cells (26 and 2 added, 1 and 1 resized in its two passes), and its
  worst hold is +5.9 ps with 10 ps of uncertainty.
- **C0 is open on its mutant bar:** SIGNOFF OPEN (27 passed; open: mutants,
  24 of 30 as before) in `make signoff-run-c0 SIGNOFF_ARGS=--record` (run
  c05); every own check passed but the four-state check. Setup +31.8 ps, hold
  +7.5 ps, 39.8 mW and 15.2 mW outside the SRAMs.
- **C1 is open on its mutant bar:** SIGNOFF OPEN (28 passed; open: mutants,
  25 of 30 as before) in `make signoff-run-c1 SIGNOFF_ARGS=--record` (run
  c18, C1's table written anew for C0's c05); its frozen check passed against
  c05 with no cell added, removed, resized or moved, and every own check
  passed but the four-state check, its equivalence chain included. C1's
  table for release 1.6's C0 (run c04) stays as `eco/c1_patch_c04.tcl`,
  outside the build and CI, and runs at commit 0937131, where it is
  `eco/c1_patch.tcl`; the one for run c03 (releases 1.2 to 1.5) stays as
  `eco/c1_patch_c03.tcl` and runs at commit 1430311.
- **D0 is open on its mutant bar:** SIGNOFF OPEN (27 passed; open: mutants,
  25 of 30 as before) in `make signoff-run-d0 SIGNOFF_ARGS=--record` (run
  d08); every own check passed but the four-state check, the SRAM lead +17.5
  to +31.7 ps at SS. Setup +32.9 ps, hold +7.9 ps, 40.4 mW and 15.8 mW
  outside the SRAMs.
- **E0 passes the sign-off command:** SIGNOFF PASS (28 passed, run e09) with
  `--record`, by the command of `make signoff-run-e0` run directly; every own
  check passed but the four-state check, the clock-tree slew 55.4 ps at SS
  with the branch of the solver's reciprocal square root
  and scale stages at the centre of its leaves (Hatvan-TRS specification,
  Revision E0). Setup +66.9 ps, hold +6.4 ps, 39.9 mW and 15.1 mW outside the
  SRAMs.
- **The grade passes the sign-off command:** SIGNOFF PASS (28 passed) in
  `make signoff-run-1ghz SIGNOFF_ARGS=--record` (run g07); every own check
  passed but the four-state check, the SRAM lead +10.8 to +30.8 ps at SS.
  Setup +22.5 ps at 1,000 ps, hold +8.7 ps, 96.7 mW.

- No level is signed off: the four-state check, one of the project's own
  checks, fails on every level (listed), so no level passes the sign-off
  command and every own check.
- README figures: release 1.7, the runs above, from commit 0937131; C1's
  run c18 takes the patch table of commit cab69db, and E0's run e09 the
  clock tree stage of b6e6fd0, its sign-off session at 217ea93. The other
  later commits change documents, records and a comment of the clock tree
  stage (db81ef7, the same cts.def). Figures of the documents that
  rest on layouts (loop timing, power over the last filter
  design, pins, spares, store hops and hand-off) come from release 1.6's
  layouts and were not measured again (Closed and open).

| Target (specification) | Limit | A0 | B0 | 1 GHz grade | C0 | C1 | D0 | E0 | Judged by |
|---|---|---|---|---|---|---|---|---|---|
| sign-off command (run) |  | SIGNOFF PASS (r19) | SIGNOFF PASS (b0_r19) | SIGNOFF PASS (g07) | **SIGNOFF OPEN** (c05) | **SIGNOFF OPEN** (c18) | **SIGNOFF OPEN** (d08) | SIGNOFF PASS (e09) | sign-off |
| clk_core setup, SS 0.63 V 100 C, 5 % OCV, 35 ps uncertainty | 0 ps | +38.6 ps | +38.6 ps | +22.5 ps | +31.8 ps | +31.8 ps | +32.9 ps | +66.9 ps | sign-off slack |
| hold, every mode and corner | 0 ps | +10.2 ps with 5 ps | +5.9 ps with 10 ps | +8.7 ps with 10 ps | +7.5 ps with 10 ps | +7.5 ps with 10 ps | +7.9 ps with 10 ps | +6.4 ps with 10 ps | sign-off slack |
| shift mode setup at 10 ns | 0 ps | +4,785 ps | +4,785 ps | +4,766 ps | +4,824 ps | +4,824 ps | +4,818 ps | +4,815 ps | sign-off slack |
| data transition, SS | A0 120 ps; the others 90 ps | 96.3 ps worst | 83.0 ps worst | 80.0 ps worst | 84.3 ps worst | 84.3 ps worst | 84.5 ps worst | 86.9 ps worst | sign-off electrical |
| clock-tree slew, every pin, corner and mode | 60 ps | 53.3 ps | 53.3 ps | 48.0 ps | 57.6 ps | 57.6 ps | 54.1 ps | 55.4 ps | own check |
| insertion delay, slow corner | 350 ps | clk_core 288.8 ps, clk_fe 129.4 ps | clk_core 288.8 ps, clk_fe 129.4 ps | clk_core 291.4 ps, clk_fe 152.8 ps | clk_core 290.9 ps, clk_fe 145.4 ps | clk_core 290.9 ps, clk_fe 145.4 ps | clk_core 280.3 ps, clk_fe 129.3 ps | clk_core 278.9 ps, clk_fe 216.1 ps | own check |
| macro clock lead, SS / FF | -6 to 43 / -16 to 28 ps | 14.2 to 28.6 / 1.0 to 16.7 ps | 14.2 to 28.6 / 1.0 to 16.7 ps | 10.8 to 30.8 / 0.9 to 18.7 ps | 19.1 to 30.6 / 6.7 to 23.8 ps | 19.2 to 30.7 / 6.7 to 23.9 ps | 17.5 to 31.7 / 6.3 to 25.0 ps | 9.5 to 30.1 / 7.8 to 19.7 ps | own check |
| starting utilization | 53 % (A0, B0); reported elsewhere | 53.1 % | 53.1 % | 53.1 % | 51.6 % | 51.6 % | 64.8 % | 64.5 % | own check |
| final utilization | 70 %; D0 and E0 85 % | 64.4 % | 64.4 % | 68.2 % | 64.1 % | 64.1 % | 80.9 % | 80.0 % | own check |
| SLVT share of cells | 32 % | 4.6 % | 4.6 % | 7.9 % | 6.9 % | 6.9 % | 7.4 % | 5.3 % | own check |
| hold-buffer share of cell area | 8 % | 0.88 % | 0.88 % | 1.56 % | 1.81 % | 1.81 % | 1.82 % | 1.99 % | own check |
| SRAM input transition, SS / hold at FF with 10 ps | 80 ps / 0 ps | 34.5 ps / +10.2 ps | 34.5 ps / +10.2 ps | 34.6 ps / +13.1 ps | 35.7 ps / +11.0 ps | 35.7 ps / +11.0 ps | 37.8 ps / +14.3 ps | 34.6 ps / +15.4 ps | own check |
| static IR drop per rail | 2 % | VDD 1.34 %, VSS 1.75 % | VDD 1.34 %, VSS 1.75 % | VDD 1.36 %, VSS 1.73 % | VDD 0.68 %, VSS 0.76 % | VDD 0.68 %, VSS 0.76 % | VDD 0.93 %, VSS 1.39 % | VDD 0.78 %, VSS 0.66 % | sign-off ir |
| power on the workload, TT (estimate) |  | 85.7 mW | 85.7 mW | 96.7 mW | 39.8 mW | 39.8 mW | 40.4 mW | 39.9 mW | sign-off power |
| power outside the SRAMs, TT | C0 to E0: 18.4 mW | 20.2 mW | 20.2 mW | 24.1 mW | 15.2 mW | 15.2 mW | 15.8 mW | 15.1 mW | sign-off goals |
| cells (ceiling 100,000 synthesized) | 100,000 | 81,585 synthesized, 115,362 placed | 81,585 synthesized, 115,390 placed | 81,585 synthesized, 133,642 placed | 74,756 synthesized, 100,919 placed | 74,720 synthesized, 100,919 placed | 74,720 synthesized, 102,220 placed | 73,882 synthesized, 100,303 placed | sign-off size |
| mutants caught, all / control | 85 % / 70 % | 90 % / 90 % | 90 % / 90 % | 90 % / 90 % | 80 % / 85 % | 83 % / 85 % | 83 % / 85 % | 87 % / 85 % | sign-off mutants |
| RTL lines / branches covered | 90 % / 90 % | 97.7 % / 94.8 % | 97.7 % / 94.8 % | 97.7 % / 94.8 % | 97.7 % / 95.0 % | 98.2 % / 96.0 % | 98.2 % / 96.0 % | 98.0 % / 95.9 % | sign-off coverage |
| filter latency: workload (one time matrix) / eight time matrices | 4,000 cycles | 2,404 / 3,310 cycles | 2,404 / 3,310 cycles (A0's RTL) | 2,403 cycles / not run | 2,404 cycles / not run | 2,404 cycles / not run | 2,404 cycles / not run | 2,404 cycles / not run | bench; repair test |
| symbol cycles x LANES | 31,999 | 14,904 x 2 | 14,904 x 2 | 14,904 x 2 | 14,904 x 2 | 14,904 x 2 | 14,904 x 2 | 14,904 x 2 | bench workload |
| scan shift through every chain | all 8 | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8 | own check |
| no control output unknown after reset | none | **failed (listed)** | **failed (listed)** | **failed (listed)** | **failed (listed)** | **failed (listed)** | **failed (listed)** | **failed (listed)** | own check |

The latency row gives each level's workload run in the sign-off bench (one
time matrix) and the longest run measured, the repair test
`time_systems_latency` with eight time matrices, the most that a design
writes. That run was made on A0's RTL, which B0 shares, at 900 MHz, and not
on the grade's clock or the other levels' RTL, although every level has the
same solver and builder. The grade's period is 1,000 ps.


The sign-off's size check counts the synthesized netlist's cells, buffers and
ties aside. The transition figures are the sign-off command's. Every level's four-state
check fails on the reset bridge's two registers, as listed. Power and drop
rest on the SRAMs' typical-only views and the specification's macro powers,
so they are estimates (doc/integration.rst). The design is larger than
planned: the synthesized logic is about 12,400 um2 against the plan's
7,000 um2, so the core is 226 x 151 um rather than 190 x 127 um
(doc/floorplan.rst).

The grade's layout differs from B0's inside the outline: it was placed and
routed anew at 1,000 ps with the grid's M6 straps widened and its M8 straps a
pitch closer (M9, the supply pins, unchanged), and ends with B0's ECO stage
(runs g01 to g07).

## Closed and open

Closed: the specification and interface, the reference model, the full RTL
at LANES 2 to 6, the testbench with twelve runs and every review finding's
case, the crossing constraints by class with their derived bounds, synthesis,
floorplan, grid, scan, placement, clock trees, routing and GDS, the whole
sign-off of A0 and of B0 under its own limits with every own check, the B0
ECO script, the crossing proofs of held and duplicates at the built FIFO
depth, the account of added cells and of clock skew (doc/floorplan.rst), the
hand-off views of both revisions (`make handoff`, `make handoff-b0`) and the
note on the Cholesky loop's timing (doc/loop_timing.rst). For the 1 GHz
grade: its specification section with the crossing bounds and resolution time
at 1,000 ps, the feasibility trial (the loop closed by threshold voltage and
size, RTL kept), its own configuration, design file, constraints and build,
closure to SIGNOFF PASS with the strengthened grid and B0's ECO stage, the
placement-stage drop estimate with the sign-off's power model, its own checks,
loop table and hand-off views (`make handoff-1ghz`), the crossing proofs and
the unit's bench at its clock ratio (`tests/unit/cdc/run.sh --grade 1ghz`,
10 passed), and unit proofs that all nine array reads that
synthesis flags stay in range (tests/unit/ranges). For revision C0: B0's
power by class and the macro enables on the workload (run c01), the RTL
change under `TRS_C0` (17 macro clock gates, gated correlation accumulators,
gated solver, spread and covariance pipelines), the gate unit test and the
enable probe, its specification section and review rows C0-1 to C0-5, its own
build, layout with spares and without the placer's repair cells, closure under
B0's bars through B0's ECO stage, both power goals (39.4 mW and 14.8 mW
against 46 and 18.4), the drop over the last filter design and the chip's
share, its own checks, hand-off views and loop table, and CI's flow through
placement (runs c01 to c03, release 1.2). For revision C1: its register
fields in the specification and the interface, review rows C1-1 to C1-5, the
model's C1 option, the RTL and bench patches on copies (`make c1-sources`),
the flag steps, the near miss and the check that catches C0's survivor 9 in
C1's bench with six must-fail copies (`tests/c1/run.sh`), the unit benches of
the solver, spread estimator and covariance builder on C0's RTL, the tap
report, the metal-only patch of 27 spare cells with the held-layer routing and
splice, the frozen layers V5 to M9, closure with every other sign-off check
and every own check (run c14), its hand-off views, and its equivalence chain:
the sign-off's equiv of the final netlist against C1's synthesized netlist,
and eqcheck of that netlist against C1's RTL (run c15). For revision D0: its
specification section and review rows D0-1 to D0-5, its design file,
configuration, settings and build from C1's synthesized netlist, the
498-row outline with pin edges on M5 tracks and the front-end pins by the
band, 28 spare groups with one at each of three register clusters, the trial
through global route with density maps, hops and drop estimates (runs d01 to
d05), closure in the goal's outline with every sign-off check but the mutant
bar and every own check (run d05), the floorplan check with D0's figures and
its must-fail copies, hand-off views and loop table, and CI's flow through
placement beside the other levels'. For revision E0: its specification section (memory set, store row map and
write rule by RB class, power estimate, both store arrangements with the
trial's figures and the choice, clock branches and margin) and review rows
E0-1, E0-2 and the lesser points, the RTL of the store in three 256x128
macros with its wrapper and simulation model, the store unit test and the
port-log comparison with C1 on both RTLs and on the final netlist with their
must-fail copies, its design file, configuration, settings and build, the
trial of both arrangements at placement (runs e01 to e05), closure to SIGNOFF
PASS with every own check, the floorplan check with E0's figures and its
must-fail copies, hand-off views and loop table, and CI's flow through
placement beside the other levels'. The flow clean-ups left by release 1.4
(the channel-register option, the equivalence script's reset option, the
spare clusters' centre, the LEF size reader and C1's wire-shape walks) are
done with every earlier DEF unchanged.
The closures above, of releases before 1.6, were judged with a four-state
check that started the reset bridge's two registers in each of their four
states, and their layout figures are those of the runs they name.
For release 1.6: the repairs of the spread estimator's ρt step, of the time
filters whose right-hand sides read past the time table, and of the change
pending bit in a STATUS readback behind a write, in the RTL of every revision,
the model and the unit benches, with one test each that fails on the RTL
before the repairs (tests/repairs, in CI); the four-state check run from X
with no register forced, as required, and listed where it fails; the eight
port behaviours that the specification had left open, stated in the
interface and the specification, fe_ready's recovery bound derived from the
bridge's handshake among them; A0, B0 and E0 laid out again and passing the
sign-off command (runs r16, b0_r16, e07), with A0's SRAM clock taps spread,
B0's and E0's ECO stage run twice and a moved cell put back; the 1 GHz grade
laid out again with its SRAM clock sources chosen by arrival and passing the
sign-off command (run g06); C0, C1 and D0 laid out again and open on their
mutant bars alone (runs c04, c16, d07), with C1's patch table written for
C0's new netlist and D0's SRAM clock sources chosen by arrival; A0, C0 and E0
built again at the later commits to the same final DEFs; E0's final netlist
equal to C1's RTL at the ports in 25 runs; the loop note for every level's
new layout (doc/loop_timing.rst); the hand-off views of C1, D0 and the grade
on their new layouts (doc/integration.rst); the power over the last filter
design of C0, D0 and E0, the power by class of B0 and C0, the cell accounts,
and D0's and E0's store hops and density maps on release 1.6's layouts
(runs/release_1.6.rst); CI's checks in groups side by side. Release 1.7:
the used time positions in the covariance builder, model and RTL of every
revision, with the repair test that fails on release 1.6, the latency case of
eight time matrices, the cov bench's 80 cases and 17 broken copies, the
model tests, the solver's vectors and the conditioning figures; the lead
window on every level; the sign-off of A0 (SIGNOFF PASS, run r19) and B0
(SIGNOFF PASS, b0_r19), of the grade (SIGNOFF PASS, g07) and of E0
(SIGNOFF PASS, e09, with its clock branch at the centre of its leaves and
its final netlist equal to C1's RTL at the ports in 25 runs), and
the sign-off runs of C0, C1 and D0 (SIGNOFF OPEN
on their mutant bars, c05, c18 and d08) on release 1.7's layouts, with every own
check but the four-state check; C1's table for C0's new netlist (runs/c18.rst).

Open:

- C1's table (run c18) reroutes 60 nets, the frozen goal's limit, and reuses
  two of C0's buffers beside the queue entries' flops, whose loads move to
  drivers of the same functions (Hatvan-TRS specification, Revision C1).

- The four-state check fails on every level: from X, the reset bridge's
  `u_fe_cdc.core_ack` and `u_fe_cdc.fe_stop` stay unknown, since each side's
  reset branch chooses by the other's value, and with them `fe_ready`,
  `rpt_valid` and `rpt_last` (297 unknown samples in 215 on A0, 487 on E0).
  The RTL keeps the bridge, whose safety in every reset case rests on the
  crossing proofs; a chip's four-state simulation must set the two registers
  (doc/integration.rst, signoff/pending). So no level is signed off.
- Layout figures of earlier releases in doc/floorplan.rst, doc/integration.rst,
  doc/loop_timing.rst and the specification's revision sections name their
  runs (release 1.6's r16, c04, c16, d07, e07 and g06, and earlier ones) and
  were not measured again on release 1.7's layouts: loop timing, power and
  drop over the last filter design, power by class, pins, spares, store hops,
  density maps and hand-off views.
- The used time positions are taken nearest first, not as the best subset:
  at 627 Hz and code 62, target 10 uses positions 4, 8 and 18 (-23.3 dB) where
  8, 18 and 22 give -25.0 dB (repair test, doc/verification.rst).
- Taps saturate at +-4 where the positions lie close together and the
  targets far from them: at positions 0, 1, 2, 3, TARGET_START 28, code 14
  and the least load, the design's NMSE is +12 dB, 11.8 dB worse than the
  nearest symbol alone, as in release 1.6, since every separation is inside
  the table (doc/spec/cov.rst, Conditioning). No test holds it.
- The latency of eight time matrices is measured in one configuration (3,310
  cycles), not bounded for all; the count of at most 8 is exhaustive.
- The cov bench ran in Verilator for release 1.7, not in the four-state
  simulator, and the broken copies of the builder before the used positions
  were not run again.
- E0's surviving mutants: the bar is met (26 of 30, 17 of 20 in control), but
  survivor 0 of E0's draw (the correlator's `stored_limit` condition
  inverted) has no test; by reasoning it changes nothing while the store's
  reads run ahead of the lanes, which they always do. Two parts of E0's writer
  are never reached by any stimulus found (the delayed 4k + 2 last write, and
  the phase-0 wait for the read of the overwritten pair), and a copy without
  that wait survives every check (doc/verification.rst).
- E0's store hops: the second hop reaches 111.0 um from the first macro
  (`u_sym_mem0`) against the plan's "about 75 um"; the paths keep 670 ps of
  slack or more (`make hops-e0` on run e07's final database, placement
  estimates; run e05 had 113.9 um).
- E0's route stage left one track of global-route overflow on one gcell edge
  before detailed routing, which then ended with no violation; the plan asks
  for no overflow (run e05 of release 1.5). In e09 the first global route
  ends with none, but the incremental route after the stage's repair reports
  an overflow of 113 before its reroute passes and gives no figure after
  them; detailed routing ended with no violation.
- E0's footprint: the pin placer moved the report, clock, coefficient and
  scan-out pins along their edges against D0's places (run e07 against d07:
  `rpt_last` by 32.0 um, `clk_core` by 5.2 um, the others by up to 4.3 um),
  so E0 differs from D0 in more than the front-end pins, which the plan
  asked for alone (doc/integration.rst).
- D0's pin order: the pin placer orders pins within a group by itself. In
  release 1.6's D0 (runs d06, d07) `rpt_last` stands at the east end of the
  report group, where C0 and E0 have it beside `rpt_valid`, and the resets
  stand ahead of `scan_out`; the report group sits 3.46 um east of release
  1.5's d05 (doc/integration.rst). The plan's "same pin sides and order" is
  met by side and group, not pin by pin.
- E0's 256x128 power, 5.2 mW an instance, is an estimate with no basis in the
  kit's Liberty, which gives it the 256x64's access energy.
- CI time: with its checks before the flows in four groups side by side, a
  fresh clone took 21.2 minutes with 0f71a5a's CI and 20.0 minutes at
  a8e9219 on a quiet machine (23 passed, 0 failed), against 33.2 minutes for
  the same steps one after another at 5783214 and the 20 minutes it aims at;
  the unit benches' group, whose range proofs take about six minutes alone,
  sets the groups' time.
- D0's mutant bar: C1's bench on D0's RTL, which is C1's, catches the same 25
  of 30 (83 %, at least 85 %) in runs d06 and d07; the survivors are C1's
  (signoff/pending, runs/d07.rst).
- D0's symbol-store hops: the plan's "about 75 um" is missed on the first hop
  of `u_sym_mem2` (84.3 um) and the second hops of `u_sym_mem4` and
  `u_sym_mem5` (77.8 and 82.1 um); the paths keep 668 ps of slack or more
  (`make hops-d0` on run d07's final database, placement estimates). Holding
  the first registers in the channels made the second hop 157 um (run d04).
- D0's clock-pin slew was 59.9 ps at SS in release 1.6's d07, 0.1 ps under
  the limit; run d08 has 54.1 ps. E0's e09 has 55.4 ps, and its branch
  buffer's input, on the feed net that now reaches the centre of its leaves,
  55.0 ps.
- D0's drop, with 8 bumps a rail: 1.32 % on VSS over the run and 1.29 % on
  VDD over the last filter design leave 0.68 % and 0.71 % of the 2 % limit to
  the chip, against 1.23 % and 1.11 % in C1 (run d07, doc/integration.rst).
- C1's mutant bar: C1's bench catches 25 of C0's 30 drawn mutants (83 %, at
  least 85 %) in release 1.5 (run c14); survivor 9 is caught, and 0, 1, 23, 26
  and 30 remain, none of which a port-level check can catch (signoff/pending).
  Run c16 gives the same 25 of 30.
- C1's COEF_HELD takes the coefficient port's stall, not coef_valid: a set
  that waits for its commit while the channel estimator takes every word as
  it comes does not set it (Hatvan-TRS specification, Revision C1).
- C0's mutant bar: the locked bench catches 24 of 30 over all modules (80 %,
  at least 85 %). The survivors are three of B0's (0, 1, 23), a low
  partial-product bit of lane 0 (9), and two clock-gate changes that change
  nothing at the clock edges (26, 30), whose kinds tests/unit/gates catches;
  the bench is locked for C0 and the sign-off's proofs stop at 20 s
  (signoff/pending, runs/c03.rst; the same 24 in run c04). Three attempts were made on the bar: a
  longer proof budget, which the check does not take; unit tests, which it
  does not count; and an own bench of the top, weighed and not written, since
  it could catch only survivor 9 (25 of 30) and does not count at a release.
- Five mutants survive the design's bench on A0, B0 and the grade (3 of 30 in
  all logic, 2 of 20 in control), and the bench gaps listed in
  doc/verification.rst stand.
- The lemma-free crossing proofs `held` (depth 2) and `duplicates` (depth 4)
  stay undecided within their hour, so `tests/unit/cdc/run.sh` with the
  proofs fails on them; both checks are proved at depth 8 with lemmas. 3 of
  16 crossing fault copies survived the unit's bench and proofs in their last
  run, which predates the lemmas.
- The SRAMs lead their clk_core registers by +13.7 to +33.2 ps at SS in A0
  and B0 (run r16), less than the plan's one gate delay; hold at every SRAM
  input holds (doc/floorplan.rst).
- The grade's drop passed with 0.28 % to spare on VSS in run g06; power and drop rest on
  the SRAMs' typical-only views and are estimates. The placement estimate
  leaves out the clock tree's buffers (about 2.6 mW).
- The grade's setup margin: run g06 signs off at +20.6 ps at 1,000 ps, on the
  scale's partial products in the column loop (doc/loop_timing.rst).
- C0's power and drop rest on the macros' Liberty, which charges every clock
  edge: in run c03, 41 mW of the 46.5 mW saved is that energy. Its drop over the last
  filter design is a static average over 2.57 us; shorter peaks are not
  analysed. The input stream (1.89 mW) and the clk_fe FIFO words (0.43 mW)
  stay ungated.
- C0 leads its macros' clocks by up to +31.3 ps at SS in run c04 (+37.6 ps
  in c03), within the own check's budget. Its recovered placement has about
  20,000 fewer cells than A0 but about the same cell area (doc/floorplan.rst,
  Revision C0).

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the specification: data flow, units, memories, budgets, clocks, resets, test, floorplan, power, and each unit's section |
| doc/interface.rst | everything seen at the ports and registers |
| doc/design_review.rst | the review findings, their fixes and the tests that cover them |
| doc/verification.rst | the testbench's plan, runs and checks |
| doc/floorplan.rst | the floorplan, grid, scan, cell account and clock skew as built |
| doc/eco.rst | revision B0: targets, what is frozen, the ECO script and its checks, its use as the last stage of the 1 GHz grade and of revision C0, and revision C1's metal-only stage beside it |
| doc/integration.rst | the hand-off views, supplies, pins, clocks and port budgets for chip integration |
| doc/loop_timing.rst | the Cholesky column loop's final timing, stage by stage, at 900 MHz, at 1 GHz and in revisions C0 to E0 |
| runs/ | the run table (runs.csv), sign-off figures (signoff.csv) and a record of each decisive run |
| tools/README.rst | the synthesis, layout, simulation and equivalence tools, their versions and which runs each step |

## Building and testing

The project needs the installed tools listed in tools/README.rst, the
OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME`, Verilator, Yosys with
SymbiYosys, Python 3 with NumPy and pytest, and the sign-off command
`signoff`, which is the project's sign-off.

The test command is

    make ci

It runs the reference model's tests, the repair tests (tests/repairs), the
top-level bench on A0's and on revision C0's RTL, C0's enable probe, C1's bench on C1's patched RTL with its
must-fail copies, E0's port logs against C1's on both RTLs with their
must-fail copies, the unit benches (the macro and register gate test and E0's
store test among them) and the array-range proofs, the sign-off command's
function checks for A0 and for C0 and its lock, design and bench checks for
C1, D0 and E0, and, for A0, the 1 GHz grade, C0, D0 and E0, the flow through
detailed placement with its floorplan and scan check, the equivalence proof of
the placed netlist and the early sign-off, and the floorplan checks of D0 and
E0 on bad copies of their settings, which must fail. The checks up to the
flows run in four groups side by side (benches and port checks, unit benches,
and two of sign-off function checks), and the five flows side by side after
them. It ends with one line `N passed, N failed`.

`make signoff` builds every stage of A0 to GDS from an empty build folder,
runs the B0 ECO on it (two passes), and runs the sign-off command and the project's own
checks on both revisions. `make handoff` and `make handoff-b0` then write
each revision's GDS, abstract, timing views, netlists, parasitics and
constraints. `make signoff-1ghz` builds the 1 GHz grade in `build/g1ghz`
from an empty grade folder, from A0's synthesized netlist, through B0's ECO
stage, and runs the sign-off command (`signoff/hatvan_trs_1ghz.toml`) and the
own checks on it; `make handoff-1ghz` and `make loop-timing-1ghz` follow.
`make trial-1ghz` repeats the grade's feasibility trial and
`make power-estimate-1ghz` its drop estimate at placement (about 45 minutes).
`make signoff-c0` builds revision C0 in `build/c0` from an empty folder, from
its own synthesis (`TRS_C0`), through B0's ECO stage, and runs the sign-off
command (`signoff/hatvan_trs_c0.toml`) and the own checks on it;
`make signoff-window-c0` reads its power and drop over the last filter design,
and `make handoff-c0`, `make loop-timing-c0` and `make power-classes-c0`
follow. `make signoff-c1` builds revision C1 in `build/c1` from an empty
folder: its patched sources and reference synthesis, the tap report, the
metal-only patch of C0's final database, the held-layer routing, the splice
and the final views, then the sign-off command (`signoff/hatvan_trs_c1.toml`,
with `[frozen]` on C0's final DEF) and the own checks; it needs C0's build.
`make signoff-frozen-c1`, `make handoff-c1`, `make loop-timing-c1` and
`make patch-picture-c1` follow.
`make signoff-d0` builds revision D0 in `build/d0` from an empty folder, from
C1's synthesized netlist, through B0's ECO stage, and runs the sign-off command
and the own checks; `make signoff-window-d0`, `make handoff-d0` and
`make loop-timing-d0` follow. `make signoff-e0` does the same for revision E0
in `build/e0`, from E0's own synthesis of the sources that `make e0-sources`
writes to `build/e0_sources`; `make signoff-window-e0`, `make handoff-e0`,
`make loop-timing-e0`, `make hops-e0`, `make density-map-e0` and
`make power-estimate-e0` follow, and `tests/e0/netlist.sh` compares E0's final
netlist with C1's RTL at the ports (about 20 minutes).
A sign-off session holds 10 GB and more, and two at once ran out of the
machine's 47 GB in releases 1.2 and 1.6: run them one at a time. Build output
goes to `build/`.

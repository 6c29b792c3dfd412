# Release 1.6 figures

The README's table of release 1.6 (runs r16, b0_r16, g06, c04, c16, d07 and
e07, on the RTL before the used time positions), kept as it stood when
release 1.7 replaced it.

| Target (specification) | Limit | A0 | B0 | 1 GHz grade | C0 | C1 | D0 | E0 | Judged by |
|---|---|---|---|---|---|---|---|---|---|
| clk_core period |  | 1,111 ps | 1,111 ps | 1,000 ps | 1,111 ps | 1,111 ps | 1,111 ps | 1,111 ps |  |
| clk_core setup, SS 0.63 V 100 C, 5 % OCV, 35 ps uncertainty | 0 ps | +32.6 ps | +32.6 ps | +20.6 ps | +32.4 ps | +32.4 ps | +22.1 ps | +64.9 ps | sign-off slack |
| worst stage of the column loop, SS | 0 ps | +32.9 ps | +32.9 ps | +20.2 ps | +35.2 ps | +35.2 ps | +29.1 ps | +64.6 ps | loop timing (doc/loop_timing.rst) |
| hold, every mode and corner | 0 ps | +9.1 ps (FF) with 5 ps | +5.8 ps (FF) with 10 ps | +9.0 ps (FF) with 10 ps | +8.2 ps (FF) with 10 ps | +8.2 ps (FF) with 10 ps | +5.9 ps (FF) with 10 ps | +7.9 ps (FF) with 10 ps | sign-off slack |
| shift mode setup at 10 ns | 0 ps | +4,807 ps | +4,807 ps | +4,808 ps | +4,821 ps | +4,821 ps | +4,814 ps | +4,716 ps | sign-off slack |
| crossing paths, each class within half its bound | met | met | met | met | met | met | met | met | sign-off slack |
| data transition | A0 120 ps; B0, grade, C0, C1, D0 and E0 90 ps | 105.4 ps worst | 87.7 ps worst | 84.4 ps worst | 84.8 ps worst | 84.8 ps worst (C0's pin) | 80.3 ps worst | 84.7 ps worst | sign-off electrical |
| clock-tree slew, every pin, corner and mode | 60 ps | 56.7 ps (SS) | 56.7 ps (SS) | 49.2 ps (SS) | 53.0 ps (SS) | 53.0 ps (SS) | 59.9 ps (SS) | 52.7 ps (SS) | own check |
| insertion delay, slow corner | 350 ps | clk_core 292 ps, clk_fe 133 ps | 292 ps, 133 ps | 279 ps, 131 ps | 284 ps, 130 ps | 284 ps, 130 ps | 290 ps, 142 ps | 284 ps, 219 ps | own check |
| port budgets and port skew | as specified | met | met | met | met | met | met | met | sign-off sdc and clocks |
| SLVT share of cells | 32 % | 6.1 % | 6.1 % | 9.3 % | 8.3 % | 8.3 % | 5.3 % | 6.2 % | own check |
| hold-buffer share of cell area | 8 % | 1.04 % | 1.05 % | 1.32 % | 1.81 % | 1.81 % | 1.84 % | 1.93 % | own check |
| cells added, resized or moved in B0 | 3 % |  | 0.09 % (97 added, 9 resized) |  |  | 0 added, removed, resized or moved (metal only) |  |  | sign-off frozen and goals |
| static IR drop per rail | 2 % | VDD 1.52 %, VSS 1.75 % | VDD 1.52 %, VSS 1.75 % | VDD 1.46 %, VSS 1.72 % | VDD 0.89 %, VSS 0.77 % (run) | VDD 0.89 %, VSS 0.77 % (run) | VDD 1.12 %, VSS 1.32 % (run) | VDD 0.99 %, VSS 0.87 % (run) | sign-off ir |
| power on the workload, TT (estimate) |  | 86.0 mW | 86.0 mW | 96.1 mW | 39.8 mW | 39.8 mW | 39.6 mW | 40.0 mW (SRAMs: 5.2 mW a 256x128, an estimate) | sign-off power |
| power outside the SRAMs (clock, registers, logic), TT | C0: 18.4 mW | 20.5 mW | 20.5 mW |  | 15.1 mW | 15.1 mW | 15.0 mW | 15.3 mW | sign-off goals |
| macro clock lead, SS / FF | B0's span with 10 ps either side | +13.7 to +33.2 / +2.1 to +19.2 ps | +13.6 to +33.3 / +2.1 to +19.2 ps | +11.6 to +29.9 / +0.2 to +16.2 ps | +15.6 to +31.3 / +7.9 to +20.5 ps | same as C0 | +15.5 to +34.8 / +11.0 to +23.1 ps | +3.9 to +22.7 / +6.4 to +14.7 ps | own check |
| macro clock gates' clock-gating setup (SS) / hold (FF, 10 ps) | 0 ps |  |  |  | +730.0 / +66.6 ps | same as C0 | +686.9 / +74.2 ps | +740.5 / +72.7 ps | own check |
| starting utilization | 53 % (A0, B0); the outline (grade, C0); reported (D0, E0) | 53.1 % | 53.1 % (A0's) | 53.1 %, same netlist | 51.6 %, the outline is the bar | C0's placement | 64.7 %, reported | 64.4 %, reported | own check |
| final utilization | 70 %; D0 and E0 85 % | 64.7 % | 64.8 % | 67.9 % | 62.8 % | 62.8 % | 82.1 % | 80.0 % | own check |
| die area at RTL freeze | 36,020 to 36,030 um2; D0 and E0 at most 29,000 um2 | 36,028 um2 | 36,028 um2 | 36,028 um2 | 36,028 um2 | 36,028 um2 | 28,890 um2 | 28,890 um2 | sign-off goals |
| SRAM input transition, slow corner (DR-11) | 80 ps | 34.1 ps | 34.1 ps | 34.2 ps | 34.4 ps | 34.4 ps | 35.3 ps | 34.7 ps | own check |
| SRAM input hold at FF with 10 ps (DR-8) | 0 ps | +10.0 ps | +10.0 ps | +13.3 ps | +14.7 ps | +14.7 ps | +14.9 ps | +12.5 ps | own check |
| symbol cycles x LANES (273 RBs, K = 8) | 31,999 | 14,904 x 2 = 29,808 | same RTL | 29,808 | 29,808 | 29,808 | 29,808 | 29,808 | bench workload |
| filter latency | 4,000 cycles | 2,404 cycles | same RTL | 2,403 cycles | 2,404 cycles | 2,404 cycles | 2,404 cycles | 2,404 cycles | bench workload |
| LANES | 2 to 6 | 2 | 2 | 2 | 2 | 2 | 2 | 2 | bench workload |
| cells (planned about 50,000, ceiling 100,000) | 100,000 | 81,235 synthesized, 116,764 placed | 116,861 placed | 81,235 synthesized (A0's), 132,645 placed | 74,531 synthesized, 96,184 placed | 74,278 synthesized (reference), 96,184 placed | 74,278 synthesized (C1's), 116,819 placed | 73,825 synthesized, 100,701 placed | sign-off size |
| routing DRC, DRC deck, LVS | 0 | 0, 0 beyond stock rules, pass | same | same | same | same | same | same | sign-off routing, drc, lvs |
| equivalence to the RTL | proved | pass | pass, own eqcheck pass | sign-off pass, own eqcheck pass | pass (C0's RTL), own eqcheck pass | sign-off equiv against C1's synthesized netlist, own eqcheck of that netlist against C1's RTL: pass | sign-off pass (C1's RTL), own eqcheck pass | sign-off pass, own eqcheck pass; port logs equal to C1's | sign-off equiv, rtl; own check |
| mutants caught by the design's bench, all / control | 85 % / 70 % | 90 % / 90 % | same RTL | 90 % / 90 % | **80 % / 85 %, all open (signoff/pending)** | **83 % / 85 %, all open (signoff/pending)** | **83 % / 85 %, all open (signoff/pending)** | 87 % / 85 % | sign-off mutants (release bars) |
| RTL lines / branches covered | 90 % / 90 % | 97.6 % / 94.7 % | same RTL | 97.6 % / 94.7 % | 97.6 % / 94.9 % | 98.1 % / 95.9 % | 98.1 % / 95.8 % | 97.9 % / 95.8 % | sign-off coverage |
| scan shift through every chain | all 8 | all 8 | all 8 | all 8 | all 8, 56 spare flops in | all 8, the 3 flag flops in their chains | all 8 | all 8 | own check |
| no control output unknown after reset | none | **failed (listed)** | **failed (listed)** | **failed (listed)** | **failed (listed)** | **failed (listed)** | **failed (listed)** | **failed (listed)** | own check |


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
(runs g01 to g06).

# revision D0: C1's function laid out anew in a smaller 3:2 outline (498 rows, 28,890 um2 of
# die), from C1's synthesized netlist (C1's RTL copies, TRS_C0), under revision B0's constraints,
# with the flow's stages in its own build folder and B0's ECO stage as its last stage
.PHONY: synth-d0 floorplan-d0 place-d0 cts-d0 route-d0 final-d0 check-floorplan-d0 check-floorplan-final-d0 \
  flow-ci-d0 early-d0 equivalence-d0 pad-sources-d0 power-estimate-d0 signoff-run-d0 signoff-window-d0 \
  signoff-checks-d0 signoff-d0 record-d0 record-final-d0 cell-account-d0 clock-spread-d0 final-picture-d0 \
  density-map-d0 hops-d0 clean-d0

d0_default_goal := $(.DEFAULT_GOAL)

# D0's layout settings; a copy may be named instead, as the floorplan check's must-fail runs do
D0_SETTINGS = d0/floorplan.mk
include $(D0_SETTINGS)

D0 = build/d0
D0_ECO = $(D0)/eco
D0_FINAL_DIR = $(D0_ECO)/3_final

# the flow's targets in D0's folder: C1's synthesized netlist, C0's constraints (B0's), D0's
# outline and placement settings, its sign-off configuration for the early check and the estimates
D0_MAKE = $(MAKE) --no-print-directory BUILD=$(D0) RTL_DEFINES=TRS_C0 RTL_FILES="$(C1_RTL_FILES)" \
  SYNTH_FROM=$(C1)/1_synth SYNTH_SDC=$(SDC_FUNC) SDC_FUNC=$(C0_SDC_FUNC) SDC_SHIFT=$(C0_SDC_SHIFT) \
  SDC_FILES="$(C0_SDC_FILES)" SIGNOFF_CONFIG=$(DESIGN_NAME)_d0 AREA_OUTLINE=1 FLOORPLAN_FIGURES=d0 $(D0_LAYOUT)

# B0's ECO stage on D0's routed database, and B0's own checks on its result
D0_ECO_MAKE = $(MAKE) --no-print-directory B0=$(D0_ECO) B0_PASSES=1 A0_DIR=$(D0)/6_final A0_SYNTH=$(D0)/1_synth/$(DESIGN_NAME).v \
  A0_FLOORPLAN_DEF=$(D0)/2_floorplan/floorplan.def A0_CHAINS=$(D0)/3_place/scan_chains.txt \
  B0_SDC_FUNC=$(C0_SDC_FUNC) B0_SDC_SHIFT=$(C0_SDC_SHIFT) SDC_FILES="$(C0_SDC_FILES)" RTL_DEFINES=TRS_C0 \
  RTL_FILES="$(C1_RTL_FILES)" AREA_OUTLINE=1 XPROP_KNOWN="$(D0_FLAG_FLOPS)" $(D0_LAYOUT)

# C1's flag registers and the port word's burst bit, which the four-state check wants known
# after reset; in D0 they are ordinary flops of the synthesized netlist
D0_FLAG_FLOPS = u_coef.coef_held* u_report.report_held* u_report.port_burst*

synth-d0: synth-c1
	$(D0_MAKE) synth

floorplan-d0 place-d0 cts-d0 route-d0: synth-d0
	$(D0_MAKE) $(@:-d0=)

final-d0: synth-d0
	$(D0_MAKE) final
	$(D0_ECO_MAKE) b0

# the floorplan check with D0's own figures on the placed layout, and on the final one
check-floorplan-d0: place-d0
	$(D0_MAKE) check-floorplan

check-floorplan-final-d0: final-d0
	mkdir -p $(D0_FINAL_DIR)/checks
	CHECK_DB=$(D0_FINAL_DIR)/final.odb SIZING=$(D0)/2_floorplan/sizing.tcl FLOORPLAN_FIGURES=d0 AREA_OUTLINE=1 \
	  MACRO_HALO=$(D0_MACRO_HALO) MACRO_CHANNEL=$(D0_MACRO_CHANNEL) FINAL_UTILIZATION=$(D0_FINAL_UTILIZATION) \
	  $(PLACE_ROUTE) scripts/check_floorplan.tcl 2>&1 | tee $(D0_FINAL_DIR)/checks/check_floorplan.log

# placement with its floorplan and scan check, the placed netlist's equivalence and the early sign-off
flow-ci-d0: synth-d0
	$(D0_MAKE) flow-ci

early-d0 equivalence-d0 pad-sources-d0 power-estimate-d0: synth-d0
	$(D0_MAKE) $(@:-d0=)

# the sign-off command on D0, in its own output folder; a partial or failing verdict fails
signoff-run-d0: final-d0
	signoff run signoff/$(DESIGN_NAME)_d0.toml --out $(D0)/signoff $(SIGNOFF_ARGS) 2>&1 | tee $(D0)/signoff.log
	grep -qE '^SIGNOFF (PASS|OPEN) ' $(D0)/signoff.log

# power and drop over the window of the last filter design, as for C0
signoff-window-d0: final-d0
	signoff run signoff/$(DESIGN_NAME)_d0_window.toml --only power,ir --out $(D0)/window 2>&1 | tee $(D0)/window.log
	grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL) ' $(D0)/window.log

# the project's own checks on D0's final layout: B0's, the floorplan check on the final
# database, and the final netlist's equivalence against C1's RTL
signoff-checks-d0: final-d0
	failed=""; $(D0_ECO_MAKE) signoff-checks-b0 || failed="$$failed signoff-checks-b0"; \
	  $(MAKE) --no-print-directory check-floorplan-final-d0 || failed="$$failed check-floorplan-final-d0"; \
	  if [ -n "$$failed" ]; then echo "own checks of $(D0) failed:$$failed"; exit 1; fi; echo "own checks of $(D0): all passed"

# from an empty D0 folder: the layout, the sign-off command and the own checks, each run
# whatever the others give
signoff-d0:
	$(MAKE) clean-d0
	$(MAKE) final-d0
	status=0; $(MAKE) signoff-run-d0 || status=1; $(MAKE) signoff-checks-d0 || status=1; exit $$status

# one row of runs/runs.csv from D0's placed (record-d0) or routed stage (RUN=id)
record-d0:
	$(D0_MAKE) record RUN=$(RUN)

record-final-d0:
	$(D0_MAKE) record-final RUN=$(RUN)

cell-account-d0 clock-spread-d0:
	$(D0_MAKE) $(@:-d0=)

# the routed layout with the supply nets hidden, and a copy at the scale of C1's 640 pixel
# picture of its 232.47 um die: 573 pixels for D0's 208.17 um
final-picture-d0: final-d0
	IMAGE_DEF=$(D0_FINAL_DIR)/final.def IMAGE_PNG=$(abspath $(D0_FINAL_DIR))/final.png IMAGE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl > $(D0_FINAL_DIR)/picture.log 2>&1
	convert $(D0_FINAL_DIR)/final.png -resize 573x -colors 64 $(D0_FINAL_DIR)/final_small.png

clean-d0:
	rm -rf $(D0)

.DEFAULT_GOAL := $(d0_default_goal)

# the symbol store's two registered hops on D0's placed layout (HOPS_DB for another database)
HOPS_DB = $(D0)/3_place/placed.odb
hops-d0: place-d0
	HOPS_DB=$(HOPS_DB) HOPS_OUT=$(D0)/hops.tsv SDC_FUNC=$(C0_SDC_FUNC) $(PLACE_ROUTE) d0/hops.tcl 2>&1 | tee $(D0)/hops.log
	$(LOG_CHECK) $(D0)/hops.log
	cat $(D0)/hops.tsv

# placement density maps of D0's placed and final layouts, 5 um bins (scripts/density_map.py)
density-map-d0:
	mkdir -p $(D0)/maps
	python3 scripts/density_map.py $(D0)/3_place/placed.def $(D0)/maps/placed.ppm 5 $(LEF_FILES) | tee $(D0)/maps/placed.txt
	convert $(D0)/maps/placed.ppm $(D0)/maps/placed_density.png
	python3 scripts/density_map.py $(D0_FINAL_DIR)/final.def $(D0)/maps/final.ppm 5 $(LEF_FILES) | tee $(D0)/maps/final.txt
	convert $(D0)/maps/final.ppm $(D0)/maps/final_density.png

# speed grade 1 GHz: clk_core at 1.000 ns under revision B0's bars, laid out in its own build
# folder from release 1.0's synthesized netlist, with the flow's stages and its own constraints
.PHONY: place-1ghz final-1ghz flow-ci-1ghz early-1ghz trial-1ghz signoff-1ghz signoff-run-1ghz \
  signoff-checks-1ghz equivalence-1ghz record-final-1ghz power-estimate-1ghz cell-account-1ghz clock-spread-1ghz final-picture-1ghz clean-1ghz

grade_default_goal := $(.DEFAULT_GOAL)

G1 = build/g1ghz
G1_SDC_FUNC = constraints/hatvan_trs_1ghz_func.sdc
G1_SDC_SHIFT = constraints/hatvan_trs_1ghz_shift.sdc
G1_SDC_FILES = $(G1_SDC_FUNC) $(G1_SDC_SHIFT) constraints/hatvan_trs_func_common.sdc constraints/hatvan_trs_electrical.sdc \
  constraints/hatvan_trs_crossings.sdc eco/$(DESIGN_NAME)_b0_shift.sdc

# the last violations are fixed on the routed database by the ECO stage of revision B0, run
# under the grade's constraints; its final database is the one signed off and handed off
G1_ECO = $(G1)/eco
G1_FINAL_DIR = $(G1_ECO)/3_final

# release 1.0's synthesized netlist, built by A0's own synthesis stage
G1_SYNTH_FROM = build/flow/1_synth

# the grade draws about a ninth more current: M6 straps at the layer's widest width, which
# costs about a tenth of M6's tracks, and M8 straps, which carry no signals, a pitch closer
G1_GRID = M6_STRAP_WIDTH=0.544 M8_STRAP_SPACING=1.0 M8_STRAP_PITCH=6

# the flow's targets in the grade's folder
G1_MAKE = $(MAKE) --no-print-directory BUILD=$(G1) SDC_FUNC=$(G1_SDC_FUNC) SDC_SHIFT=$(G1_SDC_SHIFT) \
  SDC_FILES="$(G1_SDC_FILES)" SYNTH_FROM=$(G1_SYNTH_FROM) SIGNOFF_CONFIG=$(DESIGN_NAME)_1ghz $(G1_GRID)

# the ECO's targets on the grade's routed layout
G1_ECO_MAKE = $(MAKE) --no-print-directory B0=$(G1_ECO) B0_PASSES=1 A0_DIR=$(G1)/6_final A0_SYNTH=$(G1)/1_synth/$(DESIGN_NAME).v \
  A0_FLOORPLAN_DEF=$(G1)/2_floorplan/floorplan.def A0_CHAINS=$(G1)/3_place/scan_chains.txt \
  B0_SDC_FUNC=$(G1_SDC_FUNC) B0_SDC_SHIFT=$(G1_SDC_SHIFT) SDC_FILES="$(G1_SDC_FILES)"

place-1ghz: synth
	$(G1_MAKE) place

final-1ghz: synth
	$(G1_MAKE) final
	$(G1_ECO_MAKE) b0

# placement with its floorplan and scan check, the placed netlist's equivalence and the early sign-off
flow-ci-1ghz: synth
	$(G1_MAKE) flow-ci

early-1ghz: synth
	$(G1_MAKE) early

# the sign-off command on the grade, in its own output folder; a partial or failing verdict fails
signoff-run-1ghz: final-1ghz
	signoff run signoff/$(DESIGN_NAME)_1ghz.toml --out $(G1)/signoff $(SIGNOFF_ARGS) 2>&1 | tee $(G1)/signoff.log
	grep -qE '^SIGNOFF (PASS|OPEN) ' $(G1)/signoff.log

# the project's own checks on the grade's final layout
signoff-checks-1ghz: final-1ghz
	$(G1_ECO_MAKE) signoff-checks-b0

# from an empty grade folder: the layout, the sign-off command and the own checks, each run
# whatever the others give
signoff-1ghz:
	$(MAKE) clean-1ghz
	$(MAKE) final-1ghz
	status=0; $(MAKE) signoff-run-1ghz || status=1; $(MAKE) signoff-checks-1ghz || status=1; exit $$status

# static drop at placement with the sign-off's power model at 1.000 ns
power-estimate-1ghz: synth
	$(G1_MAKE) power-estimate

# one row of runs/runs.csv from the grade's routed stage (RUN=id)
record-final-1ghz: synth
	$(G1_MAKE) record-final RUN=$(RUN)

cell-account-1ghz clock-spread-1ghz: synth
	$(G1_MAKE) $(@:-1ghz=)

# the signed-off layout with the supply nets hidden, and a 640 pixel copy for the documents
final-picture-1ghz: final-1ghz
	IMAGE_DEF=$(G1_FINAL_DIR)/final.def IMAGE_PNG=$(abspath $(G1_FINAL_DIR))/final.png IMAGE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl > $(G1_FINAL_DIR)/picture.log 2>&1
	convert $(G1_FINAL_DIR)/final.png -resize 640x -colors 64 $(G1_FINAL_DIR)/final_small.png

# the grade's final netlist against the RTL, fill and decap left out
equivalence-1ghz: final-1ghz
	$(G1_ECO_MAKE) equivalence-b0

clean-1ghz:
	rm -rf $(G1)

# feasibility trial: release 1.0's placed database with its clock tree at 1,000 ps, repaired by
# threshold voltage and size alone
G1_TRIAL = $(G1)/trial
G1_TRIAL_MOVES = sizeup,vt_swap

trial-1ghz: $(CTS_DB)
	rm -rf $(G1_TRIAL) && mkdir -p $(G1_TRIAL)
	$(CORNER_SETTINGS) TRIAL_DB=$(CTS_DB) TRIAL_MOVES=$(G1_TRIAL_MOVES) SDC_FUNC=$(G1_SDC_FUNC) STAGE_DIR=$(G1_TRIAL) \
	  $(PLACE_ROUTE) grade/trial.tcl 2>&1 | tee $(G1_TRIAL)/trial.log
	$(LOG_CHECK) $(G1_TRIAL)/trial.log

.DEFAULT_GOAL := $(grade_default_goal)

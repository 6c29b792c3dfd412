# revision C0: the 900 MHz block with gated macro clocks, gated accumulators, spare cells and
# the placer's surplus repair cells recovered; a new base, laid out in its own build folder from
# its own synthesis (RTL_DEFINES = TRS_C0) under revision B0's constraints, and closed by B0's
# ECO stage on its routed database
.PHONY: synth-c0 place-c0 final-c0 flow-ci-c0 early-c0 signoff-c0 signoff-run-c0 signoff-window-c0 \
  signoff-checks-c0 equivalence-c0 record-final-c0 cell-account-c0 clock-spread-c0 final-picture-c0 \
  power-classes-c0 clean-c0

c0_default_goal := $(.DEFAULT_GOAL)

C0 = build/c0
C0_SDC_FUNC = eco/$(DESIGN_NAME)_b0_func.sdc
C0_SDC_SHIFT = eco/$(DESIGN_NAME)_b0_shift.sdc
C0_SDC_FILES = $(C0_SDC_FUNC) $(C0_SDC_SHIFT) $(SDC_FILES)

# the ECO stage's database is the one signed off and handed off
C0_ECO = $(C0)/eco
C0_FINAL_DIR = $(C0_ECO)/3_final

# spare groups on a grid of this pitch (um) over the standard-cell area, and the placer's
# surplus repair cells recovered: it adds none, and repair after it adds what is needed
C0_LAYOUT = SPARE_PITCH=28 PLACER_REPAIR=0

C0_MAKE = $(MAKE) --no-print-directory BUILD=$(C0) RTL_DEFINES=TRS_C0 SYNTH_SDC=$(SDC_FUNC) SDC_FUNC=$(C0_SDC_FUNC) \
  SDC_SHIFT=$(C0_SDC_SHIFT) SDC_FILES="$(C0_SDC_FILES)" SIGNOFF_CONFIG=$(DESIGN_NAME)_c0 AREA_OUTLINE=1 $(C0_LAYOUT)

C0_ECO_MAKE = $(MAKE) --no-print-directory B0=$(C0_ECO) B0_PASSES=1 A0_DIR=$(C0)/6_final A0_SYNTH=$(C0)/1_synth/$(DESIGN_NAME).v \
  A0_FLOORPLAN_DEF=$(C0)/2_floorplan/floorplan.def A0_CHAINS=$(C0)/3_place/scan_chains.txt \
  B0_SDC_FUNC=$(C0_SDC_FUNC) B0_SDC_SHIFT=$(C0_SDC_SHIFT) SDC_FILES="$(C0_SDC_FILES)" RTL_DEFINES=TRS_C0 \
  AREA_OUTLINE=1

synth-c0:
	$(C0_MAKE) synth

place-c0:
	$(C0_MAKE) place

final-c0:
	$(C0_MAKE) final
	$(C0_ECO_MAKE) b0

# placement with its floorplan and scan check, the placed netlist's equivalence and the early sign-off
flow-ci-c0:
	$(C0_MAKE) flow-ci

early-c0:
	$(C0_MAKE) early

# the sign-off command on C0, in its own output folder; a partial or failing verdict fails
signoff-run-c0: final-c0
	signoff run signoff/$(DESIGN_NAME)_c0.toml --out $(C0)/signoff $(SIGNOFF_ARGS) 2>&1 | tee $(C0)/signoff.log
	grep -qE '^SIGNOFF (PASS|OPEN) ' $(C0)/signoff.log

# power and drop over the window of the last filter design, by the configuration that sets only
# that window; the run leaves out every other check, so its verdict is partial
signoff-window-c0: final-c0
	signoff run signoff/$(DESIGN_NAME)_c0_window.toml --only power,ir --out $(C0)/window 2>&1 | tee $(C0)/window.log
	grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL) ' $(C0)/window.log

# the project's own checks on C0's final layout
signoff-checks-c0: final-c0
	$(C0_ECO_MAKE) signoff-checks-b0

# from an empty C0 folder: the layout, the sign-off command and the own checks, each run whatever
# the others give
signoff-c0:
	$(MAKE) clean-c0
	$(MAKE) final-c0
	status=0; $(MAKE) signoff-run-c0 || status=1; $(MAKE) signoff-checks-c0 || status=1; exit $$status

# one row of runs/runs.csv from C0's routed stage (RUN=id)
record-final-c0:
	$(C0_MAKE) record-final RUN=$(RUN)

cell-account-c0 clock-spread-c0:
	$(C0_MAKE) $(@:-c0=)

# the signed-off layout with the supply nets hidden, and a 640 pixel copy for the documents
final-picture-c0: final-c0
	IMAGE_DEF=$(C0_FINAL_DIR)/final.def IMAGE_PNG=$(abspath $(C0_FINAL_DIR))/final.png IMAGE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl > $(C0_FINAL_DIR)/picture.log 2>&1
	convert $(C0_FINAL_DIR)/final.png -resize 640x -colors 64 $(C0_FINAL_DIR)/final_small.png

# C0's final netlist against its RTL, fill and decap left out
equivalence-c0: final-c0
	$(C0_ECO_MAKE) equivalence-b0

# power by class from the sign-off runs of B0 and C0 (their own output folders by default),
# C0's beside B0's in power_classes/c0/classes.rst
B0_SIGNOFF_DIR = build/b0/signoff
C0_SIGNOFF_DIR = $(C0)/signoff
power-classes-c0:
	rm -rf $(C0)/power_classes && mkdir -p $(C0)/power_classes
	python3 scripts/power_classes.py $(B0_SIGNOFF_DIR)/power/instances.tsv build/b0/3_final/final.v \
	  --activity $(B0_SIGNOFF_DIR)/activity/activity.tcl --limits signoff/$(DESIGN_NAME)_b0.limits.toml \
	  --label B0 --out $(C0)/power_classes/b0 > $(C0)/power_classes/b0.txt
	python3 scripts/power_classes.py $(C0_SIGNOFF_DIR)/power/instances.tsv $(C0_FINAL_DIR)/final.v \
	  --activity $(C0_SIGNOFF_DIR)/activity/activity.tcl --limits signoff/$(DESIGN_NAME)_c0.limits.toml \
	  --label C0 --out $(C0)/power_classes/c0 --beside $(C0)/power_classes/b0 --beside-label B0 \
	  > $(C0)/power_classes/c0.txt
	cat $(C0)/power_classes/c0/classes.rst

clean-c0:
	rm -rf $(C0)

.DEFAULT_GOAL := $(c0_default_goal)

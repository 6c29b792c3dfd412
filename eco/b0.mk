# revision B0, the hold and transition ECO on the routed A0 layout
.PHONY: b0 b0-start b0-repair b0-route signoff-b0 signoff-checks-b0 check-area-b0 check-clocks-b0 \
  check-macro-pins-b0 check-scan-shift-b0 check-xprop-b0 check-changes-b0 clean-b0 equivalence-b0

b0_default_goal := $(.DEFAULT_GOAL)

# the A0 layout that B0 starts from; a copy elsewhere is given on the command line
A0_DIR = build/flow/6_final
A0_SYNTH = build/flow/1_synth/$(DESIGN_NAME).v
A0_FLOORPLAN_DEF = build/flow/2_floorplan/floorplan.def
A0_CHAINS = build/flow/3_place/scan_chains.txt

# passes of the stage. The repair buffers on global-route estimates that detailed routing can
# exceed (runs e06 and b0_r15), so with 2 a second pass starts from the first's routed database
# and extraction, in $(B0)_first; A0_DIR stays the layout that B0 is compared with
B0_PASSES = 2
B0_FIRST = $(B0)_first
B0_FROM_DIR = $(if $(filter 2,$(B0_PASSES)),$(B0_FIRST)/3_final,$(A0_DIR))
A0_SPEF_SLOW = $(B0_FROM_DIR)/final.spef
A0_SPEF_FAST = $(B0_FROM_DIR)/final.spef

B0 = build/b0
B0_STAMPS = $(B0)/stamps
B0_SDC_FUNC = eco/hatvan_trs_b0_func.sdc
B0_SDC_SHIFT = eco/hatvan_trs_b0_shift.sdc
B0_SDC_FILES = $(B0_SDC_FUNC) $(B0_SDC_SHIFT) $(SDC_FILES)

# repair settings: margins in percent of the slew limit and in ps of hold slack, and a cap
# on hold buffers in percent of the instances
B0_SLEW_MARGIN = 5
B0_HOLD_MARGIN = 5
B0_MAX_BUFFER_PERCENT = 1

B0_START_DIR = $(B0)/0_start
B0_REPAIR_DIR = $(B0)/1_repair
B0_ROUTE_DIR = $(B0)/2_route
B0_FINAL_DIR = $(B0)/3_final
B0_REPAIR_DB = $(B0_REPAIR_DIR)/repair.odb
B0_ROUTE_DB = $(B0_ROUTE_DIR)/route.odb
B0_FINAL_GDS = $(B0_FINAL_DIR)/final.gds

B0_A0_INPUTS = $(B0_FROM_DIR)/final.odb $(A0_SPEF_SLOW) $(A0_SPEF_FAST)
B0_SETTINGS = A0_DB=$(B0_FROM_DIR)/final.odb A0_SPEF_SLOW=$(A0_SPEF_SLOW) A0_SPEF_FAST=$(A0_SPEF_FAST) \
  B0_SDC_FUNC=$(B0_SDC_FUNC) B0_SLEW_MARGIN=$(B0_SLEW_MARGIN) B0_HOLD_MARGIN=$(B0_HOLD_MARGIN) \
  B0_MAX_BUFFER_PERCENT=$(B0_MAX_BUFFER_PERCENT) $(if $(B0_LOCK_FROZEN),B0_LOCK_FROZEN=$(B0_LOCK_FROZEN)) \
  $(if $(B0_REPORT_SCAN_ENABLE),B0_REPORT_SCAN_ENABLE=$(B0_REPORT_SCAN_ENABLE))
B0_REPORT = eco/b0_report.tcl eco/transition.tcl

b0: $(B0_START_DIR)/b0_metrics.tsv $(B0_FINAL_GDS)

# the first pass, when there are two
$(B0_FIRST)/3_final/final.odb: FORCE
	$(if $(filter 2,$(B0_PASSES)),$(MAKE) --no-print-directory b0 B0=$(B0_FIRST) B0_PASSES=1)

# the A0 layout under the B0 constraints, before any change
b0-start: $(B0_START_DIR)/b0_metrics.tsv

$(B0_STAMPS)/start: $(if $(filter 2,$(B0_PASSES)),$(B0_FIRST)/3_final/final.odb) FORCE
	@$(HASH) $@ $(B0_A0_INPUTS) $(B0_SDC_FILES) $(LAYOUT_SETUP) eco/b0_start.tcl $(B0_REPORT) $(TOOL_FILES) \
	  $(LIBRARY_SETTINGS) $(CORNER_SETTINGS) TOOL_VERSIONS="$(TOOL_VERSIONS)" $(B0_SETTINGS)

$(B0_START_DIR)/b0_metrics.tsv: $(B0_STAMPS)/start
	rm -rf $(B0_START_DIR) && mkdir -p $(B0_START_DIR)
	$(CORNER_SETTINGS) $(B0_SETTINGS) STAGE_DIR=$(B0_START_DIR) $(PLACE_ROUTE) eco/b0_start.tcl 2>&1 | tee $(B0_START_DIR)/start.log
	$(LOG_CHECK) $(B0_START_DIR)/start.log

# transition and hold repair with the frozen cells held, legalization of what changed,
# and the global routes of the changed nets
b0-repair: $(B0_REPAIR_DB)

$(B0_STAMPS)/repair: $(if $(filter 2,$(B0_PASSES)),$(B0_FIRST)/3_final/final.odb) FORCE
	@$(HASH) $@ $(B0_A0_INPUTS) $(B0_SDC_FILES) $(LAYOUT_SETUP) flow/layout_modes.tcl eco/b0_repair.tcl $(B0_REPORT) \
	  $(TOOL_FILES) $(LIBRARY_SETTINGS) $(CORNER_SETTINGS) TOOL_VERSIONS="$(TOOL_VERSIONS)" $(B0_SETTINGS)

$(B0_REPAIR_DB): $(B0_STAMPS)/repair
	rm -rf $(B0_REPAIR_DIR) && mkdir -p $(B0_REPAIR_DIR)
	start=$$SECONDS; $(CORNER_SETTINGS) $(B0_SETTINGS) STAGE_DIR=$(B0_REPAIR_DIR) $(PLACE_ROUTE) eco/b0_repair.tcl 2>&1 \
	  | tee $(B0_REPAIR_DIR)/repair.log; echo "repair $$((SECONDS - start)) s" > $(B0_REPAIR_DIR)/runtime.txt
	$(LOG_CHECK) $(B0_REPAIR_DIR)/repair.log

# detailed routing of the nets that lost their wires
b0-route: $(B0_ROUTE_DB)

$(B0_STAMPS)/route: $(B0_REPAIR_DB) FORCE
	@$(HASH) $@ $(B0_REPAIR_DB) $(B0_SDC_FILES) $(LAYOUT_SETUP) flow/layout_modes.tcl eco/b0_route.tcl $(TOOL_FILES) \
	  $(LIBRARY_SETTINGS) TOOL_VERSIONS="$(TOOL_VERSIONS)"

$(B0_ROUTE_DB): $(B0_STAMPS)/route
	rm -rf $(B0_ROUTE_DIR) && mkdir -p $(B0_ROUTE_DIR)
	start=$$SECONDS; B0_SDC_FUNC=$(B0_SDC_FUNC) REPAIR_DB=$(B0_REPAIR_DB) STAGE_DIR=$(B0_ROUTE_DIR) $(PLACE_ROUTE) eco/b0_route.tcl 2>&1 \
	  | tee $(B0_ROUTE_DIR)/route.log; echo "routing $$((SECONDS - start)) s" > $(B0_ROUTE_DIR)/runtime.txt
	$(LOG_CHECK) $(B0_ROUTE_DIR)/route.log

# fill, the final database, extraction and the GDS
$(B0_STAMPS)/final: $(B0_ROUTE_DB) FORCE
	@$(HASH) $@ $(B0_ROUTE_DB) $(B0_SDC_FILES) $(LAYOUT_SETUP) eco/b0_final.tcl flow/stage_report.tcl $(B0_REPORT) flow/gds.py \
	  $(TOOL_FILES) $(LIBRARY_SETTINGS) $(CORNER_SETTINGS) TOOL_VERSIONS="$(TOOL_VERSIONS)" FILL_CELLS="$(FILL_CELLS)" \
	  GDS_FILES="$(GDS_FILES)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" B0_HOLD_MARGIN=$(B0_HOLD_MARGIN)

$(B0_FINAL_GDS): $(B0_STAMPS)/final
	rm -rf $(B0_FINAL_DIR) && mkdir -p $(B0_FINAL_DIR)
	start=$$SECONDS; $(CORNER_SETTINGS) B0_SDC_FUNC=$(B0_SDC_FUNC) B0_HOLD_MARGIN=$(B0_HOLD_MARGIN) ROUTE_DB=$(B0_ROUTE_DB) \
	  STAGE_DIR=$(B0_FINAL_DIR) $(PLACE_ROUTE) eco/b0_final.tcl 2>&1 | tee $(B0_FINAL_DIR)/final.log; \
	  echo "final $$((SECONDS - start)) s" > $(B0_FINAL_DIR)/runtime.txt
	$(LOG_CHECK) $(B0_FINAL_DIR)/final.log
	GDS_FILES="$(GDS_FILES)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  $(PYTHON_EXE) flow/gds.py $(B0_FINAL_DIR)/final.def $@.tmp $(PLATFORM_DIR)/KLayout/asap7.lyt 2>&1 | tee $(B0_FINAL_DIR)/gds.log
	mv $@.tmp $@

# the sign-off command on B0, with the A0 layout that the [frozen] table compares against
signoff-b0: $(B0_FINAL_GDS)
	signoff run signoff/$(DESIGN_NAME)_b0.toml --out $(B0)/signoff -D a0_final=$(A0_DIR) -D a0_synth=$(A0_SYNTH) -D b0=$(B0) \
	  $(SIGNOFF_ARGS) 2>&1 | tee $(B0)/signoff.log
	grep -qE '^SIGNOFF (PASS|OPEN) ' $(B0)/signoff.log

# the project's own checks on B0, with its constraints; any failure fails the target
B0_CHECK_DIR = $(B0)/checks
B0_CHECK_SETTINGS = CHECK_DB=$(B0_FINAL_DIR)/final.odb CHECK_SPEF=$(B0_FINAL_DIR)/final.spef
B0_SIM_MODELS = $(B0_CHECK_DIR)/cells.v $(sort $(wildcard sim/cells/*.sv)) $(sort $(wildcard sim/macros/*.sv))

check-area-b0: $(B0_FINAL_GDS)
	mkdir -p $(B0_CHECK_DIR)
	python3 scripts/check_area.py $(A0_SYNTH) $(A0_FLOORPLAN_DEF) $(B0_FINAL_DIR)/final.def 2>&1 | tee $(B0_CHECK_DIR)/area.log

check-clocks-b0: $(B0_FINAL_GDS)
	mkdir -p $(B0_CHECK_DIR)
	status=0; for pair in func:$(B0_SDC_FUNC) shift:$(B0_SDC_SHIFT); do for corner in slow typical fast; do \
	  mode=$${pair%%:*}; \
	  $(B0_CHECK_SETTINGS) CHECK_MODE=$$mode CHECK_SDC=$${pair#*:} CORNERS=$$corner \
	    $(PLACE_ROUTE) scripts/check_clocks.tcl > $(B0_CHECK_DIR)/clocks_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(clock_slew|insertion|macro_clock|clock check) ' $(B0_CHECK_DIR)/clocks_$${mode}_$$corner.log \
	    || { echo "check-clocks-b0: $$mode $$corner gave no result"; status=1; }; \
	done; done; exit $$status

check-macro-pins-b0: $(B0_FINAL_GDS)
	mkdir -p $(B0_CHECK_DIR)
	status=0; for corner in slow fast; do \
	  $(B0_CHECK_SETTINGS) CHECK_SDC=$(B0_SDC_FUNC) CORNERS=$$corner $(PLACE_ROUTE) scripts/check_macro_pins.tcl \
	    > $(B0_CHECK_DIR)/macro_pins_$$corner.log 2>&1 || status=1; \
	  grep -E '^(macro_slew|macro_rvt|macro_hold|macro_gate|macro pin check) ' $(B0_CHECK_DIR)/macro_pins_$$corner.log \
	    || { echo "check-macro-pins-b0: $$corner gave no result"; status=1; }; \
	done; exit $$status

$(B0_CHECK_DIR)/cells.v: scripts/cell_models.sh
	mkdir -p $(B0_CHECK_DIR)
	scripts/cell_models.sh $@ $(filter-out $(foreach macro,$(MACROS),%/$(macro).lib),$(SLOW_LIB_FILES))

check-scan-shift-b0: $(B0_FINAL_GDS) $(B0_CHECK_DIR)/cells.v
	scripts/scan_shift.sh $(B0_CHECK_DIR)/scan_shift $(B0_FINAL_DIR)/final.v $(A0_CHAINS) $(B0_SIM_MODELS)

check-xprop-b0: $(B0_FINAL_GDS) $(B0_CHECK_DIR)/cells.v
	$(XPROP) $(B0_CHECK_DIR)/xprop $(B0_FINAL_DIR)/final.v $(B0_SIM_MODELS)

# cells added, removed, resized and moved against A0, by name; the sign-off command judges
# their share against the 3 % limit as a goal of the B0 configuration
check-changes-b0: $(B0_FINAL_GDS)
	mkdir -p $(B0_CHECK_DIR)
	python3 eco/changes.py $(A0_DIR)/final.def $(B0_FINAL_DIR)/final.def 2>&1 | tee $(B0_CHECK_DIR)/changes.log

B0_CHECKS = check-area-b0 check-clocks-b0 check-macro-pins-b0 check-scan-shift-b0 check-xprop-b0 equivalence-b0
signoff-checks-b0:
	failed=""; for check in $(B0_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own checks of $(B0) failed:$$failed"; exit 1; fi; echo "own checks of $(B0): all passed"

clean-b0:
	rm -rf $(B0) $(B0_FIRST)

.DEFAULT_GOAL := $(b0_default_goal)

# B0's final netlist against the unchanged RTL, fill and decap left out
equivalence-b0: $(B0_FINAL_GDS)
	mkdir -p $(B0)/equivalence_in
	grep -Ev '^\s*(FILLER|DECAP)\w* \S+ \(\);$$' $(B0_FINAL_DIR)/final.v > $(B0)/equivalence_in/final.v
	$(EQUIVALENCE) $(B0)/equivalence $(B0)/equivalence_in/final.v $(dir $(A0_SYNTH)) "$(RTL_FILES)" "$(SLOW_LIB_FILES)" "$(RTL_DEFINES)"

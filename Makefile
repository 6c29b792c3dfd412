SHELL := /bin/bash
PYTHON_EXE ?= python3
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route final equivalence early check-floorplan flow-ci ci congestion record picture \
  final-picture pad-sources ir-estimate power-estimate signoff signoff-a0 signoff-checks record-final check-area check-clocks check-macro-pins \
  check-scan-shift check-xprop clean FORCE

include flow/config.mk
include tools/tools.mk
include flow/handoff.mk
include eco/b0.mk
include grade/1ghz.mk
include c0/c0.mk
include c1/c1.mk
include d0/d0.mk
include e0/e0.mk

# the sign-off configuration of this build, and what it is given on the command line
SIGNOFF_CONFIG = $(DESIGN_NAME)
SIGNOFF_VARS =

BUILD = build/flow
STAMPS = $(BUILD)/stamps
CHECK_DIR = $(BUILD)/checks
HASH = scripts/input_hash.sh
SYNTH_DIR = $(BUILD)/1_synth
FLOORPLAN_DIR = $(BUILD)/2_floorplan
PLACE_DIR = $(BUILD)/3_place

export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
export FLOORPLAN_DB = $(FLOORPLAN_DIR)/floorplan.odb
export PLACED_DB = $(PLACE_DIR)/placed.odb
export PLACED_DEF = $(PLACE_DIR)/placed.def
CTS_DIR = $(BUILD)/4_cts
ROUTE_DIR = $(BUILD)/5_route
FINAL_DIR = $(BUILD)/6_final
export CTS_DB = $(CTS_DIR)/cts.odb
export ROUTE_DB = $(ROUTE_DIR)/route.odb
export FINAL_DB = $(FINAL_DIR)/final.odb
FINAL_DEF = $(FINAL_DIR)/final.def
FINAL_GDS = $(FINAL_DIR)/final.gds
export SDC_FUNC SDC_SHIFT

LAYOUT_SETUP = flow/setup.tcl flow/checks.tcl
FLOORPLAN_SCRIPTS = flow/sdc_check.tcl flow/floorplan.tcl flow/reset_bypass.tcl flow/macros.tcl flow/pins.tcl flow/taps.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/spares.tcl flow/place_report.tcl
CTS_SCRIPTS = flow/cts.tcl flow/layout_modes.tcl flow/macro_inputs.tcl flow/macro_feeders.tcl flow/macro_clocks.tcl flow/macro_clock_leads.tcl flow/stage_report.tcl
ROUTE_SCRIPTS = flow/route.tcl flow/layout_modes.tcl flow/macro_feeders.tcl flow/stage_report.tcl
FINAL_SCRIPTS = flow/final.tcl flow/stage_report.tcl flow/gds.py
LIBRARY_SETTINGS = SLOW_LIB_FILES="$(SLOW_LIB_FILES)" LEF_FILES="$(LEF_FILES)"
CORNER_SETTINGS = FAST_LIB_FILES="$(FAST_LIB_FILES)" CORNERS="$(CORNERS)"

all: final

# synthesis
synth: $(SYNTH_NETLIST)

$(STAMPS)/synth: FORCE
	@$(HASH) $@ $(RTL_FILES) $(SDC_FILES) $(TOOL_FILES) $(LIBRARY_SETTINGS) TOOL_VERSIONS="$(TOOL_VERSIONS)" RTL_DEFINES="$(RTL_DEFINES)"

# a build that reuses another build's netlist (SYNTH_FROM, that build's synthesis folder) copies it
ifdef SYNTH_FROM
$(SYNTH_NETLIST): $(SYNTH_FROM)/$(DESIGN_NAME).v
	rm -rf $(SYNTH_DIR) && mkdir -p $(dir $(SYNTH_DIR)) && cp -r $(SYNTH_FROM) $(SYNTH_DIR)
else
$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	start=$$SECONDS; $(SYNTHESIS) $(SYNTH_DIR) $(SYNTH_SDC) "$(RTL_FILES)" "$(SLOW_LIB_FILES)" "$(LEF_FILES)" $(THREADS) "$(RTL_DEFINES)" 2>&1 | tee $(SYNTH_DIR)/synth.log; \
	  echo "synthesis $$((SECONDS - start)) s" > $(SYNTH_DIR)/runtime.txt
	$(LOG_CHECK) $(SYNTH_DIR)/synth.log
	@grep -E '^(cells|registers|area) ' $(SYNTH_DIR)/results.txt
endif

# floorplan, pins, taps, power grid and scan swap
floorplan: $(FLOORPLAN_DB)

$(STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	@$(HASH) $@ $(SYNTH_NETLIST) $(SDC_FILES) $(LAYOUT_SETUP) $(FLOORPLAN_SCRIPTS) $(TOOL_FILES) $(LIBRARY_SETTINGS) \
	  TOOL_VERSIONS="$(TOOL_VERSIONS)" CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT=$(CORE_ASPECT) \
	  CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) CORE_MARGIN_Y=$(CORE_MARGIN_Y) MACRO_CHANNEL=$(MACRO_CHANNEL) \
	  MACRO_HALO=$(MACRO_HALO) TAP_DISTANCE=$(TAP_DISTANCE) $(if $(MACRO_PIN_TRACK),MACRO_PIN_TRACK=$(MACRO_PIN_TRACK)) \
	  $(if $(PIN_MIN_DISTANCE),PIN_MIN_DISTANCE=$(PIN_MIN_DISTANCE)) $(if $(STORE_ARRANGEMENT),STORE_ARRANGEMENT=$(STORE_ARRANGEMENT)) \
	  M5_STRAP_PITCH=$(M5_STRAP_PITCH) M5_STRAP_OFFSET=$(M5_STRAP_OFFSET) M6_STRAP_WIDTH=$(M6_STRAP_WIDTH) \
	  M8_STRAP_SPACING=$(M8_STRAP_SPACING) M8_STRAP_PITCH=$(M8_STRAP_PITCH)

# the layout runs in func; the shift constraints are checked on the netlist first
$(FLOORPLAN_DB): $(STAMPS)/floorplan
	rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR)
	CHECK_SDC=$(SDC_SHIFT) $(PLACE_ROUTE) flow/sdc_check.tcl 2>&1 | tee $(FLOORPLAN_DIR)/sdc_shift.log
	$(LOG_CHECK) $(FLOORPLAN_DIR)/sdc_shift.log
	start=$$SECONDS; STAGE_DIR=$(FLOORPLAN_DIR) $(PLACE_ROUTE) flow/floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log; \
	  echo "floorplan $$((SECONDS - start)) s" > $(FLOORPLAN_DIR)/runtime.txt
	$(LOG_CHECK) $(FLOORPLAN_DIR)/floorplan.log

# global placement, scan stitch, repair and detailed placement
place: $(PLACED_DB)

$(STAMPS)/place: $(FLOORPLAN_DB) FORCE
	@$(HASH) $@ $(FLOORPLAN_DB) $(SDC_FILES) $(LAYOUT_SETUP) $(PLACE_SCRIPTS) $(TOOL_FILES) $(LIBRARY_SETTINGS) \
	  TOOL_VERSIONS="$(TOOL_VERSIONS)" PLACE_DENSITY=$(PLACE_DENSITY) PLACE_SEED=$(PLACE_SEED) \
	  SPARE_PITCH=$(SPARE_PITCH) PLACER_REPAIR=$(PLACER_REPAIR) SETUP_MARGIN=$(SETUP_MARGIN) \
	  $(if $(PLACE_PADDING),PLACE_PADDING=$(PLACE_PADDING)) $(if $(SPARE_GROUPS),SPARE_GROUPS=$(SPARE_GROUPS)) \
	  $(if $(SPARE_CLUSTER_FILE),$(SPARE_CLUSTER_FILE))

$(PLACED_DB): $(STAMPS)/place
	rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	start=$$SECONDS; STAGE_DIR=$(PLACE_DIR) $(PLACE_ROUTE) flow/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log; \
	  echo "placement $$((SECONDS - start)) s" > $(PLACE_DIR)/runtime.txt
	$(LOG_CHECK) $(PLACE_DIR)/place.log

# clock trees, sram input buffers and repair at both corners
cts: $(CTS_DB)

$(STAMPS)/cts: $(PLACED_DB) FORCE
	@$(HASH) $@ $(PLACED_DB) $(SDC_FILES) $(LAYOUT_SETUP) $(CTS_SCRIPTS) $(TOOL_FILES) $(LIBRARY_SETTINGS) $(CORNER_SETTINGS) \
	  TOOL_VERSIONS="$(TOOL_VERSIONS)" CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_BUFFERS="$(CTS_BUFFERS)" \
	  CTS_ARGS="$(CTS_ARGS)" SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
	  $(if $(CTS_UNIT_BRANCHES),CTS_UNIT_BRANCHES="$(CTS_UNIT_BRANCHES)") $(if $(MACRO_GATE_FEED),MACRO_GATE_FEED=$(MACRO_GATE_FEED)) \
	  MACRO_CLOCK_TAP_LIMIT=$(MACRO_CLOCK_TAP_LIMIT) $(if $(MACRO_CLOCK_LEAD_WINDOW),MACRO_CLOCK_LEAD_WINDOW="$(MACRO_CLOCK_LEAD_WINDOW)" \
	    MACRO_CLOCK_TAP_REACH=$(MACRO_CLOCK_TAP_REACH) MACRO_CLOCK_SLEW_LIMIT=$(MACRO_CLOCK_SLEW_LIMIT) MACRO_CLOCK_DIRECT_CELLS="$(MACRO_CLOCK_DIRECT_CELLS)" \
	    MACRO_CLOCK_FEED_CELLS="$(MACRO_CLOCK_FEED_CELLS)")

$(CTS_DB): $(STAMPS)/cts
	rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	start=$$SECONDS; $(CORNER_SETTINGS) CTS_ARGS="$(CTS_ARGS)" STAGE_DIR=$(CTS_DIR) $(PLACE_ROUTE) flow/cts.tcl 2>&1 | tee $(CTS_DIR)/cts.log; \
	  echo "clock tree $$((SECONDS - start)) s" > $(CTS_DIR)/runtime.txt
	$(LOG_CHECK) $(CTS_DIR)/cts.log

# global route, repair on it, detailed route
route: $(ROUTE_DB)

$(STAMPS)/route: $(CTS_DB) FORCE
	@$(HASH) $@ $(CTS_DB) $(SDC_FILES) $(LAYOUT_SETUP) $(ROUTE_SCRIPTS) $(TOOL_FILES) $(LIBRARY_SETTINGS) $(CORNER_SETTINGS) \
	  TOOL_VERSIONS="$(TOOL_VERSIONS)" ROUTE_ADJUSTMENTS="$(ROUTE_ADJUSTMENTS)" ROUTE_MIN_SLACK=$(ROUTE_MIN_SLACK) \
	  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN)

$(ROUTE_DB): $(STAMPS)/route
	rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	start=$$SECONDS; $(CORNER_SETTINGS) STAGE_DIR=$(ROUTE_DIR) $(PLACE_ROUTE) flow/route.tcl 2>&1 | tee $(ROUTE_DIR)/route.log; \
	  echo "routing $$((SECONDS - start)) s" > $(ROUTE_DIR)/runtime.txt
	$(LOG_CHECK) $(ROUTE_DIR)/route.log

# fill, the final database and its GDS
final: $(FINAL_GDS)

GDS_FILES = $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fake.*

$(STAMPS)/final: $(ROUTE_DB) FORCE
	@$(HASH) $@ $(ROUTE_DB) $(SDC_FILES) $(LAYOUT_SETUP) $(FINAL_SCRIPTS) $(TOOL_FILES) $(LIBRARY_SETTINGS) $(CORNER_SETTINGS) \
	  TOOL_VERSIONS="$(TOOL_VERSIONS)" FILL_CELLS="$(FILL_CELLS)" GDS_FILES="$(GDS_FILES)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)"

$(FINAL_GDS): $(STAMPS)/final
	rm -rf $(FINAL_DIR) && mkdir -p $(FINAL_DIR)
	start=$$SECONDS; $(CORNER_SETTINGS) STAGE_DIR=$(FINAL_DIR) $(PLACE_ROUTE) flow/final.tcl 2>&1 | tee $(FINAL_DIR)/final.log; \
	  echo "final $$((SECONDS - start)) s" > $(FINAL_DIR)/runtime.txt
	$(LOG_CHECK) $(FINAL_DIR)/final.log
	GDS_FILES="$(GDS_FILES)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  $(PYTHON_EXE) flow/gds.py $(FINAL_DEF) $@.tmp $(PLATFORM_DIR)/KLayout/asap7.lyt 2>&1 | tee $(FINAL_DIR)/gds.log
	mv $@.tmp $@

# the placed netlist against the RTL
equivalence: $(PLACED_DB)
	$(EQUIVALENCE) $(BUILD)/equivalence $(PLACE_DIR)/placed.v $(SYNTH_DIR) "$(RTL_FILES)" "$(SLOW_LIB_FILES)" "$(RTL_DEFINES)"

# the sign-off command's early checks on the placed layout
early: $(PLACED_DB)
	signoff run signoff/$(SIGNOFF_CONFIG).toml --early $(PLACED_DEF) $(SIGNOFF_VARS)

# floorplan and scan targets on the placed layout
check-floorplan: $(PLACED_DB)
	CHECK_DB=$(PLACED_DB) SIZING=$(FLOORPLAN_DIR)/sizing.tcl $(PLACE_ROUTE) scripts/check_floorplan.tcl 2>&1 | tee $(PLACE_DIR)/check_floorplan.log

flow-ci: place check-floorplan equivalence early

# model, unit benches, the sign-off function checks and the flow; one summary line
ci:
	scripts/ci.sh

# bump feed points on the M9 straps, as the sign-off [power] sources
POWER_DIR = $(BUILD)/power
pad-sources: $(FLOORPLAN_DB)
	mkdir -p $(POWER_DIR)
	SOURCE_DB=$(FLOORPLAN_DB) VSRC_DIR=$(POWER_DIR) SOURCES_TOML=$(POWER_DIR)/sources.toml \
	  $(PLACE_ROUTE) flow/pad_sources.tcl 2>&1 | tee $(POWER_DIR)/pad_sources.log
	$(LOG_CHECK) $(POWER_DIR)/pad_sources.log

# static drop of the grid at the design power, fed from those points
ir-estimate: pad-sources $(PLACED_DB)
	SOURCE_DB=$(PLACED_DB) VSRC_DIR=$(POWER_DIR) $(PLACE_ROUTE) flow/ir_estimate.tcl 2>&1 | tee $(POWER_DIR)/ir_estimate.log
	$(LOG_CHECK) $(POWER_DIR)/ir_estimate.log

# static drop at placement with the sign-off's power model: the workload's activity on the placed
# netlist at the period of the configuration's design file, the typical corner with placement
# parasitics, and each SRAM's figure from the configuration's limits file
POWER_EST_DIR = $(BUILD)/power_estimate
POWER_DESIGN = $(shell sed -n 's/^design = "\(.*\)"$$/\1/p' signoff/$(SIGNOFF_CONFIG).toml)
POWER_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(POWER_DESIGN)"))["clocks"][0]["period_ns"])')

power-estimate: pad-sources $(PLACED_DB) $(CHECK_DIR)/cells.v
	rm -rf $(POWER_EST_DIR) && mkdir -p $(POWER_EST_DIR)
	SOURCE_DB=$(PLACED_DB) NETLIST=$(POWER_EST_DIR)/placed.v $(PLACE_ROUTE) scripts/power_netlist.tcl \
	  2>&1 | tee $(POWER_EST_DIR)/netlist.log
	$(LOG_CHECK) $(POWER_EST_DIR)/netlist.log
	THREADS=4 DESIGN=$(POWER_DESIGN) $(ACTIVITY) $(POWER_EST_DIR)/activity $(POWER_EST_DIR)/placed.v $(POWER_PERIOD_NS) $(SIM_MODELS)
	start=$$SECONDS; SOURCE_DB=$(PLACED_DB) POWER_SDC=$(SDC_FUNC) PERIOD_NS=$(POWER_PERIOD_NS) \
	  ACTIVITY=$(POWER_EST_DIR)/activity/activity.saif LIMITS=signoff/$(SIGNOFF_CONFIG).limits.toml \
	  VSRC_DIR=$(POWER_DIR) POWER_OUT_DIR=$(POWER_EST_DIR) \
	  $(PLACE_ROUTE) flow/power_estimate.tcl 2>&1 | tee $(POWER_EST_DIR)/power_estimate.log; \
	  echo "power and drop $$((SECONDS - start)) s" >> $(POWER_EST_DIR)/activity/runtime.txt
	$(LOG_CHECK) $(POWER_EST_DIR)/power_estimate.log

# a trial global route of the placed layout, for its overflow
congestion: $(PLACED_DB)
	mkdir -p $(PLACE_DIR)/congestion
	STAGE_DIR=$(PLACE_DIR)/congestion $(PLACE_ROUTE) flow/congestion.tcl 2>&1 | tee $(PLACE_DIR)/congestion/congestion.log
	$(LOG_CHECK) $(PLACE_DIR)/congestion/congestion.log

# one row of runs/runs.csv from the last flow run: the final stage where it exists
record: $(PLACED_DB) congestion
	python3 scripts/record_run.py $(BUILD) runs/runs.csv $(RUN)

record-final: $(FINAL_GDS) congestion
	python3 scripts/record_run.py $(BUILD) runs/runs.csv $(RUN)

# placed cells with the supply nets hidden, and a 640 pixel copy for the documents
picture: $(PLACED_DB)
	IMAGE_DEF=$(PLACED_DEF) IMAGE_PNG=$(abspath $(PLACE_DIR))/placed.png IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl > $(PLACE_DIR)/picture.log 2>&1
	convert $(PLACE_DIR)/placed.png -resize 640x -colors 64 $(PLACE_DIR)/placed_small.png

# routed layout with the supply nets hidden
final-picture: $(FINAL_GDS)
	IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$(abspath $(FINAL_DIR))/final.png IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl > $(FINAL_DIR)/picture.log 2>&1
	convert $(FINAL_DIR)/final.png -resize 640x -colors 64 $(FINAL_DIR)/final_small.png

# the project's own sign-off checks on the final layout; each runs, and any failure fails the target
CHECK_SETTINGS = CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_DIR)/final.spef
SIM_MODELS = $(CHECK_DIR)/cells.v $(sort $(wildcard sim/cells/*.sv)) $(sort $(wildcard sim/macros/*.sv))

check-area: $(FINAL_GDS)
	mkdir -p $(CHECK_DIR)
	python3 scripts/check_area.py $(SYNTH_NETLIST) $(FLOORPLAN_DIR)/floorplan.def $(FINAL_DEF) 2>&1 | tee $(CHECK_DIR)/area.log

check-clocks: $(FINAL_GDS)
	mkdir -p $(CHECK_DIR)
	status=0; for pair in func:$(SDC_FUNC) shift:$(SDC_SHIFT); do for corner in slow typical fast; do \
	  mode=$${pair%%:*}; \
	  $(CHECK_SETTINGS) CHECK_MODE=$$mode CHECK_SDC=$${pair#*:} CORNERS=$$corner \
	    $(PLACE_ROUTE) scripts/check_clocks.tcl > $(CHECK_DIR)/clocks_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(clock_slew|insertion|macro_clock|clock check) ' $(CHECK_DIR)/clocks_$${mode}_$$corner.log \
	    || { echo "check-clocks: $$mode $$corner gave no result"; status=1; }; \
	done; done; exit $$status

check-macro-pins: $(FINAL_GDS)
	mkdir -p $(CHECK_DIR)
	status=0; for corner in slow fast; do \
	  $(CHECK_SETTINGS) CHECK_SDC=$(SDC_FUNC) CORNERS=$$corner $(PLACE_ROUTE) scripts/check_macro_pins.tcl \
	    > $(CHECK_DIR)/macro_pins_$$corner.log 2>&1 || status=1; \
	  grep -E '^(macro_slew|macro_rvt|macro_hold|macro_gate|macro pin check) ' $(CHECK_DIR)/macro_pins_$$corner.log \
	    || { echo "check-macro-pins: $$corner gave no result"; status=1; }; \
	done; exit $$status

$(CHECK_DIR)/cells.v: scripts/cell_models.sh
	mkdir -p $(CHECK_DIR)
	scripts/cell_models.sh $@ $(filter-out $(foreach macro,$(MACROS),%/$(macro).lib),$(SLOW_LIB_FILES))

check-scan-shift: $(FINAL_GDS) $(CHECK_DIR)/cells.v
	scripts/scan_shift.sh $(CHECK_DIR)/scan_shift $(FINAL_DIR)/final.v $(PLACE_DIR)/scan_chains.txt $(SIM_MODELS)

check-xprop: $(FINAL_GDS) $(CHECK_DIR)/cells.v
	$(XPROP) $(CHECK_DIR)/xprop $(FINAL_DIR)/final.v $(SIM_MODELS)

CHECKS = check-area check-clocks check-macro-pins check-scan-shift check-xprop
signoff-checks:
	failed=""; for check in $(CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks: all passed"

# where the final layout's cells come from, by class against the synthesis netlist
ACCOUNT_DIR = $(BUILD)/account

cell-account: $(FINAL_GDS)
	mkdir -p $(ACCOUNT_DIR)
	ACCOUNT_DIR=$(ACCOUNT_DIR) $(PLACE_ROUTE) scripts/cell_account.tcl 2>&1 | tee $(ACCOUNT_DIR)/cell_account.out

# clock insertion by group and the worst skew pairs, slow corner, functional mode
clock-spread: $(FINAL_GDS)
	mkdir -p $(ACCOUNT_DIR)
	$(CHECK_SETTINGS) CHECK_SDC=$(SDC_FUNC) CORNERS=slow SPREAD_DIR=$(ACCOUNT_DIR) \
	  $(PLACE_ROUTE) scripts/clock_spread.tcl 2>&1 | tee $(ACCOUNT_DIR)/clock_spread.out

# the sign-off command on the final layout; a partial or failing verdict fails the target
signoff-a0: $(FINAL_GDS)
	signoff run signoff/$(SIGNOFF_CONFIG).toml $(SIGNOFF_VARS) $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/signoff.log
	grep -qE '^SIGNOFF (PASS|OPEN) ' $(BUILD)/signoff.log

# a clean rebuild to GDS of A0 and of the B0 ECO, then for each the sign-off command and the own checks,
# each run whatever the others give
signoff:
	$(MAKE) clean clean-b0
	$(MAKE) final
	$(MAKE) b0
	status=0; $(MAKE) signoff-a0 || status=1; $(MAKE) signoff-checks || status=1; \
	  $(MAKE) signoff-b0 || status=1; $(MAKE) signoff-checks-b0 || status=1; exit $$status

clean:
	rm -rf $(BUILD)

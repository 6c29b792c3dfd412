# revision E0: D0 with the symbol store in three fakeram_256x128 instead of six fakeram_256x64,
# in D0's outline. Its RTL is C1's copies with E0's store files (e0/rtl) in place of C1's,
# synthesized afresh, under revision B0's constraints, with B0's ECO stage as its last stage
.PHONY: e0-sources e0-sources-locked synth-e0 floorplan-e0 place-e0 cts-e0 route-e0 final-e0 check-floorplan-e0 \
  check-floorplan-final-e0 flow-ci-e0 early-e0 equivalence-e0 pad-sources-e0 \
  power-estimate-e0 signoff-run-e0 signoff-window-e0 signoff-checks-e0 signoff-e0 record-e0 record-final-e0 \
  cell-account-e0 clock-spread-e0 final-picture-e0 density-map-e0 hops-e0 clean-e0

e0_default_goal := $(.DEFAULT_GOAL)

# E0's layout settings; a copy may be named instead, as the floorplan check's must-fail runs do
E0_SETTINGS = e0/floorplan.mk
include $(E0_SETTINGS)

E0 = build/e0
E0_ECO = $(E0)/eco
E0_FINAL_DIR = $(E0_ECO)/3_final

# C1's copies with E0's own files over them, in one folder that every E0 build folder reads;
# the store's six 256x64 wrappers give way to three 256x128 ones
E0_SOURCES = build/e0_sources
E0_RTL_FILES = $(patsubst $(E0_SOURCES)/rtl/hatvan_trs.sv,$(E0_SOURCES)/rtl/trs_sram_256x128.sv $(E0_SOURCES)/rtl/hatvan_trs.sv, \
  $(patsubst $(C1)/rtl/%,$(E0_SOURCES)/rtl/%,$(filter-out $(C1)/rtl/trs_sram_256x64.sv,$(C1_RTL_FILES))))
E0_MACROS = fakeram_256x128 fakeregfile_128x64 fakeram7_256x32 fakeregfile_32x46
E0_LEF_FILES = $(filter-out %/fakeram_256x64.lef,$(LEF_FILES)) $(LEF_DIR)/fakeram_256x128.lef
E0_SLOW_LIB_FILES = $(filter-out %/fakeram_256x64.lib,$(SLOW_LIB_FILES)) $(LIB_DIR)/fakeram_256x128.lib

# a copy whose content is unchanged keeps its date
e0-sources: c1-sources
	mkdir -p $(E0_SOURCES)
	flock $(E0_SOURCES)/sources.lock $(MAKE) --no-print-directory -o c1-sources e0-sources-locked

e0-sources-locked: c1-sources
	rm -rf $(E0_SOURCES)/new && mkdir -p $(E0_SOURCES)/new
	cp -r $(C1)/rtl $(E0_SOURCES)/new/
	rm $(E0_SOURCES)/new/rtl/trs_sram_256x64.sv
	cp e0/rtl/*.sv $(E0_SOURCES)/new/rtl/
	mkdir -p $(E0_SOURCES)/rtl
	rsync -rc --delete $(E0_SOURCES)/new/rtl/ $(E0_SOURCES)/rtl/
	rm -rf $(E0_SOURCES)/new

# the flow's targets in E0's folder: E0's RTL and macros, C0's constraints (B0's), E0's outline
# and placement settings, its sign-off configuration for the early check and the estimates
E0_MAKE = $(MAKE) --no-print-directory BUILD=$(E0) RTL_DEFINES=TRS_C0 RTL_FILES="$(E0_RTL_FILES)" \
  MACROS="$(E0_MACROS)" SYNTH_SDC=$(SDC_FUNC) SDC_FUNC=$(C0_SDC_FUNC) SDC_SHIFT=$(C0_SDC_SHIFT) \
  SDC_FILES="$(C0_SDC_FILES)" SIGNOFF_CONFIG=$(DESIGN_NAME)_e0 AREA_OUTLINE=1 FLOORPLAN_FIGURES=e0 $(E0_LAYOUT)

# B0's ECO stage on E0's routed database, twice, and B0's own checks on its result. The repair
# buffers on global-route estimates, which detailed routing exceeded on a long via-heavy
# scan-enable net (run e06), so the second pass starts from the first's routed extraction
E0_ECO_FIRST = $(E0)/eco_first
E0_ECO_SETTINGS = B0_PASSES=1 A0_SYNTH=$(E0)/1_synth/$(DESIGN_NAME).v \
  A0_FLOORPLAN_DEF=$(E0)/2_floorplan/floorplan.def A0_CHAINS=$(E0)/3_place/scan_chains.txt \
  B0_SDC_FUNC=$(C0_SDC_FUNC) B0_SDC_SHIFT=$(C0_SDC_SHIFT) SDC_FILES="$(C0_SDC_FILES)" RTL_DEFINES=TRS_C0 \
  RTL_FILES="$(E0_RTL_FILES)" MACROS="$(E0_MACROS)" AREA_OUTLINE=1 XPROP_KNOWN="$(E0_FLAG_FLOPS)" B0_LOCK_FROZEN=1 \
  B0_REPORT_SCAN_ENABLE=1 \
  $(E0_LAYOUT)
E0_ECO_FIRST_MAKE = $(MAKE) --no-print-directory B0=$(E0_ECO_FIRST) A0_DIR=$(E0)/6_final $(E0_ECO_SETTINGS)
E0_ECO_MAKE = $(MAKE) --no-print-directory B0=$(E0_ECO) A0_DIR=$(E0_ECO_FIRST)/3_final $(E0_ECO_SETTINGS)

# C1's flag registers and the port word's burst bit, which the four-state check wants known
# after reset
E0_FLAG_FLOPS = u_coef.coef_held* u_report.report_held* u_report.port_burst*

synth-e0: e0-sources
	$(E0_MAKE) synth

floorplan-e0 place-e0 cts-e0 route-e0: synth-e0
	$(E0_MAKE) $(@:-e0=)

final-e0: synth-e0
	$(E0_MAKE) final
	$(E0_ECO_FIRST_MAKE) b0
	$(E0_ECO_MAKE) b0

# the floorplan check with E0's own figures on the placed layout, and on the final one
check-floorplan-e0: place-e0
	$(E0_MAKE) check-floorplan

check-floorplan-final-e0: final-e0
	mkdir -p $(E0_FINAL_DIR)/checks
	CHECK_DB=$(E0_FINAL_DIR)/final.odb SIZING=$(E0)/2_floorplan/sizing.tcl FLOORPLAN_FIGURES=e0 AREA_OUTLINE=1 \
	  STORE_ARRANGEMENT=$(E0_STORE_ARRANGEMENT) PIN_MIN_DISTANCE=$(E0_PIN_MIN_DISTANCE) MACRO_HALO=$(E0_MACRO_HALO) MACRO_CHANNEL=$(E0_MACRO_CHANNEL) \
	  FINAL_UTILIZATION=$(E0_FINAL_UTILIZATION) $(PLACE_ROUTE) scripts/check_floorplan.tcl 2>&1 | tee $(E0_FINAL_DIR)/checks/check_floorplan.log

# placement with its floorplan and scan check, the placed netlist's equivalence and the early sign-off
flow-ci-e0: synth-e0
	$(E0_MAKE) flow-ci

early-e0 equivalence-e0 pad-sources-e0 power-estimate-e0: synth-e0
	$(E0_MAKE) $(@:-e0=)

# the sign-off command on E0, in its own output folder; a partial or failing verdict fails
signoff-run-e0: final-e0
	signoff run signoff/$(DESIGN_NAME)_e0.toml --out $(E0)/signoff $(SIGNOFF_ARGS) 2>&1 | tee $(E0)/signoff.log
	grep -qE '^SIGNOFF (PASS|OPEN) ' $(E0)/signoff.log

# power and drop over the window of the last filter design, as for C0 and D0
signoff-window-e0: final-e0
	signoff run signoff/$(DESIGN_NAME)_e0_window.toml --only power,ir --out $(E0)/window 2>&1 | tee $(E0)/window.log
	grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL) ' $(E0)/window.log

# the project's own checks on E0's final layout: B0's and the floorplan check on the final
# database
signoff-checks-e0: final-e0
	failed=""; $(E0_ECO_MAKE) signoff-checks-b0 || failed="$$failed signoff-checks-b0"; \
	  $(MAKE) --no-print-directory check-floorplan-final-e0 || failed="$$failed check-floorplan-final-e0"; \
	  if [ -n "$$failed" ]; then echo "own checks of $(E0) failed:$$failed"; exit 1; fi; echo "own checks of $(E0): all passed"

# from an empty E0 folder: the layout, the sign-off command and the own checks, each run
# whatever the others give
signoff-e0:
	$(MAKE) clean-e0
	$(MAKE) final-e0
	status=0; $(MAKE) signoff-run-e0 || status=1; $(MAKE) signoff-checks-e0 || status=1; exit $$status

# one row of runs/runs.csv from E0's placed (record-e0) or routed stage (RUN=id)
record-e0:
	$(E0_MAKE) record RUN=$(RUN)

record-final-e0:
	$(E0_MAKE) record-final RUN=$(RUN)

cell-account-e0 clock-spread-e0:
	$(E0_MAKE) $(@:-e0=)

# the routed layout with the supply nets hidden, at D0's scale (573 pixels for 208.17 um), read
# with E0's macro views
final-picture-e0: MACROS = $(E0_MACROS)
final-picture-e0: final-e0
	IMAGE_DEF=$(E0_FINAL_DIR)/final.def IMAGE_PNG=$(abspath $(E0_FINAL_DIR))/final.png IMAGE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl > $(E0_FINAL_DIR)/picture.log 2>&1
	convert $(E0_FINAL_DIR)/final.png -resize 573x -colors 64 $(E0_FINAL_DIR)/final_small.png

clean-e0:
	rm -rf $(E0)

.DEFAULT_GOAL := $(e0_default_goal)

# the symbol store's two registered hops on E0's placed layout (E0_HOPS_DB for another database)
E0_HOPS_DB = $(E0)/3_place/placed.odb
hops-e0: place-e0
	HOPS_DB=$(E0_HOPS_DB) HOPS_OUT=$(E0)/hops.tsv SDC_FUNC=$(C0_SDC_FUNC) SLOW_LIB_FILES="$(E0_SLOW_LIB_FILES)" \
	  LEF_FILES="$(E0_LEF_FILES)" $(PLACE_ROUTE) d0/hops.tcl 2>&1 | tee $(E0)/hops.log
	$(LOG_CHECK) $(E0)/hops.log
	cat $(E0)/hops.tsv

# placement density maps of E0's placed and final layouts, 5 um bins (scripts/density_map.py)
density-map-e0:
	mkdir -p $(E0)/maps
	python3 scripts/density_map.py $(E0)/3_place/placed.def $(E0)/maps/placed.ppm 5 $(E0_LEF_FILES) | tee $(E0)/maps/placed.txt
	convert $(E0)/maps/placed.ppm $(E0)/maps/placed_density.png
	python3 scripts/density_map.py $(E0_FINAL_DIR)/final.def $(E0)/maps/final.ppm 5 $(E0_LEF_FILES) | tee $(E0)/maps/final.txt
	convert $(E0)/maps/final.ppm $(E0)/maps/final_density.png

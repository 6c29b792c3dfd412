# revision C1: C0 changed in metal alone (two sticky stall flags in STATUS and ID version 2).
# Its RTL and bench are C0's with the patches in eco/ applied to copies in build/c1, and its
# layout is a patch of C0's final routed database made from C0's spare cells
.PHONY: c1-sources c1-sources-locked synth-c1 taps-c1 final-c1 signoff-frozen-c1 signoff-run-c1 signoff-checks-c1 \
  signoff-c1 equivalence-c1 final-picture-c1 patch-picture-c1 clean-c1

c1_default_goal := $(.DEFAULT_GOAL)

C1 = build/c1
C1_STAMPS = $(C1)/stamps
C1_RTL_FILES = $(C1)/rtl/trs_pkg.sv $(filter-out $(C1)/rtl/trs_pkg.sv,$(patsubst rtl/%,$(C1)/rtl/%,$(RTL_FILES)))
C1_SDC_FUNC = $(C0_SDC_FUNC)

C1_MAKE = $(MAKE) --no-print-directory BUILD=$(C1) RTL_DEFINES=TRS_C0 RTL_FILES="$(C1_RTL_FILES)" \
  SYNTH_SDC=$(SDC_FUNC) SDC_FUNC=$(C0_SDC_FUNC) SDC_SHIFT=$(C0_SDC_SHIFT) SDC_FILES="$(C0_SDC_FILES)"

# copies of C0's RTL and of the bench with C1's patches; a copy whose content is unchanged
# keeps its date. Builds that run side by side take turns, by a lock file
c1-sources:
	mkdir -p $(C1)
	flock $(C1)/sources.lock $(MAKE) --no-print-directory c1-sources-locked

c1-sources-locked:
	rm -rf $(C1)/sources.new && mkdir -p $(C1)/sources.new
	cp -r rtl tb $(C1)/sources.new/
	patch -s -p0 -d $(C1)/sources.new < eco/c1_rtl.patch
	patch -s -p0 -d $(C1)/sources.new < eco/c1_bench.patch
	mkdir -p $(C1)/rtl $(C1)/tb
	rsync -rc --delete $(C1)/sources.new/rtl/ $(C1)/rtl/
	rsync -rc --delete $(C1)/sources.new/tb/ $(C1)/tb/
	rm -rf $(C1)/sources.new

# C1's RTL synthesized alone: the reference of the sign-off's equivalence check, not a layout
synth-c1: c1-sources
	$(C1_MAKE) synth

# the patch stage on C0's final database: its tap report, the patched netlist, the routing of
# the changed nets in a session that holds every other wire, the splice and the final views
C0_FINAL = $(C0_FINAL_DIR)
C1_TAPS_DIR = $(C1)/0_taps
C1_START_DIR = $(C1)/1_start
C1_ROUTE_DIR = $(C1)/2_route
C1_FINAL_DIR = $(C1)/3_final
C1_PATCH = eco/c1_patch.tcl eco/c1_nets.tcl

taps-c1: $(C1_TAPS_DIR)/taps.rpt

$(C1_STAMPS)/taps: FORCE
	@$(HASH) $@ $(C0_FINAL)/final.odb $(C0_FINAL)/final.spef $(C1_SDC_FUNC) $(LAYOUT_SETUP) eco/c1_taps.tcl $(C1_PATCH) \
	  $(TOOL_FILES) $(LIBRARY_SETTINGS) TOOL_VERSIONS="$(TOOL_VERSIONS)"

$(C1_TAPS_DIR)/taps.rpt: $(C1_STAMPS)/taps
	rm -rf $(C1_TAPS_DIR) && mkdir -p $(C1_TAPS_DIR)
	STAGE_DIR=$(C1_TAPS_DIR) C0_DB=$(C0_FINAL)/final.odb C0_SPEF=$(C0_FINAL)/final.spef C0_SDC_FUNC=$(C1_SDC_FUNC) \
	  $(PLACE_ROUTE) eco/c1_taps.tcl 2>&1 | tee $(C1_TAPS_DIR)/taps.log
	$(LOG_CHECK) $(C1_TAPS_DIR)/taps.log

$(C1_STAMPS)/start: FORCE
	@$(HASH) $@ $(C0_FINAL)/final.odb $(LAYOUT_SETUP) eco/c1_start.tcl $(C1_PATCH) $(TOOL_FILES) $(LIBRARY_SETTINGS) \
	  TOOL_VERSIONS="$(TOOL_VERSIONS)"

$(C1_START_DIR)/patched.def: $(C1_STAMPS)/start
	rm -rf $(C1_START_DIR) && mkdir -p $(C1_START_DIR)
	STAGE_DIR=$(C1_START_DIR) C0_DB=$(C0_FINAL)/final.odb $(PLACE_ROUTE) eco/c1_start.tcl 2>&1 | tee $(C1_START_DIR)/start.log
	$(LOG_CHECK) $(C1_START_DIR)/start.log

$(C1_STAMPS)/route: $(C1_START_DIR)/patched.def FORCE
	@$(HASH) $@ $(C1_START_DIR)/patched.def $(C1_START_DIR)/changed_nets.txt $(LAYOUT_SETUP) eco/c1_route.tcl eco/c1_nets.tcl eco/c1_route_faults.py \
	  $(TOOL_FILES) $(LIBRARY_SETTINGS) TOOL_VERSIONS="$(TOOL_VERSIONS)"

$(C1_ROUTE_DIR)/routed.def: $(C1_STAMPS)/route
	rm -rf $(C1_ROUTE_DIR) && mkdir -p $(C1_ROUTE_DIR)
	start=$$SECONDS; STAGE_DIR=$(C1_ROUTE_DIR) PATCHED_DEF=$(C1_START_DIR)/patched.def \
	  CHANGED_NETS=$(C1_START_DIR)/changed_nets.txt $(PLACE_ROUTE) eco/c1_route.tcl 2>&1 | tee $(C1_ROUTE_DIR)/route.log; \
	  echo "routing $$((SECONDS - start)) s" > $(C1_ROUTE_DIR)/runtime.txt
	$(LOG_CHECK) $(C1_ROUTE_DIR)/route.log
	python3 eco/c1_route_faults.py $(C1_ROUTE_DIR)/route_drc.rpt $(C1_START_DIR)/changed_nets.txt \
	  | tee $(C1_ROUTE_DIR)/route_faults.txt

$(C1_STAMPS)/final: $(C1_ROUTE_DIR)/routed.def FORCE
	@$(HASH) $@ $(C1_START_DIR)/patched.def $(C1_ROUTE_DIR)/routed.def eco/c1_splice.py $(C1_SDC_FUNC) $(LAYOUT_SETUP) \
	  eco/c1_final.tcl eco/c1_nets.tcl flow/stage_report.tcl $(B0_REPORT) flow/gds.py $(TOOL_FILES) $(LIBRARY_SETTINGS) \
	  $(CORNER_SETTINGS) TOOL_VERSIONS="$(TOOL_VERSIONS)" GDS_FILES="$(GDS_FILES)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)"

$(C1_FINAL_DIR)/final.gds: $(C1_STAMPS)/final
	rm -rf $(C1_FINAL_DIR) && mkdir -p $(C1_FINAL_DIR)
	python3 eco/c1_splice.py $(C1_START_DIR)/patched.def $(C1_ROUTE_DIR)/routed.def $(C1_START_DIR)/changed_nets.txt \
	  $(C1_FINAL_DIR)/spliced.def
	$(CORNER_SETTINGS) STAGE_DIR=$(C1_FINAL_DIR) SPLICED_DEF=$(C1_FINAL_DIR)/spliced.def \
	  CHANGED_NETS=$(C1_START_DIR)/changed_nets.txt C1_SDC_FUNC=$(C1_SDC_FUNC) B0_HOLD_MARGIN=$(B0_HOLD_MARGIN) \
	  $(PLACE_ROUTE) eco/c1_final.tcl 2>&1 | tee $(C1_FINAL_DIR)/final.log
	$(LOG_CHECK) $(C1_FINAL_DIR)/final.log
	GDS_FILES="$(GDS_FILES)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  $(PYTHON_EXE) flow/gds.py $(C1_FINAL_DIR)/final.def $@.tmp $(PLATFORM_DIR)/KLayout/asap7.lyt 2>&1 | tee $(C1_FINAL_DIR)/gds.log
	mv $@.tmp $@

# C0's final layout first, then C1's sources, synthesis and patch stage
final-c1: final-c0 synth-c1 taps-c1
	$(MAKE) --no-print-directory $(C1_FINAL_DIR)/final.gds

# the layers that the change must keep, before the whole sign-off run
signoff-frozen-c1: final-c1
	signoff run signoff/$(DESIGN_NAME)_c1.toml --only frozen --out $(C1)/signoff_frozen 2>&1 | tee $(C1)/signoff_frozen.log
	grep -qE '^PASS +frozen ' $(C1)/signoff_frozen.log

# the sign-off command on C1, in its own output folder; a partial or failing verdict fails
signoff-run-c1: final-c1
	signoff run signoff/$(DESIGN_NAME)_c1.toml --out $(C1)/signoff $(SIGNOFF_ARGS) 2>&1 | tee $(C1)/signoff.log
	grep -qE '^SIGNOFF (PASS|OPEN) ' $(C1)/signoff.log

# the project's own checks on C1's final layout, with C0's floorplan, chains and constraints;
# the four-state check also wants the two flags and the port word's bit known after reset.
# They are B0's targets on C1's final folder, which C1's own stages build, hence -o
C1_FLAG_FLOPS = spare_g23_flop0 spare_g21_flop0 spare_g26_flop0
C1_CHECK_MAKE = $(MAKE) --no-print-directory -o $(C1_FINAL_DIR)/final.gds B0=$(C1) B0_PASSES=1 A0_DIR=$(C0_FINAL) A0_SYNTH=$(C1)/1_synth/$(DESIGN_NAME).v \
  A0_FLOORPLAN_DEF=$(C0)/2_floorplan/floorplan.def A0_CHAINS=$(C0)/3_place/scan_chains.txt \
  B0_SDC_FUNC=$(C0_SDC_FUNC) B0_SDC_SHIFT=$(C0_SDC_SHIFT) SDC_FILES="$(C0_SDC_FILES)" RTL_DEFINES=TRS_C0 \
  RTL_FILES="$(C1_RTL_FILES)" AREA_OUTLINE=1 XPROP_KNOWN="$(C1_FLAG_FLOPS)"

signoff-checks-c1: final-c1
	failed=""; for check in check-area-b0 check-clocks-b0 check-macro-pins-b0 check-scan-shift-b0 check-xprop-b0; do \
	  $(C1_CHECK_MAKE) $$check || failed="$$failed $$check"; done; \
	  $(MAKE) --no-print-directory equivalence-c1 || failed="$$failed equivalence-c1"; \
	  if [ -n "$$failed" ]; then echo "own checks of $(C1) failed:$$failed"; exit 1; fi; echo "own checks of $(C1): all passed"

# C1's equivalence chain has two links. The first, C1's final netlist against C1's synthesized
# netlist, is the sign-off command's equiv check. The second is this one: C1's synthesized
# netlist against C1's RTL, with C1's synthesis stages as hints, as the flow's placed-netlist
# proof takes its own
equivalence-c1: synth-c1
	$(EQUIVALENCE) $(C1)/equivalence $(C1)/1_synth/$(DESIGN_NAME).v $(C1)/1_synth "$(C1_RTL_FILES)" "$(SLOW_LIB_FILES)" TRS_C0

# from an empty C1 folder: the layout, the sign-off command and the own checks, each run
# whatever the others give
signoff-c1:
	$(MAKE) clean-c1
	$(MAKE) final-c1
	status=0; $(MAKE) signoff-run-c1 || status=1; $(MAKE) signoff-checks-c1 || status=1; exit $$status

# the layout with the supply nets hidden, a 640 pixel copy, and a close-up of the patch's nets,
# brightened, over the same view of C1's layout, dimmed
final-picture-c1: final-c1
	IMAGE_DEF=$(C1_FINAL_DIR)/final.def IMAGE_PNG=$(abspath $(C1_FINAL_DIR))/final.png IMAGE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl > $(C1_FINAL_DIR)/picture.log 2>&1
	convert $(C1_FINAL_DIR)/final.png -resize 640x -colors 64 $(C1_FINAL_DIR)/final_small.png

patch-picture-c1: final-c1
	python3 scripts/def_nets.py $(C1_FINAL_DIR)/final.def $(C1_START_DIR)/changed_nets.txt $(C1_FINAL_DIR)/patch_view.def
	for view in patch_view final; do \
	  IMAGE_DEF=$(C1_FINAL_DIR)/$$view.def IMAGE_PNG=$(abspath $(C1_FINAL_DIR))/$${view}_area.png IMAGE_AREA="120 65 232 150" \
	    IMAGE_RESOLUTION=0.05 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/patch_image.tcl \
	    > $(C1_FINAL_DIR)/patch_picture_$$view.log 2>&1; \
	done
	convert $(C1_FINAL_DIR)/final_area.png -fill black -colorize 82% $(C1_FINAL_DIR)/final_area_dim.png
	convert $(C1_FINAL_DIR)/patch_view_area.png -fuzz 2% -transparent black -channel RGB -level 0,45% +channel \
	  $(C1_FINAL_DIR)/patch_view_clear.png
	composite $(C1_FINAL_DIR)/patch_view_clear.png $(C1_FINAL_DIR)/final_area_dim.png $(C1_FINAL_DIR)/patch.png
	convert $(C1_FINAL_DIR)/patch.png -resize 900x -colors 64 $(C1_FINAL_DIR)/patch_small.png

clean-c1:
	rm -rf $(C1)

.DEFAULT_GOAL := $(c1_default_goal)

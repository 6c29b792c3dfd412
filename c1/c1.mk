# revision C1: C0 changed in metal alone (two sticky stall flags in STATUS and ID version 2).
# Its RTL and bench are C0's with the patches in eco/ applied to copies in build/c1, and its
# layout is a patch of C0's final routed database made from C0's spare cells
.PHONY: c1-sources synth-c1 clean-c1

c1_default_goal := $(.DEFAULT_GOAL)

C1 = build/c1
C1_RTL_FILES = $(C1)/rtl/trs_pkg.sv $(filter-out $(C1)/rtl/trs_pkg.sv,$(patsubst rtl/%,$(C1)/rtl/%,$(RTL_FILES)))

C1_MAKE = $(MAKE) --no-print-directory BUILD=$(C1) RTL_DEFINES=TRS_C0 RTL_FILES="$(C1_RTL_FILES)" \
  SYNTH_SDC=$(SDC_FUNC) SDC_FUNC=$(C0_SDC_FUNC) SDC_SHIFT=$(C0_SDC_SHIFT) SDC_FILES="$(C0_SDC_FILES)"

# copies of C0's RTL and of the bench with C1's patches; a copy whose content is unchanged
# keeps its date
c1-sources:
	rm -rf $(C1)/sources.new && mkdir -p $(C1)/sources.new
	cp -r rtl tb $(C1)/sources.new/
	patch -s -p0 -d $(C1)/sources.new < eco/c1_rtl.patch
	if [ -f eco/c1_bench.patch ]; then patch -s -p0 -d $(C1)/sources.new < eco/c1_bench.patch; fi
	mkdir -p $(C1)/rtl $(C1)/tb
	rsync -rc --delete $(C1)/sources.new/rtl/ $(C1)/rtl/
	rsync -rc --delete $(C1)/sources.new/tb/ $(C1)/tb/
	rm -rf $(C1)/sources.new

# C1's RTL synthesized alone: the reference of the equivalence checks, not a layout
synth-c1: c1-sources
	$(C1_MAKE) synth

clean-c1:
	rm -rf $(C1)

.DEFAULT_GOAL := $(c1_default_goal)

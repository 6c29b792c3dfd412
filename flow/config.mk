export DESIGN_NAME = hatvan_trs
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export THREADS = 8

# sources
RTL_FILES = rtl/trs_pkg.sv $(filter-out rtl/trs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# macros that select a revision's RTL (revision C0 sets TRS_C0)
RTL_DEFINES =
SDC_FUNC = constraints/hatvan_trs_func.sdc
SDC_SHIFT = constraints/hatvan_trs_shift.sdc
# synthesis reads the functional constraints of the 900 MHz block, which source only files of
# their own folder
SYNTH_SDC = $(SDC_FUNC)
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT) constraints/hatvan_trs_func_common.sdc constraints/hatvan_trs_electrical.sdc \
  constraints/hatvan_trs_crossings.sdc

# kit views at the slow corner (SS, 0.63 V, 100 C), macros last
VT_FLAVORS = R L SL
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
MACROS = fakeram_256x64 fakeregfile_128x64 fakeram7_256x32 fakeregfile_32x46
LIB_KINDS = AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz \
            OA_%VT_SS_nldm_211120.lib.gz SEQ_%VT_SS_nldm_220123.lib \
            SIMPLE_%VT_SS_nldm_211120.lib.gz
export SLOW_LIB_FILES = $(foreach vt,$(VT_FLAVORS),$(foreach kind,$(LIB_KINDS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(kind)))) \
                        $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
export LEF_FILES = $(TECH_LEF) $(foreach vt,$(VT_FLAVORS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# fast corner (FF, 0.77 V, 0 C) for the stages from the clock tree on; the SRAMs have one view
FAST_LIB_KINDS = $(subst _SS_,_FF_,$(LIB_KINDS))
export FAST_LIB_FILES = $(foreach vt,$(VT_FLAVORS),$(foreach kind,$(FAST_LIB_KINDS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(kind)))) \
                        $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# floorplan; the outline is fixed at RTL freeze: the frozen netlist's 18,030 um2 of
# cells and SRAMs at 53 %, 3:2, with the height on whole rail pairs
export CORE_UTILIZATION = 0.53
export CORE_ASPECT = 1.5
export CORE_WIDTH = 225.99
export CORE_HEIGHT = 150.66
export CORE_MARGIN_Y = 2.16
export MACRO_CHANNEL = 10
export MACRO_HALO = 2
export TAP_DISTANCE = 25

# M5 straps of the grid, which the macro places keep clear of the pin edges
export M5_STRAP_PITCH = 5.4
export M5_STRAP_OFFSET = 0.3

# M6 strap width and M8 strap pitch (um); the M9 straps are the block's supply pins and stay
export M6_STRAP_WIDTH = 0.288
export M8_STRAP_SPACING = 1.5
export M8_STRAP_PITCH = 7

# macro clock buffers that one net above the leaves may carry (0: any number)
export MACRO_CLOCK_TAP_LIMIT = 2

# SRAM clock taps chosen by arrival as well as by distance (flow/macro_clock_leads.tcl), on every
# level: a source whose lead over the mean clk_core register (ps, slow corner, placement
# parasitics) falls outside this window moves to another tap net. The own clock check's budget is
# -6 to 43 ps on the final layout, and run d06's leads grew by about 5 ps from the clock tree stage
# to the final layout, so the window's top stays 13 ps under the budget. D0's run d06, the grade's
# g05 and A0's r17, built without it, led by up to 48.0, 60.4 and 44.3 ps
export MACRO_CLOCK_LEAD_WINDOW = 5 30

# how far from its pin (um) an SRAM clock source may move to another tap net, and the cells that it
# may take, the placed one first (a direct buffer per pin; a feed buffer before an SRAM's own clock
# gates)
export MACRO_CLOCK_TAP_REACH = 60
# and the transition (ps, slow corner, placement parasitics) that a moved source may leave at the
# pins it drives: 10 ps under the own clock check's 60 ps, which the estimate came within 2.3 ps of
export MACRO_CLOCK_SLEW_LIMIT = 50
export MACRO_CLOCK_DIRECT_CELLS = BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_R
export MACRO_CLOCK_FEED_CELLS = BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_R

# placement
export PLACE_DENSITY = 0.62
export PLACE_SEED = 1

# power grid estimate at the typical corner (TT, 0.7 V)
TYPICAL_LIB_KINDS = $(subst _SS_,_TT_,$(LIB_KINDS))
export TYPICAL_LIB_FILES = $(foreach vt,$(VT_FLAVORS),$(foreach kind,$(TYPICAL_LIB_KINDS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(kind)))) \
                           $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export SUPPLY_VOLTS = 0.7
export LOGIC_POWER_MW = 30

# clock trees, and repair at both corners behind them (times in ps)
CORNERS = slow fast
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_MAX_SLEW = 48
export CTS_MAX_SKEW = 30
export SETUP_MARGIN = 0
export HOLD_MARGIN = 10

# routing: layer shares held back from the global router, and the least setup slack
# (ps) after repair on the global routes that goes on to detailed routing
export ROUTE_ADJUSTMENTS = M2 0.5 M3 0.25 M4-M7 0.1
export ROUTE_MIN_SLACK = -25

# fill after routing, in every flavour, since a gap takes the implant of its neighbours
export FILL_CELLS = $(foreach vt,$(VT_FLAVORS),DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                      DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# revision C0's layout: spare groups on a grid of this pitch (um), none in A0 and the grade; and
# whether the timing-driven placer adds repair cells of its own (0: repair after it adds them)
SPARE_PITCH = 0
PLACER_REPAIR = 1

# revision D0's floorplan and placement (d0/floorplan.mk): each macro's pin edge on a track, the
# least distance between pins, padding in sites around each cell in global placement, the number
# of spare groups, and the register clusters that get a group each; empty elsewhere
PLACE_PADDING =
SPARE_GROUPS =
MACRO_PIN_TRACK =
PIN_MIN_DISTANCE =
SPARE_CLUSTER_FILE =

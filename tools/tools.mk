# team tools: synthesis, place and route, simulation, equivalence
SYNTHESIS = gatesyn tools/synth.tcl
PLACE_ROUTE = laypnr -exit -no_splash -threads $(THREADS)
EQUIVALENCE = tools/eqcheck.sh
SIMULATOR = poppy

# four-state simulation of the final netlist from X
XPROP = tools/xprop.sh

# the bench's workload on a gate netlist, with the toggles and high time of every pin
ACTIVITY = tools/activity.sh

# a stage log fails on messages that mean a constraint matched nothing or a step gave up
LOG_CHECK = tools/check_log.sh

# the tree builder's own bounds on slew and skew, from the settings in flow/config.mk;
# without a skew bound it spends skew on timing
CTS_ARGS = -max_slew $(CTS_MAX_SLEW) -max_skew $(CTS_MAX_SKEW)

TOOL_FILES = tools/tools.mk tools/synth.tcl tools/eqcheck.sh tools/check_log.sh

# a new tool version reruns every stage
TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr -version 2>&1; eqcheck --version 2>&1)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

# Versions go into the stage stamps, so a new tool reruns its stages.
SYNTHESIS_VERSION := $(shell $(SYNTHESIS_TOOL) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) --version 2>/dev/null)
EQUIVALENCE_VERSION := $(shell $(EQUIVALENCE_TOOL) --version 2>/dev/null)

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR[,BLACKBOX LIBERTY ...])
synthesize = SIGNOFF_MODE=func $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS) $(5) \
	> $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }

# A constraint that names nothing is only a warning to the timer: the layout stage fails on it.
UNMATCHED_CONSTRAINT := \[WARNING STA-[0-9]+\] .*(not found|does nothing|is left out)

# $(call layout,RESULTS_DIR,STAGE_SCRIPT,LOG_NAME)
layout = RESULTS_DIR=$(1) SIGNOFF_MODE=func $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(2) \
	> $(1)/$(3).log 2>&1 || { tail -20 $(1)/$(3).log; exit 1; }; \
	if grep -E '$(UNMATCHED_CONSTRAINT)' $(1)/$(3).log; then echo "$(3): constraints that match nothing" >&2; exit 1; fi

# $(call timer,SCRIPT,LOG): a timing script of OpenROAD commands in a session of its own
timer = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# $(call equivalence,TOP,FILE_LIST,NETLIST,STAGES,WORK): eqcheck against the RTL, guided by the synthesis stages
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)

# $(SIMULATE) FILE_LIST TOP SEED [PLUSARGS]: four-state run without timing, for the gate-level checks
SIMULATE := tools/simulate.sh

# The lane's abstract keeps the shapes near its edge, by an option of the layout tool's own.
export LANE_ABSTRACT := tools/lane_abstract.tcl

# The lane's clock trunk keeps to M5 and M6 and its branches to one length, by a command of the layout tool's own.
export LANE_CLOCK_ROUTING := tools/lane_clock_routing.tcl

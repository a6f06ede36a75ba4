FIGURES := build/figures
SNAPSHOT := $(FIGURES)/snapshot
FLAT := $(FIGURES)/flat
SIGNOFF_RUNS := build/signoff

# The routed lane and the top's latest routed stage (route until the top's final stage exists).
FIGURES_LANE_STAGE ?= final
FIGURES_TOP_STAGE ?= final
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_OPTIONS ?=
FIGURE_LEFS = $(KIT_LEFS) $(MEMORY_LEFS)

.PHONY: figures figures-selftest figures-snapshot flat-timing flat-timing-selftest
.PHONY: figures-utilization figures-slvt figures-channels figures-rows figures-power design-figures-selftest

figures: flat-timing figures-utilization figures-slvt figures-channels figures-rows figures-power
figures-selftest: flat-timing-selftest design-figures-selftest

# inputs

LANE_FIGURE_FILES := $(addprefix $(LANE)/$(FIGURES_LANE_STAGE).,v def spef) $(LANE)/rfft_lane.lef
TOP_FIGURE_FILES := $(addprefix $(TOP)/$(FIGURES_TOP_STAGE).,v def spef)
LANE_COPY := $(SNAPSHOT)/rfft_lane
TOP_COPY := $(SNAPSHOT)/rfft_top

# The flow may rewrite a stage during a long check, so every figure reads one copy of the inputs, taken at once.
# The copy is replaced only when its hashes change, and the flow's own targets are never made from here.
figures-snapshot: $(SNAPSHOT)/inputs.stamp

$(SNAPSHOT)/inputs.stamp: FORCE
	@for file in $(LANE_FIGURE_FILES) $(TOP_FIGURE_FILES); do \
	  [ -f $$file ] || { echo "$$file is missing: build that stage first" >&2; exit 1; }; \
	done
	@rm -rf $(SNAPSHOT)/new
	@mkdir -p $(SNAPSHOT)/new/rfft_lane $(SNAPSHOT)/new/rfft_top
	@cp -p $(LANE_FIGURE_FILES) $(SNAPSHOT)/new/rfft_lane/
	@cp -p $(TOP_FIGURE_FILES) $(SNAPSHOT)/new/rfft_top/
	@cd $(SNAPSHOT)/new && sha256sum rfft_lane/* rfft_top/* > inputs.stamp
	@if cmp -s $(SNAPSHOT)/new/inputs.stamp $@; then rm -rf $(SNAPSHOT)/new; else \
	  rm -rf $(LANE_COPY) $(TOP_COPY); mv $(SNAPSHOT)/new/rfft_lane $(SNAPSHOT)/new/rfft_top $(SNAPSHOT)/; \
	  mv $(SNAPSHOT)/new/inputs.stamp $@; rm -rf $(SNAPSHOT)/new; echo "figures: new copy of the inputs in $(SNAPSHOT)"; \
	fi

FLAT_INPUTS = LANE_NETLIST=$(LANE_COPY)/$(FIGURES_LANE_STAGE).v LANE_PARASITICS=$(LANE_COPY)/$(FIGURES_LANE_STAGE).spef \
	TOP_NETLIST=$(TOP_COPY)/$(FIGURES_TOP_STAGE).v TOP_PARASITICS=$(TOP_COPY)/$(FIGURES_TOP_STAGE).spef
LANE_LAYOUT = $(LANE_COPY)/$(FIGURES_LANE_STAGE).def
TOP_LAYOUT = $(TOP_COPY)/$(FIGURES_TOP_STAGE).def

# flat timing, one session for each mode and corner

$(FLAT)/%/lane_ports.tsv: $(SNAPSHOT)/inputs.stamp checks/flat_timing.tcl checks/clock_trace.tcl checks/timer_session.tcl \
  flow/common.tcl constraints/rfft_top.sdc
	rm -rf $(@D)
	mkdir -p $(@D)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_OUTPUT=$(@D) $(FLAT_INPUTS) \
	  $(call timer,checks/flat_timing.tcl,$(@D)/timer.log) || { tail -20 $(@D)/timer.log; exit 1; }

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run)/lane_ports.tsv)
	python3 checks/flat_timing.py $(FLAT_OPTIONS) $(addprefix $(FLAT)/,$(FLAT_RUNS)) | tee $(FLAT)/figures.txt

# The lane's own clock tree, timed as its own sign-off times it, beside the flat run's lanes
LANE_TREE := $(FIGURES)/lane_tree
.PHONY: clock-paths
$(LANE_TREE)/%/clock_tree.tsv: $(SNAPSHOT)/inputs.stamp checks/lane_clock_tree.tcl checks/clock_trace.tcl checks/timer_session.tcl \
  flow/common.tcl \
  constraints/rfft_lane.sdc
	rm -rf $(@D)
	mkdir -p $(@D)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_OUTPUT=$(@D) $(FLAT_INPUTS) \
	  $(call timer,checks/lane_clock_tree.tcl,$(@D)/timer.log) || { tail -20 $(@D)/timer.log; exit 1; }

clock-paths: $(FLAT)/func_SS/lane_ports.tsv $(LANE_TREE)/func_SS/clock_tree.tsv
	python3 checks/lane_clock_paths.py --flat $(FLAT)/func_SS --lane $(LANE_TREE)/func_SS | tee $(FIGURES)/clock_paths.txt

# A SPEF piece turns the wire from u_lane5's clock pin to its first buffer into 900 ohm and 300 fF, which clocks
# that lane's registers about 300 ps late. The skew over all registers, the lane pins' spread and that lane's
# port pairs must miss, and the skew fails even with the budgets reported only. A run without results fails too.
FLAT_FAULTS := $(FLAT)/selftest
flat-timing-selftest: $(SNAPSHOT)/inputs.stamp
	rm -rf $(FLAT_FAULTS)
	mkdir -p $(FLAT_FAULTS)/late_lane $(FLAT_FAULTS)/empty
	FLAT_MODE=func FLAT_CORNER=SS FLAT_OUTPUT=$(FLAT_FAULTS)/late_lane $(FLAT_INPUTS) \
	  FLAT_EXTRA_PARASITICS="u_lane5 tests/cases/figures/lane_clock_entry.spef" \
	  $(call timer,checks/flat_timing.tcl,$(FLAT_FAULTS)/late_lane/timer.log) \
	  || { tail -20 $(FLAT_FAULTS)/late_lane/timer.log; exit 1; }
	@if python3 checks/flat_timing.py --budgets-report-only $(FLAT_FAULTS)/late_lane > $(FLAT_FAULTS)/late_lane.txt; then \
	  cat $(FLAT_FAULTS)/late_lane.txt; echo "flat timing passed a lane clocked 300 ps late" >&2; exit 1; \
	fi
	@cat $(FLAT_FAULTS)/late_lane.txt
	@grep -Eq '^MISS skew clk func/SS: .* at u_lane5/' $(FLAT_FAULTS)/late_lane.txt
	@grep -Eq '^MISS spread of the lane pins func/SS: .* at u_lane5/[^ ]* late' $(FLAT_FAULTS)/late_lane.txt
	@grep -Eq '^MISS lane port pairs func/SS .* at u_lane5/' $(FLAT_FAULTS)/late_lane.txt
	@if python3 checks/flat_timing.py $(FLAT_FAULTS)/empty > $(FLAT_FAULTS)/empty.txt; then \
	  cat $(FLAT_FAULTS)/empty.txt; echo "flat timing passed a run without results" >&2; exit 1; \
	fi
	@cat $(FLAT_FAULTS)/empty.txt
	@grep -Eq '^MISS run .*empty: cannot be evaluated' $(FLAT_FAULTS)/empty.txt
	@echo "flat timing failed the late lane and the empty run, as it must"

# utilization, thresholds, channels and rows, from the copies of the routed levels

UTILIZATION_OPTIONS ?=
figures-utilization: $(SNAPSHOT)/inputs.stamp
	python3 checks/design_figures.py utilization --def $(LANE_LAYOUT) --lef $(FIGURE_LEFS) $(UTILIZATION_OPTIONS) \
	  | tee $(FIGURES)/utilization.txt

figures-slvt: $(SNAPSHOT)/inputs.stamp
	python3 checks/design_figures.py slvt --lane-def $(LANE_LAYOUT) --top-def $(TOP_LAYOUT) \
	  --lef $(FIGURE_LEFS) $(LANE_COPY)/rfft_lane.lef | tee $(FIGURES)/slvt.txt

figures-channels: $(SNAPSHOT)/inputs.stamp
	python3 checks/design_figures.py channels --def $(TOP_LAYOUT) --lef $(FIGURE_LEFS) \
	  $(LANE_COPY)/rfft_lane.lef | tee $(FIGURES)/channels.txt

figures-rows: $(SNAPSHOT)/inputs.stamp
	python3 checks/design_figures.py rows --def $(LANE_LAYOUT) --lef $(FIGURE_LEFS) \
	  | tee $(FIGURES)/rows_lane.txt
	python3 checks/design_figures.py rows --def $(TOP_LAYOUT) --lef $(FIGURE_LEFS) \
	  $(LANE_COPY)/rfft_lane.lef | tee $(FIGURES)/rows_top.txt

# macro power, from the power runs of the last whole sign-off of each level
figures-power:
	@mkdir -p $(FIGURES)
	python3 checks/design_figures.py power \
	  --level lane=$(SIGNOFF_RUNS)/rfft_lane/power/instances.tsv --report lane=$(SIGNOFF_RUNS)/rfft_lane/report.json \
	  --config lane=signoff/rfft_lane.toml \
	  --level top=$(SIGNOFF_RUNS)/rfft_top/power/instances.tsv --report top=$(SIGNOFF_RUNS)/rfft_top/report.json \
	  --config top=signoff/rfft_top.toml \
	  | tee $(FIGURES)/power.txt

# Each small case holds its faults: a crowded lane (59.6%, SLVT 31%, cells in short rows east of a memory
# without taps), a top with a 20 um column channel, two 14 um row channels and an untapped strip row, and a
# 256x34 memory at 1.21 mW. A missing file must fail as well.
FIGURE_CASES := tests/cases/figures
FIGURE_FAULTS := $(FIGURES)/selftest
CASE_LEFS = $(FIGURE_LEFS) $(FIGURE_CASES)/rfft_lane.lef
design-figures-selftest:
	@rm -rf $(FIGURE_FAULTS)
	@mkdir -p $(FIGURE_FAULTS)
	@for case in \
	  "utilization utilization --def $(FIGURE_CASES)/lane_crowded.def --lef $(FIGURE_LEFS)" \
	  "slvt slvt --lane-def $(FIGURE_CASES)/lane_crowded.def --top-def $(FIGURE_CASES)/top_wide.def --lef $(CASE_LEFS)" \
	  "channels channels --def $(FIGURE_CASES)/top_wide.def --lef $(CASE_LEFS)" \
	  "rows_lane rows --def $(FIGURE_CASES)/lane_crowded.def --lef $(FIGURE_LEFS)" \
	  "rows_top rows --def $(FIGURE_CASES)/top_wide.def --lef $(CASE_LEFS)" \
	  "power power --level lane=$(FIGURE_CASES)/power_low.tsv" \
	  "missing power --level lane=$(FIGURE_CASES)/missing.tsv"; do \
	  set -- $$case; name=$$1; shift; \
	  if python3 checks/design_figures.py "$$@" > $(FIGURE_FAULTS)/$$name.txt; then \
	    cat $(FIGURE_FAULTS)/$$name.txt; echo "design figures passed the bad case $$name" >&2; exit 1; \
	  fi; \
	  cat $(FIGURE_FAULTS)/$$name.txt; \
	done
	@grep -q '^MISS utilization 59.61% ' $(FIGURE_FAULTS)/utilization.txt
	@grep -q '^MISS SLVT share of the lane 31.03%' $(FIGURE_FAULTS)/slvt.txt
	@grep -Ec '^MISS channel .* \(east\) 20.000 um' $(FIGURE_FAULTS)/channels.txt | grep -qx 4
	@grep -Ec '^MISS channel .* \(north\) 14.000 um' $(FIGURE_FAULTS)/channels.txt | grep -qx 2
	@grep -q '^MISS short rows of .*: 20 of 23 segments' $(FIGURE_FAULTS)/rows_lane.txt
	@grep -q '^  strip_row_0 at y 120.150' $(FIGURE_FAULTS)/rows_top.txt
	@grep -q '^MISS lane u_dc.u_buffer0.u_macro (fakeram7_256x34) 1.210 mW' $(FIGURE_FAULTS)/power.txt
	@grep -c '^PASS lane' $(FIGURE_FAULTS)/power.txt | grep -qx 2
	@grep -q '^MISS power: cannot read' $(FIGURE_FAULTS)/missing.txt
	@echo "design figures failed every bad case, as they must"

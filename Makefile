SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
LANE_FILES ?= rtl/files_lane.f
TOP_FILES ?= rtl/files_top.f

LANE := build/rfft_lane
TOP := build/rfft_top

include tools/tools.mk
include mk/model.mk
include mk/checks.mk
include mk/figures.mk
include mk/final.mk
include mk/final_bench.mk

.PHONY: clock-top route-top final-top gds-top views-top handoff handoff-final signoff
.PHONY: synth-lane floorplan-lane place-lane clock-lane route-lane final-lane gds-lane views-lane synth-top floorplan-top place-top
.PHONY: ci-flow equivalence-lane check-floorplan check-floorplan-selftest clean FORCE

# Sources of a file list: every line but comments and +options.
sources_of = $(shell sed -e 's://.*::' -e 's:#.*::' -e '/^[[:space:]]*+/d' $(1) 2>/dev/null)

# A stage reruns when the hash of its inputs changes, whatever their dates: a stamp holds the hash
# and is rewritten only when it differs.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_COMMON := flow/common.tcl flow/scan.tcl

# lane

synth-lane: $(LANE)/synth.v
floorplan-lane: $(LANE)/floorplan.odb
place-lane: $(LANE)/place.odb

$(LANE_FILES):
	@echo "$@ is missing: the lane RTL lists its files there" >&2
	@exit 1

$(LANE)/synth.stamp: $(LANE_FILES) FORCE
	$(call stamp,$(SYNTHESIS_VERSION),$(LANE_FILES) $(call sources_of,$(LANE_FILES)) tools/synth.tcl constraints/rfft_lane.sdc)

$(LANE)/synth.v: $(LANE)/synth.stamp
	$(call synthesize,rfft_lane,$(LANE_FILES),constraints/rfft_lane.sdc,$(LANE))

$(LANE)/floorplan.stamp: $(LANE)/synth.v FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_lane.sdc \
	  flow/rfft_lane/setup.tcl flow/rfft_lane/floorplan.tcl flow/rfft_lane/pdn.tcl)

$(LANE)/floorplan.odb: $(LANE)/floorplan.stamp
	$(call layout,$(LANE),flow/rfft_lane/floorplan.tcl,floorplan)

$(LANE)/place.stamp: $(LANE)/floorplan.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_lane.sdc \
	  flow/rfft_lane/setup.tcl flow/rfft_lane/place.tcl)

$(LANE)/place.odb: $(LANE)/place.stamp
	$(call layout,$(LANE),flow/rfft_lane/place.tcl,place)

clock-lane: $(LANE)/clock.odb
route-lane: $(LANE)/route.odb
final-lane: $(LANE)/final.odb
gds-lane: $(LANE)/final.gds

$(LANE)/clock.stamp: $(LANE)/place.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_lane.sdc \
	  flow/rfft_lane/setup.tcl flow/rfft_lane/clock.tcl flow/rfft_lane/clock_trunk.tcl $(LANE_CLOCK_ROUTING))

$(LANE)/clock.odb: $(LANE)/clock.stamp
	$(call layout,$(LANE),flow/rfft_lane/clock.tcl,clock)

$(LANE)/route.stamp: $(LANE)/clock.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_lane.sdc \
	  flow/rfft_lane/setup.tcl flow/rfft_lane/route.tcl)

$(LANE)/route.odb: $(LANE)/route.stamp
	$(call layout,$(LANE),flow/rfft_lane/route.tcl,route)

$(LANE)/final.stamp: $(LANE)/route.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_lane.sdc \
	  flow/rfft_lane/setup.tcl flow/rfft_lane/eco.tcl flow/rfft_lane/clock_trunk.tcl)

$(LANE)/final.odb: $(LANE)/final.stamp
	$(call layout,$(LANE),flow/rfft_lane/eco.tcl,final)

# GDS: the routed DEF merged with the kit's cell layouts by KLayout; the memories have no layout of their own
KIT_GDS := $(foreach flavour,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MEMORY_LEFS := $(foreach memory,fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(memory).lef)
PYTHON_EXE ?= python3

# $(call merge_gds,DESIGN,RESULTS_DIR,EXTRA_LEFS,EXTRA_GDS)
define merge_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(KIT_LEFS) $(3) --reference-dir $(2)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/final.def \
	  -rd in_files="$(KIT_GDS) $(4)" -rd seal_file="" -rd out_file=$(2)/final.gds \
	  -rd tech_file=$(2)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(2)/gds.log 2>&1 \
	  || { tail -20 $(2)/gds.log; exit 1; }
endef

$(LANE)/final.gds: $(LANE)/final.odb
	$(call merge_gds,rfft_lane,$(LANE),$(MEMORY_LEFS),)

# lane views for the top, from the latest lane stage
LANE_VIEW_STAGE ?= final
views-lane: $(LANE)/rfft_lane.lef

$(LANE)/views.stamp: $(LANE)/$(LANE_VIEW_STAGE).odb FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LANE_VIEW_STAGE),$(filter-out FORCE,$^) $(LAYOUT_COMMON) \
	  constraints/rfft_lane.sdc flow/rfft_lane/setup.tcl flow/rfft_lane/views.tcl $(LANE_ABSTRACT) \
	  flow/abstract_pins.py)

# The abstract: the layout tool's, with the lane's own wire at each pin given to the pin (flow/abstract_pins.py)
define abstract_pins
	$(PYTHON_EXE) flow/abstract_pins.py --bloated $(1)/abstract/bloated.lef --exact $(1)/abstract/exact.lef \
	  --close-cuts V1,V2,V3,V4,V5 --out $(1)/rfft_lane.lef
endef

$(LANE)/rfft_lane.lef: $(LANE)/views.stamp
	VIEW_STAGE=$(LANE_VIEW_STAGE) VIEW_CORNER=SS $(call layout,$(LANE),flow/rfft_lane/views.tcl,views_ss)
	$(call abstract_pins,$(LANE))
	VIEW_STAGE=$(LANE_VIEW_STAGE) VIEW_CORNER=TT $(call layout,$(LANE),flow/rfft_lane/views.tcl,views_tt)
	VIEW_STAGE=$(LANE_VIEW_STAGE) VIEW_CORNER=FF $(call layout,$(LANE),flow/rfft_lane/views.tcl,views_ff)

# equivalence of the placed, scan-stitched lane with the RTL
equivalence-lane: $(LANE)/equivalence.pass

$(LANE)/equivalence.stamp: $(LANE)/place.odb FORCE
	$(call stamp,$(EQUIVALENCE_VERSION) $(SYNTHESIS_VERSION),$(LANE)/place.v $(LANE_FILES) \
	  $(call sources_of,$(LANE_FILES)) tools/equivalence.sh tools/drop_output_ports.py)

$(LANE)/equivalence.pass: $(LANE)/equivalence.stamp
	rm -f $@
	$(call equivalence,rfft_lane,$(LANE_FILES),$(LANE)/place.v,$(LANE)/stages,$(LANE)/equivalence)
	touch $@

# top, with the lanes as hardened blocks

export LANE_RESULTS_DIR := $(LANE)

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb

$(TOP_FILES):
	@echo "$@ is missing: the top RTL lists its files there" >&2
	@exit 1

$(TOP)/synth.stamp: $(TOP_FILES) $(LANE)/rfft_lane.lef FORCE
	$(call stamp,$(SYNTHESIS_VERSION),$(TOP_FILES) $(call sources_of,$(TOP_FILES)) tools/synth.tcl \
	  constraints/rfft_top.sdc $(LANE)/rfft_lane_ss.lib)

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesize,rfft_top,$(TOP_FILES),constraints/rfft_top.sdc,$(TOP),rfft_lane $(LANE)/rfft_lane_ss.lib)

$(TOP)/floorplan.stamp: $(TOP)/synth.v FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_top.sdc \
	  $(LANE)/rfft_lane.lef $(LANE)/rfft_lane_ss.lib $(LANE)/rfft_lane_ff.lib flow/rfft_top/setup.tcl \
	  flow/rfft_top/floorplan.tcl flow/rfft_top/pdn.tcl)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call layout,$(TOP),flow/rfft_top/floorplan.tcl,floorplan)

$(TOP)/place.stamp: $(TOP)/floorplan.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_top.sdc \
	  flow/rfft_top/setup.tcl flow/rfft_top/place.tcl)

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call layout,$(TOP),flow/rfft_top/place.tcl,place)

clock-top: $(TOP)/clock.odb
route-top: $(TOP)/route.odb
final-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

$(TOP)/clock.stamp: $(TOP)/place.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_top.sdc \
	  flow/rfft_top/setup.tcl flow/rfft_top/clock.tcl)

$(TOP)/clock.odb: $(TOP)/clock.stamp
	$(call layout,$(TOP),flow/rfft_top/clock.tcl,clock)

$(TOP)/route.stamp: $(TOP)/clock.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_top.sdc \
	  flow/rfft_top/setup.tcl flow/rfft_top/route.tcl)

$(TOP)/route.odb: $(TOP)/route.stamp
	$(call layout,$(TOP),flow/rfft_top/route.tcl,route)

$(TOP)/final.stamp: $(TOP)/route.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_top.sdc \
	  flow/rfft_top/setup.tcl flow/rfft_top/eco.tcl flow/rfft_top/clock_balance.tcl $(LANE)/clock_arrival.txt)

$(TOP)/final.odb: $(TOP)/final.stamp
	$(call layout,$(TOP),flow/rfft_top/eco.tcl,final)

# the top's GDS takes the lane's as the layout of its blocks
$(TOP)/final.gds: $(TOP)/final.odb $(LANE)/final.gds
	$(call merge_gds,rfft_top,$(TOP),$(LANE)/rfft_lane.lef,$(LANE)/final.gds)

# the top's views, from the final stage
views-top: $(TOP)/rfft_top.lef

$(TOP)/views.stamp: $(TOP)/final.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_top.sdc \
	  flow/rfft_top/setup.tcl flow/rfft_top/views.tcl)

$(TOP)/rfft_top.lef: $(TOP)/views.stamp
	VIEW_CORNER=SS $(call layout,$(TOP),flow/rfft_top/views.tcl,views_ss)
	VIEW_CORNER=TT $(call layout,$(TOP),flow/rfft_top/views.tcl,views_tt)
	VIEW_CORNER=FF $(call layout,$(TOP),flow/rfft_top/views.tcl,views_ff)

# hand-off views of both levels and both revisions: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and an
# SDC for each mode and corner
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
FINAL_VIEWS := $(FINAL_LANE)/final.gds $(FINAL_LANE)/rfft_lane.lef $(FINAL_TOP)/final.gds $(FINAL_TOP)/rfft_top.lef

# The hand-off SDC reproduces the sign-off's timing, which runs in openroad. The layout tool's timer picks
# other reference registers and puts an output delay's reference pin 30 ps away from openroad's reading, so it
# serves neither the hand-off SDC nor its check.
signoff_timer = openroad -threads 1 -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# $(call handoff_sdc_files,LEVEL,OUT)
handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(mode)_$(corner).sdc))

# $(call handoff_level,LEVEL,RESULTS,SDC,OUT)
define handoff_level
	mkdir -p $(4)
	cp $(2)/final.gds $(4)/$(1).gds
	cp $(2)/$(1).lef $(2)/$(1)_ss.lib $(2)/$(1)_tt.lib $(2)/$(1)_ff.lib $(4)/
	cp $(2)/final.v $(4)/$(1).v
	cp $(2)/final.spef $(4)/$(1).spef
	rm -f $(4)/$(1).sdc $(4)/$(1)_*.sdc
	$(MAKE) --no-print-directory -j $(THREADS) $(call handoff_sdc_files,$(1),$(4)) \
	  HANDOFF_FLOW_SDC=$(3) HANDOFF_LAYOUT=$(2)/final.odb
endef

handoff: $(LANE)/final.gds $(LANE)/rfft_lane.lef $(TOP)/final.gds $(TOP)/rfft_top.lef
	$(call handoff_level,rfft_lane,$(LANE),constraints/rfft_lane.sdc,$(HANDOFF)/base/rfft_lane)
	$(call handoff_level,rfft_top,$(TOP),constraints/rfft_top.sdc,$(HANDOFF)/base/rfft_top)
	ls -l $(HANDOFF)/base/*

handoff-final: $(FINAL_VIEWS)
	$(call handoff_level,rfft_lane,$(FINAL_LANE),$(FINAL_SOURCE)/constraints/rfft_lane.sdc,$(HANDOFF)/final/rfft_lane)
	$(call handoff_level,rfft_top,$(FINAL_TOP),$(FINAL_SOURCE)/constraints/rfft_top.sdc,$(HANDOFF)/final/rfft_top)
	ls -l $(HANDOFF)/final/*

# parts of REVISION/LEVEL/LEVEL_MODE_CORNER, the stem of a hand-off SDC and of its check
stem_revision = $(word 1,$(subst /, ,$*))
stem_level = $(word 2,$(subst /, ,$*))
stem_mode = $(word 1,$(subst _, ,$(patsubst $(stem_level)_%,%,$(notdir $*))))
stem_corner = $(word 2,$(subst _, ,$(patsubst $(stem_level)_%,%,$(notdir $*))))

# a stand-alone SDC, in handoff_level's sub-make, which names the flow's SDC and the layout
$(HANDOFF)/%.sdc: flow/handoff_sdc.tcl flow/handoff_views.tcl flow/common.tcl
	@test -n "$(HANDOFF_FLOW_SDC)" || { echo "$@ is written by make handoff or handoff-final" >&2; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/$(*D)
	HANDOFF_LEVEL=$(stem_level) HANDOFF_REVISION=$(stem_revision) HANDOFF_MODE=$(stem_mode) \
	  HANDOFF_CORNER=$(stem_corner) HANDOFF_DIR=$(@D) HANDOFF_LANE_DIR=$(dir $(@D))rfft_lane \
	  HANDOFF_SDC=$(HANDOFF_FLOW_SDC) HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_WORK=$(HANDOFF_WORK)/$(*D) \
	  $(call signoff_timer,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/$*.log)

# Each hand-off SDC, read alone, against the flow's SDC read as the sign-off reads it, port by port, on the
# hand-off's netlist and SPEF: every level, revision, mode and corner.
HANDOFF_CHECK := build/handoff_check
HANDOFF_CHECK_CASES := $(foreach revision,base final,$(foreach level,rfft_lane rfft_top,\
  $(patsubst $(HANDOFF)/%.sdc,$(HANDOFF_CHECK)/%.pass,$(call handoff_sdc_files,$(level),$(HANDOFF)/$(revision)/$(level)))))

# $(call handoff_flow_sdc,REVISION,LEVEL)
handoff_flow_sdc = $(if $(filter final,$(1)),$(FINAL_SOURCE)/constraints,constraints)/$(2).sdc

# $(call handoff_ports,REVISION,LEVEL,CORNER,SDC,OUTPUT[,FLOW_MODE]): OUTPUT.tsv and OUTPUT.log
handoff_ports = PORTS_LEVEL=$(2) PORTS_DIR=$(HANDOFF)/$(1)/$(2) PORTS_LANE_DIR=$(HANDOFF)/$(1)/rfft_lane \
	PORTS_CORNER=$(3) PORTS_SDC=$(4) PORTS_OUTPUT=$(5).tsv $(if $(6),PORTS_FLOW_MODE=$(6)) \
	$(call signoff_timer,checks/handoff_ports.tcl,$(5).log)

# $(call handoff_compare,FLOW_OUTPUT,ALONE_OUTPUT,LABEL)
handoff_compare = python3 checks/handoff_sdc_compare.py $(1).tsv $(2).tsv --reference-log $(1).log --log $(2).log \
	--label "$(3)"

.PHONY: check-handoff-sdc check-handoff-sdc-selftest
check-handoff-sdc:
	@rm -rf $(HANDOFF_CHECK)/base $(HANDOFF_CHECK)/final
	@mkdir -p $(HANDOFF_CHECK)
	-@$(MAKE) --no-print-directory -k -O -j $(THREADS) $(HANDOFF_CHECK_CASES) > $(HANDOFF_CHECK)/make.log 2>&1
	@for case in $(HANDOFF_CHECK_CASES:.pass=); do \
	  if [ -f $$case.out ]; then cat $$case.out; else echo "MISS $$case: no result"; fi; \
	done | tee $(HANDOFF_CHECK)/summary.txt
	@failed=0; for case in $(HANDOFF_CHECK_CASES); do [ -f $$case ] || failed=$$((failed + 1)); done; \
	if [ $$failed -gt 0 ]; then echo "check-handoff-sdc: $$failed of $(words $(HANDOFF_CHECK_CASES)) cases fail" >&2; exit 1; fi
	@echo "check-handoff-sdc: all $(words $(HANDOFF_CHECK_CASES)) cases pass"

$(HANDOFF_CHECK)/%.pass: FORCE
	@rm -f $@ $(HANDOFF_CHECK)/$*.out
	@mkdir -p $(@D)
	@[ -f $(HANDOFF)/$*.sdc ] || { echo "MISS $*: no hand-off SDC (make handoff handoff-final)" > $(HANDOFF_CHECK)/$*.out; exit 1; }
	@$(call handoff_ports,$(stem_revision),$(stem_level),$(stem_corner),$(call handoff_flow_sdc,$(stem_revision),$(stem_level)),$(HANDOFF_CHECK)/$*.flow,$(stem_mode)) \
	  || { echo "MISS $*: the session under the flow's SDC failed" > $(HANDOFF_CHECK)/$*.out; exit 1; }
	@$(call handoff_ports,$(stem_revision),$(stem_level),$(stem_corner),$(HANDOFF)/$*.sdc,$(HANDOFF_CHECK)/$*.alone) \
	  || { echo "MISS $*: the session under the hand-off SDC failed" > $(HANDOFF_CHECK)/$*.out; exit 1; }
	@$(call handoff_compare,$(HANDOFF_CHECK)/$*.flow,$(HANDOFF_CHECK)/$*.alone,$(stem_revision) $(notdir $*)) \
	  > $(HANDOFF_CHECK)/$*.out 2>&1
	@touch $@

# The check must fail the flow's SDC copied as it was (the old hand-off), the hand-off SDC with its reference
# arrivals taken off (the budgets from the clock edge), without one port's delays, and with a line that names
# nothing.
HANDOFF_SELFTEST := $(HANDOFF_CHECK)/selftest
HANDOFF_SELFTEST_SDC := $(HANDOFF)/base/rfft_lane/rfft_lane_func_ss.sdc
HANDOFF_SELFTEST_CASES := copied unreferenced dropped unread

check-handoff-sdc-selftest:
	@[ -f $(HANDOFF_SELFTEST_SDC) ] || { echo "no $(HANDOFF_SELFTEST_SDC): make handoff writes it" >&2; exit 1; }
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(HANDOFF_SELFTEST)
	cp constraints/rfft_lane.sdc $(HANDOFF_SELFTEST)/copied.sdc
	awk '/^#   clk: .* late .* early / {late = $$(NF - 4); early = $$(NF - 1)} \
	  /^set_(input|output)_delay / {sign = /^set_input/ ? 1 : -1; $$2 = sprintf("%.4f", $$2 - sign * (/ -max / ? late : early))} \
	  {print}' $(HANDOFF_SELFTEST_SDC) > $(HANDOFF_SELFTEST)/unreferenced.sdc
	grep -v '_delay .* \[get_ports {cfg_valid}\]$$' $(HANDOFF_SELFTEST_SDC) > $(HANDOFF_SELFTEST)/dropped.sdc
	{ cat $(HANDOFF_SELFTEST_SDC); echo 'set_load 4 [get_ports {cfg_vaild}]'; } > $(HANDOFF_SELFTEST)/unread.sdc
	$(call handoff_ports,base,rfft_lane,ss,constraints/rfft_lane.sdc,$(HANDOFF_SELFTEST)/flow,func)
	@for bad in $(HANDOFF_SELFTEST_CASES); do \
	  while [ $$(jobs -pr | wc -l) -ge $(THREADS) ]; do wait -n; done; \
	  { $(call handoff_ports,base,rfft_lane,ss,$(HANDOFF_SELFTEST)/$$bad.sdc,$(HANDOFF_SELFTEST)/$$bad) \
	    && $(call handoff_compare,$(HANDOFF_SELFTEST)/flow,$(HANDOFF_SELFTEST)/$$bad,selftest $$bad); } \
	    > $(HANDOFF_SELFTEST)/$$bad.out 2>&1 && echo pass > $(HANDOFF_SELFTEST)/$$bad.verdict & \
	done; wait
	@for bad in $(HANDOFF_SELFTEST_CASES); do \
	  head -4 $(HANDOFF_SELFTEST)/$$bad.out; \
	  if [ -f $(HANDOFF_SELFTEST)/$$bad.verdict ]; then echo "the hand-off SDC check passed the $$bad SDC" >&2; exit 1; fi; \
	done
	@echo "check-handoff-sdc-selftest: the copied flow SDC, the SDC without its references, without a port's delays and with a line that names nothing each fail"

include mk/signoff.mk

# The abstract's own check must fail on the layout tool's abstract, whose obstructions cover the pins.
.PHONY: abstract-pins-selftest
abstract-pins-selftest: $(LANE)/rfft_lane.lef
	@if $(PYTHON_EXE) flow/abstract_pins.py --check-only --bloated $(LANE)/abstract/bloated.lef; then \
	  echo "abstract-pins-selftest: the check passed the layout tool's abstract"; exit 1; fi
	@echo "abstract-pins-selftest: the layout tool's abstract fails the check"

# Router markers of the four final databases, each against a written waiver.
ROUTER_REPORTS = rfft_lane=$(LANE)/final_drc.rpt rfft_top=$(TOP)/final_drc.rpt \
  rfft_lane_final=$(FINAL_LANE)/final_drc.rpt rfft_top_final=$(FINAL_TOP)/final_drc.rpt
ROUTER_SELFTEST := build/router_markers_selftest
.PHONY: check-router-markers check-router-markers-selftest
check-router-markers: $(LANE)/final.odb $(TOP)/final.odb $(FINAL_LANE)/final.odb $(FINAL_TOP)/final.odb
	python3 checks/router_markers.py --waivers checks/router_waivers.tsv $(ROUTER_REPORTS)

# An unwaived marker, an unread line, a waiver that matches nothing and a missing report must each fail.
check-router-markers-selftest:
	@mkdir -p $(ROUTER_SELFTEST)
	@printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0000, 2.0000) - (1.0480, 2.0240) on Layer M3\n' \
	  > $(ROUTER_SELFTEST)/marker.rpt
	@printf 'violation type: Short\n\tsrcs: net:a net:b\n' > $(ROUTER_SELFTEST)/cut.rpt
	@: > $(ROUTER_SELFTEST)/clean.rpt
	@if python3 checks/router_markers.py --waivers /dev/null rfft_lane=$(ROUTER_SELFTEST)/marker.rpt > /dev/null; then \
	  echo "the router marker check passed an unwaived marker" >&2; exit 1; fi
	@if python3 checks/router_markers.py --waivers /dev/null rfft_lane=$(ROUTER_SELFTEST)/cut.rpt > /dev/null; then \
	  echo "the router marker check passed a cut-off report" >&2; exit 1; fi
	@printf 'rfft_lane\tM5\tMetal Spacing\tnet:a net:VSS\t1.0000 2.0000 1.0480 2.0240\tselftest\n' \
	  > $(ROUTER_SELFTEST)/waivers.tsv
	@if python3 checks/router_markers.py --waivers $(ROUTER_SELFTEST)/waivers.tsv rfft_lane=$(ROUTER_SELFTEST)/clean.rpt \
	  > /dev/null; then \
	  echo "the router marker check passed a waiver that matches nothing" >&2; exit 1; fi
	@if python3 checks/router_markers.py --waivers /dev/null rfft_lane=$(ROUTER_SELFTEST)/missing.rpt > /dev/null; then \
	  echo "the router marker check passed a missing report" >&2; exit 1; fi
	@echo "check-router-markers-selftest: an unwaived marker, a cut-off report, an unmatched waiver and a missing report fail"

# CI subset: the lane through placement, held to the floorplan targets
ci-flow: place-lane check-floorplan equivalence-lane

check-floorplan: $(LANE)/place.odb
	python3 checks/floorplan_check.py --def $(LANE)/place.def --settings flow/rfft_lane/setup.tcl

# The bad case holds a bank turned the wrong way and an ingest pin on the east edge: the check must fail on both.
check-floorplan-selftest:
	@mkdir -p build/tests
	@if python3 checks/floorplan_check.py --def tests/cases/floorplan_bad.def --settings flow/rfft_lane/setup.tcl \
	    --utilization 0 100 > build/tests/floorplan_bad.txt; then \
	  cat build/tests/floorplan_bad.txt; echo "floorplan check passed a bad placement" >&2; exit 1; \
	fi
	@cat build/tests/floorplan_bad.txt
	@grep -q "MISS orientation: banks .* do not face each other" build/tests/floorplan_bad.txt
	@grep -q "MISS pins: ing_valid (ingest) is on the east edge" build/tests/floorplan_bad.txt
	@echo "floorplan check failed the bad placement on both faults, as it must"

clean:
	rm -rf $(LANE) $(TOP)

FORCE:

# the README's test command
.PHONY: ci pictures
ci:
	bash checks/ci.sh

# layout pictures for the README
pictures: $(LANE)/final.odb $(TOP)/final.odb
	mkdir -p doc/pictures build/pictures
	cd build/pictures && PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(CURDIR)/$(LANE)/final.def PNG=$(CURDIR)/doc/pictures/rfft_lane_routed.png \
	  RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen openroad -exit $(CURDIR)/flow/picture.tcl > lane.log 2>&1
	cd build/pictures && PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(CURDIR)/$(TOP)/final.def PNG=$(CURDIR)/doc/pictures/rfft_top_routed.png \
	  EXTRA_LEF=$(CURDIR)/$(LANE)/rfft_lane.lef RESOLUTION=0.6 QT_QPA_PLATFORM=offscreen openroad -exit $(CURDIR)/flow/picture.tcl > top.log 2>&1